# A partition floorplan that breaks the targets on purpose: trace SRAMs turned
# the wrong way, a cell inside an SRAM keep-out, clk on the north edge, a pin
# on the wrong layer, a TopMetal2 supply strap and far too little logic.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1260000 827820 ) ;
COMPONENTS 6 ;
    - u_history RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2880 631260 ) N ;
    - u_trace2 RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 854400 601020 ) FS ;
    - u_trace0 RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 2880 3780 ) N ;
    - u_trace1 RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 854400 3780 ) FS ;
    - u_near_sram sg13g2_sdfrbpq_1 + PLACED ( 860160 226800 ) N ;
    - u_plain sg13g2_dfrbpq_1 + PLACED ( 600000 400680 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 630000 827460 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 420000 ) E ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 400200 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 0 500000 ) ( 1260000 500000 ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_near_sram CLK ) ( u_plain CLK ) + USE CLOCK ;
END NETS
END DESIGN
