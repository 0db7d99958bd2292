VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upl_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126792 105840 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2308 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2308 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 1080 103680 N DO 2308 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_bank\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 1080 62640 ) N ;
    - g_bank\[1\].u_sram.u_ram fakeram_256x64 + FIXED ( 27800 62640 ) N ;
    - g_bank\[2\].u_sram.u_ram fakeram_256x64 + FIXED ( 82272 62640 ) FN ;
    - g_bank\[3\].u_sram.u_ram fakeram_256x64 + FIXED ( 108992 40000 ) N ;
    - first_reg SDFHx1_ASAP7_75t_L + PLACED ( 18900 70000 ) N ;
    - second_reg SDFHx1_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - plain_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDDL + NET VDDL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -100 -100 ) ( 100 100 )
        + FIXED ( 60000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -100 -100 ) ( 100 100 )
        + FIXED ( 60000 55000 ) N ;
    - gb_data[0] + NET gb_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3468 105744 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7932 105744 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 8940 105744 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDDL ( PIN VDDL ) ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 1080 50000 ) ( 125000 50000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 55000 ) ( 125000 55000 ) ;
END SPECIALNETS
NETS 4 ;
    - gb_data[0] ( PIN gb_data[0] ) ( plain_reg D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_reg SI ) + USE SIGNAL ;
    - chain_0 ( first_reg QN ) ( second_reg SI )
      + ROUTED M7 ( 18900 70000 ) ( 60000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
