VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frydek_bhs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 520000 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 23780 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20000 27560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20000 31340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20000 35120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20000 38900 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20000 42680 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20000 46460 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20000 50240 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20000 54020 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20000 57800 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20000 61580 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20000 65360 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20000 69140 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20000 72920 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20000 76700 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20000 80480 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20000 84260 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20000 88040 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20000 91820 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20000 95600 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20000 99380 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 20000 103160 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 20000 106940 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 20000 110720 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 20000 114500 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 20000 118280 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 20000 122060 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 20000 125840 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 20000 129620 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 20000 133400 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 20000 137180 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 20000 140960 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 20000 144740 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 20000 148520 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 20000 152300 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 20000 156080 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 20000 159860 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 20000 163640 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 20000 167420 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 34 ;
- chain_head sg13g2_sdfrbpq_1 + PLACED ( 100000 20000 ) N ;
- u_core_reset_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 200000 20000 ) N ;
- spare_000_flop_0 sg13g2_sdfrbp_1 + FIXED ( 60320 27560 ) N ;
- spare_000_mux_0 sg13g2_mux2_1 + FIXED ( 78560 27560 ) N ;
- spare_000_buf_0 sg13g2_buf_8 + FIXED ( 83360 27560 ) N ;
- spare_000_inv_0 sg13g2_inv_2 + FIXED ( 89600 27560 ) N ;
- spare_000_inv_1 sg13g2_inv_2 + FIXED ( 91520 27560 ) N ;
- spare_000_tie_0 sg13g2_tielo + FIXED ( 93440 27560 ) N ;
- spare_000_tie_1 sg13g2_tielo + FIXED ( 95360 27560 ) N ;
- spare_000_flop_1 sg13g2_sdfrbp_1 + FIXED ( 60320 31340 ) FS ;
- spare_000_nand2_0 sg13g2_nand2_1 + FIXED ( 78560 31340 ) FS ;
- spare_000_nor2_0 sg13g2_nor2_1 + FIXED ( 80480 31340 ) FS ;
- spare_000_nand3_0 sg13g2_nand3_1 + FIXED ( 82400 31340 ) FS ;
- spare_000_nor3_0 sg13g2_nor3_1 + FIXED ( 84800 31340 ) FS ;
- spare_000_aoi21_0 sg13g2_a21oi_1 + FIXED ( 87200 31340 ) FS ;
- spare_000_oai21_0 sg13g2_o21ai_1 + FIXED ( 89600 31340 ) FS ;
- spare_000_tie_2 sg13g2_tielo + FIXED ( 92000 31340 ) FS ;
- spare_000_tie_3 sg13g2_tielo + FIXED ( 93920 31340 ) FS ;
- spare_001_flop_0 sg13g2_sdfrbp_1 + FIXED ( 164000 27560 ) N ;
- spare_001_mux_0 sg13g2_mux2_1 + FIXED ( 182240 27560 ) N ;
- spare_001_buf_0 sg13g2_buf_8 + FIXED ( 187040 27560 ) N ;
- spare_001_inv_0 sg13g2_inv_2 + FIXED ( 193280 27560 ) N ;
- spare_001_inv_1 sg13g2_inv_2 + FIXED ( 195200 27560 ) N ;
- spare_001_tie_0 sg13g2_tielo + FIXED ( 197120 27560 ) N ;
- spare_001_tie_1 sg13g2_tielo + FIXED ( 199040 27560 ) N ;
- spare_001_flop_1 sg13g2_sdfrbp_1 + FIXED ( 164000 31340 ) FS ;
- spare_001_nand2_0 sg13g2_nand2_1 + FIXED ( 182240 31340 ) FS ;
- spare_001_nor2_0 sg13g2_nor2_1 + FIXED ( 184160 31340 ) FS ;
- spare_001_nand3_0 sg13g2_nand3_1 + FIXED ( 186080 31340 ) FS ;
- spare_001_nor3_0 sg13g2_nor3_1 + FIXED ( 188480 31340 ) FS ;
- spare_001_aoi21_0 sg13g2_a21oi_1 + FIXED ( 190880 31340 ) FS ;
- spare_001_oai21_0 sg13g2_o21ai_1 + FIXED ( 193280 31340 ) FS ;
- spare_001_tie_2 sg13g2_tielo + FIXED ( 195680 31340 ) FS ;
- spare_001_tie_3 sg13g2_tielo + FIXED ( 197600 31340 ) FS ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 260000 0 ) N ;
- in_tvalid + NET in_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -260 -100 ) ( 260 100 ) + PLACED ( 519740 300000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 270000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 280000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal1 ( -130 0 ) ( 130 520 ) + PLACED ( 290000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 400000 ) ( 520000 400000 ) ;
END SPECIALNETS
NETS 15 ;
- clk ( PIN clk ) ( chain_head CLK ) ( u_core_reset_sync.stage1 CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( chain_head SCE ) ( u_core_reset_sync.stage1 SCE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_head SCD ) + USE SIGNAL ;
- in_tvalid ( PIN in_tvalid ) ( chain_head D ) + USE SIGNAL ;
- head_q ( chain_head Q ) ( u_core_reset_sync.stage1 SCD ) ( spare_000_nor2_0 A ) ( spare_001_inv_0 A ) + USE SIGNAL ;
- stage1_d ( spare_000_nor2_0 Y ) ( u_core_reset_sync.stage1 D ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_core_reset_sync.stage1 Q ) + USE SIGNAL ;
- spare_000_low_0 ( spare_000_tie_0 L_LO ) ( spare_000_flop_0 RESET_B ) ( spare_000_flop_0 SCD )
  ( spare_000_flop_0 CLK ) ( spare_000_flop_0 D ) ( spare_000_flop_0 SCE ) ( spare_000_mux_0 A0 )
  ( spare_000_mux_0 A1 ) ( spare_000_mux_0 S ) + USE SIGNAL ;
- spare_000_low_1 ( spare_000_tie_1 L_LO ) ( spare_000_buf_0 A ) ( spare_000_inv_0 A ) ( spare_000_inv_1 A )
  ( spare_000_flop_1 RESET_B ) ( spare_000_flop_1 SCD ) ( spare_000_flop_1 CLK ) ( spare_000_flop_1 D )
  ( spare_000_flop_1 SCE ) + USE SIGNAL ;
- spare_000_low_2 ( spare_000_tie_2 L_LO ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_nor2_0 B )
  ( spare_000_nand3_0 A ) ( spare_000_nand3_0 B ) ( spare_000_nand3_0 C ) ( spare_000_nor3_0 A ) + USE SIGNAL ;
- spare_000_low_3 ( spare_000_tie_3 L_LO ) ( spare_000_nor3_0 B ) ( spare_000_nor3_0 C ) ( spare_000_aoi21_0 A1 )
  ( spare_000_aoi21_0 A2 ) ( spare_000_aoi21_0 B1 ) ( spare_000_oai21_0 A1 ) ( spare_000_oai21_0 A2 )
  ( spare_000_oai21_0 B1 ) + USE SIGNAL ;
- spare_001_low_0 ( spare_001_tie_0 L_LO ) ( spare_001_flop_0 RESET_B ) ( spare_001_flop_0 SCD )
  ( spare_001_flop_0 CLK ) ( spare_001_flop_0 D ) ( spare_001_flop_0 SCE ) ( spare_001_mux_0 A0 )
  ( spare_001_mux_0 A1 ) ( spare_001_mux_0 S ) + USE SIGNAL ;
- spare_001_low_1 ( spare_001_tie_1 L_LO ) ( spare_001_buf_0 A ) ( spare_001_inv_1 A ) ( spare_001_flop_1 RESET_B )
  ( spare_001_flop_1 SCD ) ( spare_001_flop_1 CLK ) ( spare_001_flop_1 D ) ( spare_001_flop_1 SCE ) + USE SIGNAL ;
- spare_001_low_2 ( spare_001_tie_2 L_LO ) ( spare_001_nand2_0 A ) ( spare_001_nand2_0 B ) ( spare_001_nor2_0 A )
  ( spare_001_nor2_0 B ) ( spare_001_nand3_0 A ) ( spare_001_nand3_0 B ) ( spare_001_nand3_0 C )
  ( spare_001_nor3_0 A ) + USE SIGNAL ;
- spare_001_low_3 ( spare_001_tie_3 L_LO ) ( spare_001_nor3_0 B ) ( spare_001_nor3_0 C ) ( spare_001_aoi21_0 A1 )
  ( spare_001_aoi21_0 A2 ) ( spare_001_aoi21_0 B1 ) ( spare_001_oai21_0 A1 ) ( spare_001_oai21_0 A2 )
  ( spare_001_oai21_0 B1 ) + USE SIGNAL ;
END NETS
END DESIGN
