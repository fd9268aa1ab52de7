VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mimo_detector ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 93312 150120 ) ;

ROW ROW_0 asap7sc7p5t 49896 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 49896 76410 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 43416 100170 N DO 120 BY 1 STEP 54 0 ;

COMPONENTS 29 ;
- u_tile0 det_tile + FIXED ( 2160 76680 ) N ;
- u_tile1 det_tile + FIXED ( 50976 76680 ) FN ;
- u_tile2 det_tile + FIXED ( 2160 117720 ) N ;
- u_tile3 det_tile + FIXED ( 50976 117720 ) FN ;
- u_flop00 DFFHQNx1_ASAP7_75t_R + PLACED ( 49896 2160 ) N ;
- u_flop01 DFFHQNx1_ASAP7_75t_R + PLACED ( 50976 2160 ) N ;
- u_flop02 DFFHQNx1_ASAP7_75t_R + PLACED ( 52056 2160 ) N ;
- u_flop03 DFFHQNx1_ASAP7_75t_R + PLACED ( 53136 2160 ) N ;
- u_flop04 DFFHQNx1_ASAP7_75t_R + PLACED ( 54216 2160 ) N ;
- u_flop10 DFFHQNx1_ASAP7_75t_R + PLACED ( 49896 76410 ) FS ;
- u_flop11 DFFHQNx1_ASAP7_75t_R + PLACED ( 50976 76410 ) FS ;
- u_flop12 DFFHQNx1_ASAP7_75t_R + PLACED ( 52056 76410 ) FS ;
- u_flop13 DFFHQNx1_ASAP7_75t_R + PLACED ( 53136 76410 ) FS ;
- u_flop14 DFFHQNx1_ASAP7_75t_R + PLACED ( 54216 76410 ) FS ;
- u_flop20 DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 100170 ) N ;
- u_flop21 DFFHQNx1_ASAP7_75t_R + PLACED ( 44496 100170 ) N ;
- u_flop22 DFFHQNx1_ASAP7_75t_R + PLACED ( 45576 100170 ) N ;
- u_flop23 DFFHQNx1_ASAP7_75t_R + PLACED ( 46656 100170 ) N ;
- u_flop24 DFFHQNx1_ASAP7_75t_R + PLACED ( 47736 100170 ) N ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 48816 100170 ) N ;
- u_fill0 FILLER_ASAP7_75t_R + PLACED ( 48924 100170 ) N ;
- u_fill1 FILLER_ASAP7_75t_R + PLACED ( 49032 100170 ) N ;
- u_fill2 FILLER_ASAP7_75t_R + PLACED ( 49140 100170 ) N ;
- u_fill3 FILLER_ASAP7_75t_R + PLACED ( 49248 100170 ) N ;
- u_fill4 FILLER_ASAP7_75t_R + PLACED ( 49356 100170 ) N ;
- u_fill5 FILLER_ASAP7_75t_R + PLACED ( 49464 100170 ) N ;
- u_fill6 FILLER_ASAP7_75t_R + PLACED ( 49572 100170 ) N ;
- u_fill7 FILLER_ASAP7_75t_R + PLACED ( 49680 100170 ) N ;
- u_fill8 FILLER_ASAP7_75t_R + PLACED ( 49788 100170 ) N ;
END COMPONENTS

PINS 24 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 10004 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 11012 ) N ;
- fac_valid + NET fac_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 12020 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 13028 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 14036 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 20000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 21008 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 22016 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 23024 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 24032 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 25040 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 26048 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 27056 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 30000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 31008 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 32016 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 33024 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 34032 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 35040 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 36048 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 37056 ) N ;
- obs_valid + NET obs_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 20000 150000 ) N ;
- llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 55176 40000 ) N ;
- llr_first + NET llr_first + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 55176 41008 ) N ;
END PINS

BLOCKAGES 10 ;
- PLACEMENT RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M1 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M2 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M3 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M4 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M5 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M6 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M7 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M8 RECT ( 55296 0 ) ( 93312 76680 ) ;
- LAYER M9 RECT ( 55296 0 ) ( 93312 76680 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 2160 130000 ) ( 90000 130000 ) ;
- VSS + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 2160 135000 ) ( 90000 135000 ) ;
END SPECIALNETS

NETS 24 ;
- clk ( PIN clk ) ( u_tile0 clk ) ( u_flop00 CLK )
  + ROUTED M4 ( 240 10004 ) ( 30000 * ) VIA45 ( * 50000 ) ;
- rst_n ( PIN rst_n ) ;
- fac_valid ( PIN fac_valid ) ;
- scan_en ( PIN scan_en ) ;
- test_mode ( PIN test_mode ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- scan_out[2] ( PIN scan_out[2] ) ;
- scan_out[3] ( PIN scan_out[3] ) ;
- scan_out[4] ( PIN scan_out[4] ) ;
- scan_out[5] ( PIN scan_out[5] ) ;
- scan_out[6] ( PIN scan_out[6] ) ;
- scan_out[7] ( PIN scan_out[7] ) ;
- obs_valid ( PIN obs_valid ) ;
- llr_valid ( PIN llr_valid ) ;
- llr_first ( PIN llr_first ) ;
END NETS

END DESIGN
