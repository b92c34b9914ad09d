VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 7 ;
    - u_link RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 20640 120960 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 20160 18900 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 40320 18900 ) FS ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 60480 18900 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 100800 18900 ) N ;
    - eco_hold_0 sg13g2_dlygate4sd3_1 + PLACED ( 120960 18900 ) N ;
    - eco_buffer_1 sg13g2_buf_8 + PLACED ( 140160 18900 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 60000 ) ( 390000 60000 )
      NEW TopMetal1 2000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 290000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 60000 ) via5_6_2200_2000_1_2_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 82000 ) ( 390000 82000 )
      NEW TopMetal1 2000 + SHAPE STRIPE ( 140000 10000 ) ( 140000 290000 ) ;
END SPECIALNETS
END DESIGN
