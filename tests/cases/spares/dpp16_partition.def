# Two spare groups beside a little logic, every spare input on its tie and every output open
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpp16_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 N DO 105 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_logic_inv sg13g2_inv_1 + PLACED ( 4800 3780 ) FS ;
    - u_logic_nand sg13g2_nand2_1 + PLACED ( 6240 3780 ) FS ;
    - FILLER_0_12 sg13g2_fill_2 + SOURCE DIST + PLACED ( 8160 3780 ) FS ;
    - spare_g00_0 sg13g2_nand2_1 + PLACED ( 9600 11340 ) FS ;
    - spare_g00_1 sg13g2_dfrbpq_1 + PLACED ( 11520 11340 ) FS ;
    - spare_g00_2 sg13g2_inv_1 + PLACED ( 24480 11340 ) FS ;
    - spare_g00_3 sg13g2_a22oi_1 + PLACED ( 9600 15120 ) N ;
    - spare_g00_tie_0 sg13g2_tielo + PLACED ( 25920 11340 ) FS ;
    - spare_g00_tie_1 sg13g2_tielo + PLACED ( 12480 15120 ) N ;
    - spare_g01_0 sg13g2_mux2_1 + PLACED ( 34560 18900 ) FS ;
    - spare_g01_1 sg13g2_xor2_1 + PLACED ( 39360 18900 ) FS ;
    - spare_g01_2 sg13g2_buf_2
      + PLACED ( 43200 18900 ) FS ;
    - spare_g01_tie_0 sg13g2_tielo + FIXED ( 45600 18900 ) FS ;
    - FILLER_4_88 sg13g2_fill_1 + SOURCE DIST + PLACED ( 47520 18900 ) FS ;
END COMPONENTS
PINS 4 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 5040 360 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 6480 360 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 7440 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - data_in ( PIN data_in ) ( u_logic_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 5040 360 ) ( * 5400 )
      NEW Metal1 ( 5040 5400 ) Via1_XY ;
    - data_valid ( u_logic_inv Y ) ( u_logic_nand A ) + USE SIGNAL
      + ROUTED Metal1 ( 5520 5400 ) ( 6480 * ) ;
    - enable ( PIN enable ) ( u_logic_nand B ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_logic_nand Y ) + USE SIGNAL
      + ROUTED Metal2 ( 7440 360 ) ( * 5040 ) ;
    - spare_g00_tie_net_0 ( spare_g00_tie_0 L_LO ) ( spare_g00_0 A ) ( spare_g00_0 B ) ( spare_g00_1 CLK )
      ( spare_g00_1 D ) ( spare_g00_1 RESET_B ) ( spare_g00_2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 26400 13020 ) ( * 13860 )
      NEW Metal3 ( 10080 13860 ) ( 26400 * )
      NEW Metal2 ( 10080 13020 ) ( * 13860 )
      NEW Metal2 ( 26400 13860 ) Via2_YX
      NEW Metal2 ( 10080 13860 ) Via2_YX ;
    - spare_g00_tie_net_1 ( spare_g00_tie_1 L_LO ) ( spare_g00_3 A1 ) ( spare_g00_3 A2 ) ( spare_g00_3 B1 ) ( spare_g00_3 B2 ) + USE SIGNAL
      + ROUTED Metal1 ( 10080 16800 ) ( 12960 * ) ;
    - spare_g00_3_Y ( spare_g00_3 Y ) + USE SIGNAL ;
    - spare_g01_tie_net_0 ( spare_g01_tie_0 L_LO ) ( spare_g01_0 A0 ) ( spare_g01_0 A1 ) ( spare_g01_0 S )
      ( spare_g01_1 A ) ( spare_g01_1 B ) ( spare_g01_2 A ) + USE SIGNAL
      + ROUTED Metal3 ( 35040 20580 ) ( 46080 * ) ;
END NETS
END DESIGN
