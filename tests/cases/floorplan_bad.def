VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rake ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 200340 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 396 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 192780 N DO 396 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- first sg13g2_sdfrbpq_1 + PLACED ( 20160 3780 ) N ;
- second sg13g2_sdfrbpq_1 + PLACED ( 40320 7560 ) FS ;
- loose sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) N ;
- memory RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 20000 30000 ) E ;
END COMPONENTS

PINS 7 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER Metal4 ( -105 -300 ) ( 105 300 ) + PLACED ( 100080 200040 ) S ;
- rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -105 ) ( 300 105 ) + PLACED ( 300 100170 ) E ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 -300 ) ( 105 300 ) + PLACED ( 90000 200040 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 -300 ) ( 105 300 ) + PLACED ( 20160 200040 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 -300 ) ( 105 300 ) + PLACED ( 40320 200040 ) S ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 -300 ) ( 105 300 ) + PLACED ( 60480 200040 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER TopMetal1 ( -900 -300 ) ( 900 300 ) + PLACED ( 80640 200040 ) S ;
END PINS

NETS 7 ;
- clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) ( loose CLK ) ( memory A_CLK ) ;
- scan_en ( PIN scan_en ) ( first SCE ) ( second SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SCD ) ;
- chain_0_1 ( first Q ) ( second SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( second Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ( loose SCD ) ;
- rd_valid ( PIN rd_valid ) ( loose Q ) ;
END NETS

END DESIGN
