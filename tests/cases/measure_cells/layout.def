# Written by tests/cases/measure_layouts.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 300 BY 1 STEP 54 0 ;

COMPONENTS 20 ;
    - cell0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - cell2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - cell3 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - cell4 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - cell5 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - cell6 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - cell7 INVx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - cell8 INVx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - cell9 INVx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - cell10 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - cell11 TAPCELL_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - cell12 TAPCELL_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - cell13 TAPCELL_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - cell14 FILLER_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - cell15 FILLER_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - cell16 FILLER_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - cell17 FILLER_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
    - cell18 FILLER_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
    - cell19 FILLER_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
END COMPONENTS

PINS 0 ;
END PINS

NETS 0 ;
END NETS

END DESIGN
