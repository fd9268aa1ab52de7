VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mimo_detector ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 93312 153360 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 984 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 76410 FS DO 984 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 43416 100170 N DO 120 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- u_tile0 det_tile + FIXED ( 2160 76680 ) N ;
- u_tile1 det_tile + FIXED ( 50976 76680 ) N ;
- u_tile2 det_tile + FIXED ( 2160 120960 ) N ;
- u_tile3 det_tile + FIXED ( 50976 120960 ) FN ;
- stray BUFx2_ASAP7_75t_R + PLACED ( 10044 110160 ) N ;
- u_spine.g_pair\[1\].llr_valid_stage\[1\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R + PLACED ( 44064 140940 ) N ;
- _13679_ AND2x2_ASAP7_75t_R + PLACED ( 44064 78030 ) N ;
- u_spine.g_pair\[1\].fac_data_stage\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 46440 90990 ) N ;
- u_spine.g_pair\[1\].tone_valid_stage\[1\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R + PLACED ( 46440 135810 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 50004 ) N ;
- obs_valid + NET obs_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 51012 ) N ;
- llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 52020 ) N ;
- llr_ready + NET llr_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 55176 70020 ) N ;
END PINS

BLOCKAGES 9 ;
- PLACEMENT RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M1 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M2 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M3 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M4 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M5 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M6 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M7 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M8 RECT ( 55296 0 ) ( 93312 76680 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 2160 30000 ) ( 50000 30000 ) ;
END SPECIALNETS

NETS 8 ;
- clk ( PIN clk ) ( u_tile0 clk )
  + ROUTED M8 ( 1000 50004 ) ( 30000 50004 ) ;
- obs_valid ( PIN obs_valid ) ;
- llr_valid ( PIN llr_valid ) ;
- llr_ready ( PIN llr_ready ) ;
- tile_llr_valid ( u_tile3 llr_valid ) ( _13679_ A ) ;
- llr_valid_gated ( _13679_ Y ) ( u_spine.g_pair\[1\].llr_valid_stage\[1\]$_SDFF_PN0_ D ) ;
- fac_data_28 ( u_spine.g_pair\[1\].fac_data_stage\[28\]$_DFF_P_ QN ) ( u_tile2 tone_valid ) ;
- tone_valid_3 ( u_spine.g_pair\[1\].tone_valid_stage\[1\]$_SDFF_PN0_ QN ) ( u_tile3 tone_valid ) ;
END NETS

END DESIGN
