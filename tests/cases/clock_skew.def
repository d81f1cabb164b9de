VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 555 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 555 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_near DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_far DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - u_link DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - u_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 3672 2160 ) N ;
    - u_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 5184 2160 ) N ;
    - u_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 6696 2160 ) N ;
    - u_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 8208 2160 ) N ;
    - u_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - u_delay_6 BUFx2_ASAP7_75t_L + PLACED ( 11232 2160 ) N ;
    - u_delay_7 BUFx2_ASAP7_75t_L + PLACED ( 12744 2160 ) N ;
    - u_delay_8 BUFx2_ASAP7_75t_L + PLACED ( 14256 2160 ) N ;
    - u_delay_9 BUFx2_ASAP7_75t_L + PLACED ( 15768 2160 ) N ;
    - u_delay_10 BUFx2_ASAP7_75t_L + PLACED ( 17280 2160 ) N ;
    - u_delay_11 BUFx2_ASAP7_75t_L + PLACED ( 18792 2160 ) N ;
    - u_delay_12 BUFx2_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - u_delay_13 BUFx2_ASAP7_75t_L + PLACED ( 3672 2700 ) N ;
    - u_delay_14 BUFx2_ASAP7_75t_L + PLACED ( 5184 2700 ) N ;
    - u_delay_15 BUFx2_ASAP7_75t_L + PLACED ( 6696 2700 ) N ;
    - u_delay_16 BUFx2_ASAP7_75t_L + PLACED ( 8208 2700 ) N ;
    - u_delay_17 BUFx2_ASAP7_75t_L + PLACED ( 9720 2700 ) N ;
    - u_delay_18 BUFx2_ASAP7_75t_L + PLACED ( 11232 2700 ) N ;
    - u_delay_19 BUFx2_ASAP7_75t_L + PLACED ( 12744 2700 ) N ;
    - u_delay_20 BUFx2_ASAP7_75t_L + PLACED ( 14256 2700 ) N ;
    - u_delay_21 BUFx2_ASAP7_75t_L + PLACED ( 15768 2700 ) N ;
    - u_delay_22 BUFx2_ASAP7_75t_L + PLACED ( 17280 2700 ) N ;
    - u_delay_23 BUFx2_ASAP7_75t_L + PLACED ( 18792 2700 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -50 ) ( 12 50 ) + PLACED ( 5000 50 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -50 ) ( 12 50 ) + PLACED ( 10000 50 ) N ;
    - fab_valid + NET fab_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -50 ) ( 12 50 ) + PLACED ( 15000 50 ) N ;
    - link_credit + NET link_credit + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -50 ) ( 12 50 ) + PLACED ( 20000 50 ) N ;
END PINS
NETS 28 ;
    - clk_fab ( PIN clk_fab ) ( u_near CLK ) ( u_delay_0 A ) + USE SIGNAL ;
    - delay_0 ( u_delay_0 Y ) ( u_delay_1 A ) + USE SIGNAL ;
    - delay_1 ( u_delay_1 Y ) ( u_delay_2 A ) + USE SIGNAL ;
    - delay_2 ( u_delay_2 Y ) ( u_delay_3 A ) + USE SIGNAL ;
    - delay_3 ( u_delay_3 Y ) ( u_delay_4 A ) + USE SIGNAL ;
    - delay_4 ( u_delay_4 Y ) ( u_delay_5 A ) + USE SIGNAL ;
    - delay_5 ( u_delay_5 Y ) ( u_delay_6 A ) + USE SIGNAL ;
    - delay_6 ( u_delay_6 Y ) ( u_delay_7 A ) + USE SIGNAL ;
    - delay_7 ( u_delay_7 Y ) ( u_delay_8 A ) + USE SIGNAL ;
    - delay_8 ( u_delay_8 Y ) ( u_delay_9 A ) + USE SIGNAL ;
    - delay_9 ( u_delay_9 Y ) ( u_delay_10 A ) + USE SIGNAL ;
    - delay_10 ( u_delay_10 Y ) ( u_delay_11 A ) + USE SIGNAL ;
    - delay_11 ( u_delay_11 Y ) ( u_delay_12 A ) + USE SIGNAL ;
    - delay_12 ( u_delay_12 Y ) ( u_delay_13 A ) + USE SIGNAL ;
    - delay_13 ( u_delay_13 Y ) ( u_delay_14 A ) + USE SIGNAL ;
    - delay_14 ( u_delay_14 Y ) ( u_delay_15 A ) + USE SIGNAL ;
    - delay_15 ( u_delay_15 Y ) ( u_delay_16 A ) + USE SIGNAL ;
    - delay_16 ( u_delay_16 Y ) ( u_delay_17 A ) + USE SIGNAL ;
    - delay_17 ( u_delay_17 Y ) ( u_delay_18 A ) + USE SIGNAL ;
    - delay_18 ( u_delay_18 Y ) ( u_delay_19 A ) + USE SIGNAL ;
    - delay_19 ( u_delay_19 Y ) ( u_delay_20 A ) + USE SIGNAL ;
    - delay_20 ( u_delay_20 Y ) ( u_delay_21 A ) + USE SIGNAL ;
    - delay_21 ( u_delay_21 Y ) ( u_delay_22 A ) + USE SIGNAL ;
    - delay_22 ( u_delay_22 Y ) ( u_delay_23 A ) + USE SIGNAL ;
    - delay_23 ( u_delay_23 Y ) ( u_far CLK ) + USE SIGNAL ;
    - clk_link ( PIN clk_link ) ( u_link CLK ) + USE SIGNAL ;
    - fab_valid ( PIN fab_valid ) ( u_near D ) ( u_far D ) + USE SIGNAL ;
    - link_credit ( PIN link_credit ) ( u_link D ) + USE SIGNAL ;
END NETS
END DESIGN
