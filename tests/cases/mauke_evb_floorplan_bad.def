VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mauke_evb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3330000 3330000 ) ;
ROW ROW_0 CoreSite 370080 370440 N DO 5395 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_port0 evb_port + FIXED ( 390240 673320 ) N ;
    - u_port1 evb_port + FIXED ( 390240 1825740 ) N ;
    - u_port2 evb_port + FIXED ( 1559200 1825740 ) FS ;
    - u_port3 evb_port + FIXED ( 1559200 673320 ) N ;
    - pad_vdd_0 sg13g2_IOPadVdd + FIXED ( 140000 500000 ) W ;
    - pad_vss_1 sg13g2_IOPadVss + FIXED ( 140000 600000 ) W ;
    - pad_core_clk sg13g2_IOPadIn + FIXED ( 140000 700000 ) W ;
    - pad_in0_clk sg13g2_IOPadIn + FIXED ( 800000 3010000 ) S ;
    - pad_out0_clk sg13g2_IOPadOut16mA + FIXED ( 3010000 1200000 ) FW ;
    - stray_flop sg13g2_dfrbpq_1 + PLACED ( 1000000 400000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 740000 ) N ;
    - in0_clk + NET in0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 840000 3225000 ) N ;
    - out0_clk + NET out0_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3225000 1240000 ) N ;
    - busy + NET busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3225000 1500000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( pad_core_clk pad ) + USE SIGNAL ;
    - in0_clk ( PIN in0_clk ) ( pad_in0_clk pad ) + USE SIGNAL ;
    - out0_clk ( PIN out0_clk ) ( pad_out0_clk pad ) + USE SIGNAL ;
    - busy ( PIN busy ) + USE SIGNAL ;
END NETS
END DESIGN
