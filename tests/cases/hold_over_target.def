VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over_target ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_data_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - u_data_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 1188 0 ) N ;
    - u_data_q_2 SDFHx1_ASAP7_75t_L + PLACED ( 2268 0 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 108 270 ) FS ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 1188 270 ) FS ;
    - clkbuf_0 BUFx12f_ASAP7_75t_SL + PLACED ( 2268 270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 3348 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2268 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 3348 540 ) N ;
END COMPONENTS
END DESIGN
