VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fft_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24300 16200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 410 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 410 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 410 BY 1 STEP 54 0 ;
TRACKS X 12 DO 506 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 337 STEP 48 LAYER M4 ;
TRACKS X 12 DO 506 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 253 STEP 64 LAYER M6 ;
COMPONENTS 29 ;
    - bank_l0 test_bank + FIXED ( 1080 4320 ) FN + HALO 1080 1080 1080 1080 ;
    - bank_l1 test_bank + FIXED ( 10800 4320 ) N + HALO 1080 1080 1080 1080 ;
    - clkbuf BUFx4_ASAP7_75t_R + PLACED ( 20520 8100 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 21060 8640 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 21060 9180 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 21060 9720 ) N ;
    - rs0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 21060 10260 ) N ;
    - n1 INVx2_ASAP7_75t_R + PLACED ( 20736 10800 ) N ;
    - p0 A2O1A1Ixp33_ASAP7_75t_R + PLACED ( 21060 10800 ) N ;
    - n0 INVx2_ASAP7_75t_R + PLACED ( 21438 10800 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 21384 10800 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - spare_0_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - spare_0_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - spare_0_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - spare_1_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - spare_1_nand2_0 NAND2xp33_ASAP7_75t_R + PLACED ( 4536 1350 ) FS ;
    - spare_1_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
    - spare_1_inv_0 INVx2_ASAP7_75t_R + PLACED ( 5292 1350 ) FS ;
    - spare_1_buf_0 BUFx24_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - spare_1_buf_1 BUFx24_ASAP7_75t_R + PLACED ( 2808 1620 ) N ;
    - spare_1_buf_2 BUFx24_ASAP7_75t_R + PLACED ( 4536 1620 ) N ;
    - spare_1_buf_3 BUFx24_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 0 12 )
        + PLACED ( 24300 8220 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 0 12 ) + PLACED ( 24300 9228 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 0 12 ) + PLACED ( 24300 10236 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 0 12 ) + PLACED ( 24300 11244 ) N ;
    - scan_out[0] + NET chain0_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 0 12 ) + PLACED ( 24300 12252 ) N ;
    - scan_out[1] + NET chain1_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 0 12 ) + PLACED ( 24300 13260 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 0 12 ) + PLACED ( 24300 14268 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M6 ( -1000 -16 ) ( 1000 16 ) + FIXED ( 12150 5264 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M6 ( -1000 -16 ) ( 1000 16 ) + FIXED ( 12150 2704 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 0 ) ( 24300 32 ) ;
    - LAYER M6 RECT ( 0 256 ) ( 24300 288 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 32 + SHAPE STRIPE ( 1080 5264 ) ( 23220 5264 )
      NEW M6 32 + SHAPE STRIPE ( 1080 10384 ) ( 23220 10384 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 32 + SHAPE STRIPE ( 1080 2704 ) ( 23220 2704 )
      NEW M6 32 + SHAPE STRIPE ( 1080 7824 ) ( 23220 7824 ) ;
END SPECIALNETS
NETS 14 ;
    - clk_core ( PIN clk_core ) ( clkbuf A ) + USE CLOCK
      + ROUTED M4 ( 24204 8220 ) VIA45
      NEW M5 ( 24204 8220 ) ( 24204 8336 ) VIA56
      NEW M6 ( 24204 8336 ) ( 20565 8336 ) VIA56
      NEW M5 ( 20565 8336 ) ( 20565 8235 ) VIA45
      NEW M4 ( 20565 8235 ) VIA34
      NEW M3 ( 20565 8235 ) VIA23
      NEW M2 ( 20565 8235 ) VIA12 ;
    - clk_leaf ( clkbuf Y ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( rs0 CLK ) ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) ( spare_1_flop_0 CLK ) ( spare_1_flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 20760 8334 ) ( 21168 8334 ) ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain0_mid ( f0 QN ) ( f1 SI ) ( p0 A1 ) + USE SIGNAL ;
    - chain0_out ( f1 QN ) ( PIN scan_out[0] ) ( p0 A2 ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - chain1_out ( f2 QN ) ( PIN scan_out[1] ) ( n1 A ) + USE SIGNAL ;
    - data0 ( n1 Y ) ( p0 B ) ( f0 D ) + USE SIGNAL ;
    - res_valid ( p0 Y ) ( n0 A ) ( PIN res_valid ) + USE SIGNAL
      + ROUTED M2 ( 21320 11025 ) ( 21500 11025 )
      NEW M6 ( 21500 11088 ) ( 24204 11088 ) ;
    - spare_0_lo ( spare_0_tielo L ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SI ) ( spare_0_flop_0 SE ) ( spare_0_flop_1 D ) ( spare_0_flop_1 SI ) ( spare_0_flop_1 SE ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_and2_0 A ) ( spare_0_and2_0 B ) + USE SIGNAL ;
    - spare_0_hi ( spare_0_tiehi H ) ( spare_0_inv_0 A ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tielo L ) ( spare_1_flop_0 D ) ( spare_1_flop_0 SI ) ( spare_1_flop_0 SE ) ( spare_1_flop_1 D ) ( spare_1_flop_1 SI ) ( spare_1_flop_1 SE ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_and2_0 A ) ( spare_1_and2_0 B ) + USE SIGNAL ;
    - spare_1_hi ( spare_1_tiehi H ) ( spare_1_inv_0 A ) ( spare_1_buf_0 A ) ( spare_1_buf_1 A ) ( spare_1_buf_2 A ) ( spare_1_buf_3 A ) + USE SIGNAL ;
END NETS
END DESIGN
