VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 37800 ) ;
ROW ROW_0 CoreSite 0 0 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- logic0 sg13g2_nand2_1 + PLACED ( 0 0 ) FS ;
- logic1 sg13g2_nand2_1 + PLACED ( 4800 0 ) FS ;
- logic2 sg13g2_nand2_1 + PLACED ( 9600 0 ) FS ;
- logic3 sg13g2_nand2_1 + PLACED ( 14400 0 ) FS ;
- hold0 sg13g2_dlygate4sd3_1 + PLACED ( 0 3780 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 9600 3780 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 19200 3780 ) N ;
END COMPONENTS
END DESIGN
