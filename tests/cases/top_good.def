VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN masvingo_fft ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25500 17000 ) ;
ROW ROW_STRIP_0 asap7sc7p5t 0 14580 N DO 472 BY 1 STEP 54 0 ;
ROW ROW_STRIP_1 asap7sc7p5t 0 14850 FS DO 472 BY 1 STEP 54 0 ;
ROW ROW_STRIP_2 asap7sc7p5t 0 15120 N DO 472 BY 1 STEP 54 0 ;
ROW ROW_STRIP_3 asap7sc7p5t 0 15390 FS DO 472 BY 1 STEP 54 0 ;
ROW ROW_STRIP_4 asap7sc7p5t 0 15660 N DO 472 BY 1 STEP 54 0 ;
ROW ROW_STRIP_5 asap7sc7p5t 0 15930 FS DO 472 BY 1 STEP 54 0 ;
ROW ROW_STRIP_6 asap7sc7p5t 0 16200 N DO 472 BY 1 STEP 54 0 ;
ROW ROW_STRIP_7 asap7sc7p5t 0 16470 FS DO 472 BY 1 STEP 54 0 ;
ROW ROW_SPINE_0 asap7sc7p5t 9720 540 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_1 asap7sc7p5t 9720 810 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_2 asap7sc7p5t 9720 1080 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_3 asap7sc7p5t 9720 1350 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_4 asap7sc7p5t 9720 1620 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_5 asap7sc7p5t 9720 1890 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_6 asap7sc7p5t 9720 2160 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_7 asap7sc7p5t 9720 2430 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_8 asap7sc7p5t 9720 2700 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_9 asap7sc7p5t 9720 2970 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_10 asap7sc7p5t 9720 3240 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_11 asap7sc7p5t 9720 3510 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_12 asap7sc7p5t 9720 3780 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_13 asap7sc7p5t 9720 4050 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_14 asap7sc7p5t 9720 4320 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_15 asap7sc7p5t 9720 4590 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_16 asap7sc7p5t 9720 4860 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_17 asap7sc7p5t 9720 5130 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_18 asap7sc7p5t 9720 5400 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_19 asap7sc7p5t 9720 5670 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_20 asap7sc7p5t 9720 5940 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_21 asap7sc7p5t 9720 6210 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_22 asap7sc7p5t 9720 6480 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_23 asap7sc7p5t 9720 6750 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_24 asap7sc7p5t 9720 7020 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_25 asap7sc7p5t 9720 7290 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_26 asap7sc7p5t 9720 7560 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_27 asap7sc7p5t 9720 7830 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_28 asap7sc7p5t 9720 8100 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_29 asap7sc7p5t 9720 8370 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_30 asap7sc7p5t 9720 8640 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_31 asap7sc7p5t 9720 8910 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_32 asap7sc7p5t 9720 9180 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_33 asap7sc7p5t 9720 9450 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_34 asap7sc7p5t 9720 9720 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_35 asap7sc7p5t 9720 9990 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_36 asap7sc7p5t 9720 10260 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_37 asap7sc7p5t 9720 10530 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_38 asap7sc7p5t 9720 10800 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_39 asap7sc7p5t 9720 11070 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_40 asap7sc7p5t 9720 11340 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_41 asap7sc7p5t 9720 11610 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_42 asap7sc7p5t 9720 11880 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_43 asap7sc7p5t 9720 12150 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_44 asap7sc7p5t 9720 12420 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_45 asap7sc7p5t 9720 12690 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_46 asap7sc7p5t 9720 12960 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_47 asap7sc7p5t 9720 13230 FS DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_48 asap7sc7p5t 9720 13500 N DO 111 BY 1 STEP 54 0 ;
ROW ROW_SPINE_49 asap7sc7p5t 9720 13770 FS DO 111 BY 1 STEP 54 0 ;
TRACKS X 16 DO 398 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 265 STEP 64 LAYER M6 ;
COMPONENTS 15 ;
    - u_engine_nw fft_engine + FIXED ( 0 8000 ) N + HALO 500 500 500 500 ;
    - u_engine_ne fft_engine + FIXED ( 16500 8000 ) FN + HALO 500 500 500 500 ;
    - u_engine_sw fft_engine + FIXED ( 0 0 ) FS + HALO 500 500 500 500 ;
    - u_engine_se fft_engine + FIXED ( 16500 0 ) S + HALO 500 500 500 500 ;
    - u_stage0 test_stage + FIXED ( 11250 2000 ) N + HALO 500 500 500 500 ;
    - u_stage1 test_stage + FIXED ( 11250 5000 ) N + HALO 500 500 500 500 ;
    - cb BUFx4_ASAP7_75t_R + PLACED ( 12420 13500 ) N ;
    - lb BUFx4_ASAP7_75t_R + PLACED ( 12420 12960 ) N ;
    - t0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 9180 ) N ;
    - t1 SDFHx1_ASAP7_75t_R + PLACED ( 10260 9720 ) N ;
    - t2 SDFHx1_ASAP7_75t_R + PLACED ( 10260 10260 ) N ;
    - t3 SDFHx1_ASAP7_75t_R + PLACED ( 10260 10800 ) N ;
    - t4 SDFHx1_ASAP7_75t_R + PLACED ( 10260 11340 ) N ;
    - g0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 15120 ) N ;
    - rs0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 5400 15120 ) N ;
END COMPONENTS
PINS 19 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 0 ) + PLACED ( 12688 17000 ) N ;
    - net_in_valid + NET net_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 0 ) + PLACED ( 12196 17000 ) N ;
    - net_out_valid + NET net_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 0 ) + PLACED ( 13204 17000 ) N ;
    - clk_grid + NET clk_grid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 120 12 ) + PLACED ( 0 15516 ) N ;
    - grid_in_valid + NET grid_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 120 12 ) + PLACED ( 0 15996 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 120 12 ) + PLACED ( 0 15036 ) N ;
    - rst_grid_n + NET rst_grid_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 120 12 ) + PLACED ( 0 14556 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 9996 0 ) N ;
    - scan_out[0] + NET chain0_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 12396 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 10236 0 ) N ;
    - scan_out[1] + NET chain1_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 12636 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 10476 0 ) N ;
    - scan_out[2] + NET chain2_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 12876 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 10716 0 ) N ;
    - scan_out[3] + NET chain3_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 13116 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 10956 0 ) N ;
    - scan_out[4] + NET chain4_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 13356 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 11196 0 ) N ;
    - scan_out[5] + NET chain5_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 120 ) + PLACED ( 13596 0 ) N ;
END PINS
NETS 25 ;
    - clk_core ( PIN clk_core ) ( cb A ) + USE CLOCK
      + ROUTED M5 ( 12688 16940 ) VIA56
      NEW M6 ( 12688 16940 ) VIA67
      NEW M7 ( 12688 16940 ) ( 12688 15000 ) ;
    - core_trunk ( cb Y ) ( lb A ) ( u_engine_nw clk_core ) ( u_engine_ne clk_core )
      ( u_engine_sw clk_core ) ( u_engine_se clk_core ) + USE CLOCK ;
    - core_leaf ( lb Y ) ( t0 CLK ) ( t1 CLK ) ( t2 CLK ) ( t3 CLK ) ( t4 CLK ) + USE CLOCK ;
    - clk_grid ( PIN clk_grid ) ( g0 CLK ) ( rs0 CLK ) + USE CLOCK ;
    - net_in_valid ( PIN net_in_valid ) ( t4 D ) + USE SIGNAL ;
    - grid_in_valid ( PIN grid_in_valid ) ( g0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( t0 SI ) + USE SIGNAL ;
    - t0_q ( t0 QN ) ( u_engine_nw scan_in[0] ) + USE SIGNAL ;
    - nw_link ( u_engine_nw scan_out[0] ) ( u_engine_nw scan_in[1] ) + USE SIGNAL ;
    - chain0_out ( u_engine_nw scan_out[1] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( t1 SI ) + USE SIGNAL ;
    - t1_q ( t1 QN ) ( u_engine_ne scan_in[0] ) + USE SIGNAL ;
    - ne_link ( u_engine_ne scan_out[0] ) ( u_engine_ne scan_in[1] ) + USE SIGNAL ;
    - chain1_out ( u_engine_ne scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( t2 SI ) + USE SIGNAL ;
    - t2_q ( t2 QN ) ( u_engine_sw scan_in[0] ) + USE SIGNAL ;
    - sw_link ( u_engine_sw scan_out[0] ) ( u_engine_sw scan_in[1] ) + USE SIGNAL ;
    - chain2_out ( u_engine_sw scan_out[1] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( t3 SI ) + USE SIGNAL ;
    - t3_q ( t3 QN ) ( u_engine_se scan_in[0] ) + USE SIGNAL ;
    - se_link ( u_engine_se scan_out[0] ) ( u_engine_se scan_in[1] ) + USE SIGNAL ;
    - chain3_out ( u_engine_se scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( t4 SI ) + USE SIGNAL ;
    - chain4_out ( t4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g0 SI ) + USE SIGNAL ;
    - chain5_out ( g0 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
END NETS
END DESIGN
