VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octa_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 23940 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 27720 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 31500 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 35280 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 39060 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 42840 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 46620 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 50400 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 54180 FS DO 333 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_nand_0 sg13g2_nand2_1 + PLACED ( 30240 20160 ) N ;
    - u_inv_0 sg13g2_inv_1 + PLACED ( 60000 23940 ) FS ;
    - u_flop_0 sg13g2_dfrbpq_1 + PLACED ( 90240 27720 ) N ;
    - u_fill_0 sg13g2_fill_8 + PLACED ( 120000 20160 ) N ;
END COMPONENTS
END DESIGN
