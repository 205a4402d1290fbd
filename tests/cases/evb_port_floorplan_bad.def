VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2041 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - bank_lower_west RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 60000 90720 ) N ;
    - bank_lower_east RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 540000 90720 ) N ;
    - bank_upper_west RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 60000 302060 ) N ;
    - bank_upper_east RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 540000 600000 ) FS ;
    - flop_in_keepout sg13g2_dfrbpq_1 + PLACED ( 100000 75600 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 999850 900000 ) N ;
    - xbar_pop[0] + NET xbar_pop[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 500000 999850 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -500000 ) ( 1000 500000 )
        + FIXED ( 500000 500000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -1000 -500000 ) ( 1000 500000 )
        + FIXED ( 520000 500000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 500000 0 ) ( 500000 1000000 ) ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - lane_data[0] ( PIN lane_data[0] ) + USE SIGNAL ;
    - xbar_pop[0] ( PIN xbar_pop[0] ) + USE SIGNAL ;
END NETS
END DESIGN
