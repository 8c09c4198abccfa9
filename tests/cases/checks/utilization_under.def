# Utilization case: four flip-flops, 196 um2 over 544 um2 of rows (36.0%), and a decap and a fill cell that the measure leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_under ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57600 18900 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
  - r0_0_dfrbpq sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
  - r1_1_dfrbpq sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) FS ;
  - r2_2_dfrbpq sg13g2_dfrbpq_1 + PLACED ( 4800 11340 ) N ;
  - r0_3_dfrbpq sg13g2_dfrbpq_1 + PLACED ( 18720 3780 ) N ;
  - r0_decap sg13g2_decap_8 + PLACED ( 32640 3780 ) N ;
  - r1_fill sg13g2_fill_2 + PLACED ( 18720 7560 ) FS ;
END COMPONENTS
END DESIGN
