VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - inverter_0 INVx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
