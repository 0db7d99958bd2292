# a piece of a lane with one spare cluster and a fault of each kind: spare_00_NAND2x1_0/B open and
# spare_00_OR2x2_0/A on a logic net, spare_00_BUFx4f_1/Y loaded by u_far, spare_00_INVx2_1 powered
# from VDD and spare_00_NOR2x1_0 unflipped in a flipped row, so that its power pin lies on VSS,
# spare_00_AND2x2_1 in the SRAM's keep-out, which also stretches the low tie's net, and no cluster
# near u_far
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upl_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - g_bank\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 20000 4500 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 5022 1080 ) N ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 5184 1080 ) N ;
    - spare_00_AND2x2_0 AND2x2_ASAP7_75t_L + FIXED ( 5346 1080 ) N ;
    - spare_00_OR2x2_0 OR2x2_ASAP7_75t_L + FIXED ( 5670 1080 ) N ;
    - spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 5994 1080 ) N ;
    - spare_00_NOR2x1_0 NOR2x1_ASAP7_75t_L + FIXED ( 5022 1350 ) N ;
    - spare_00_INVx2_0 INVx2_ASAP7_75t_L + FIXED ( 5346 1350 ) FS ;
    - spare_00_INVx2_1 INVx2_ASAP7_75t_L + FIXED ( 5562 1350 ) FS ;
    - spare_00_BUFx4f_0 BUFx4f_ASAP7_75t_L + FIXED ( 5778 1350 ) FS ;
    - spare_00_BUFx4f_1 BUFx4f_ASAP7_75t_L + FIXED ( 6210 1350 ) FS ;
    - spare_00_AOI21x1_0 AOI21x1_ASAP7_75t_L + FIXED ( 5022 1620 ) N ;
    - spare_00_OAI21x1_0 OAI21x1_ASAP7_75t_L + FIXED ( 5454 1620 ) N ;
    - spare_00_AO22x1_0 AO22x1_ASAP7_75t_L + FIXED ( 5886 1620 ) N ;
    - spare_00_AND2x2_1 AND2x2_ASAP7_75t_L + FIXED ( 18522 2700 ) N ;
    - u_near INVx1_ASAP7_75t_L + FIXED ( 8046 1890 ) FS ;
    - u_far INVx1_ASAP7_75t_L + FIXED ( 100008 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 50000 0 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 60000 0 ) N ;
    - VDDL + NET VDDL + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 3 ;
    - VDDL ( PIN VDDL ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 109080 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 109080 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 109080 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 109080 2970 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 109080 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 109080 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 109080 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 109080 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 109080 3240 ) ;
    - VDD ( spare_00_INVx2_1 VDD ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - in ( PIN in ) ( u_near A ) + USE SIGNAL ;
    - n_logic ( u_near Y ) ( spare_00_OR2x2_0 A ) + USE SIGNAL ;
    - n_loaded ( spare_00_BUFx4f_1 Y ) ( u_far A ) + USE SIGNAL ;
    - out ( u_far Y ) ( PIN out ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_AND2x2_0 A ) ( spare_00_AND2x2_0 B ) ( spare_00_AND2x2_1 A ) ( spare_00_AND2x2_1 B ) ( spare_00_OR2x2_0 B ) ( spare_00_BUFx4f_0 A ) ( spare_00_BUFx4f_1 A ) ( spare_00_AO22x1_0 A1 ) ( spare_00_AO22x1_0 A2 ) ( spare_00_AO22x1_0 B1 ) ( spare_00_AO22x1_0 B2 ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tie_high H ) ( spare_00_NAND2x1_0 A ) ( spare_00_NOR2x1_0 A ) ( spare_00_NOR2x1_0 B ) ( spare_00_INVx2_0 A ) ( spare_00_INVx2_1 A ) ( spare_00_AOI21x1_0 A1 ) ( spare_00_AOI21x1_0 A2 ) ( spare_00_AOI21x1_0 B ) ( spare_00_OAI21x1_0 A1 ) ( spare_00_OAI21x1_0 A2 ) ( spare_00_OAI21x1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
