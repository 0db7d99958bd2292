VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1109376 200000 ) ;
COMPONENTS 13 ;
    - g_lane\[0\].u_lane upl_lane + FIXED ( 10368 5130 ) N ;
    - g_lane\[1\].u_lane upl_lane + FIXED ( 157744 5130 ) N ;
    - g_lane\[2\].u_lane upl_lane + FIXED ( 285120 5130 ) N ;
    - g_lane\[3\].u_lane upl_lane + FIXED ( 422496 60000 ) N ;
    - g_lane\[4\].u_lane upl_lane + FIXED ( 559872 5130 ) N ;
    - g_lane\[5\].u_lane upl_lane + FIXED ( 697248 5130 ) N ;
    - g_lane\[6\].u_lane upl_lane + FIXED ( 834624 5130 ) FS ;
    - g_lane\[7\].u_lane upl_lane + FIXED ( 972000 5130 ) N ;
    - g_lane\[0\].u_clamp.g_bit\[72\].u_and AND2x2_ASAP7_75t_L + PLACED ( 40000 111510 ) N ;
    - g_lane\[2\].u_clamp.g_bit\[72\].u_and AND2x2_ASAP7_75t_L + PLACED ( 850000 111510 ) N ;
    - scan_buf BUFx2_ASAP7_75t_L + PLACED ( 30000 190000 ) N ;
    - chain_reg SDFHx1_ASAP7_75t_L + PLACED ( 700000 115000 ) N ;
    - stray_buf BUFx4f_ASAP7_75t_L + PLACED ( 600000 50000 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -90000 ) ( 800 90000 )
        + FIXED ( 100000 100000 ) N ;
    - VDDL + NET VDDL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -90000 ) ( 800 90000 )
        + FIXED ( 112000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -90000 ) ( 800 90000 )
        + FIXED ( 124000 100000 ) N ;
    - gb_valid[0] + NET gb_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 50004 96 ) N ;
    - gb_data[5] + NET gb_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 450012 96 ) N ;
    - pb_err[2] + NET pb_err[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 300012 96 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -96 ) ( 12 96 )
        + FIXED ( 555012 199904 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 30012 199904 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40020 199904 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 100000 10000 ) ( 100000 190000 ) ;
    - VDDL ( PIN VDDL ) ( * VDDL ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 112000 10000 ) ( 112000 190000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 124000 10000 ) ( 124000 190000 ) ;
END SPECIALNETS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buf A ) + USE SIGNAL ;
    - scan_lane0 ( scan_buf Y ) ( g_lane\[0\].u_lane scan_in[0] ) + USE SIGNAL ;
    - scan_lane0_out ( g_lane\[0\].u_lane scan_out[0] ) ( g_lane\[0\].u_clamp.g_bit\[72\].u_and A ) + USE SIGNAL ;
    - scan_lane2 ( g_lane\[0\].u_clamp.g_bit\[72\].u_and Y ) ( g_lane\[2\].u_lane scan_in[0] ) + USE SIGNAL ;
    - scan_lane2_out ( g_lane\[2\].u_lane scan_out[0] ) ( g_lane\[2\].u_clamp.g_bit\[72\].u_and A ) + USE SIGNAL ;
    - scan_top ( g_lane\[2\].u_clamp.g_bit\[72\].u_and Y ) ( chain_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_reg QN ) + USE SIGNAL
      + ROUTED M8 ( 700000 115000 ) ( 40020 * ) ;
END NETS
END DESIGN
