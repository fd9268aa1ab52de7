VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN det_tile ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 299808 99900 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 5552 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 99630 FS DO 5552 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_store.u_bank0.u_ram fakeram_256x128 + FIXED ( 2000 8000 ) N ;
- u_store.u_bank1.u_ram fakeram_256x128 + FIXED ( 24000 8000 ) FN ;
- u_store.u_bank2.u_ram fakeram_256x128 + FIXED ( 46000 8000 ) FN ;
- u_store.u_bank3.u_ram fakeram_256x128 + FIXED ( 68000 8000 ) FN ;
END COMPONENTS

PINS 3 ;
- tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 299688 50004 ) N ;
- tone_data[0] + NET tone_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 51012 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M5 ( -60 -2000 ) ( 60 2000 ) + PLACED ( 150000 50000 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS

NETS 2 ;
- tone_valid ( PIN tone_valid ) ;
- tone_data[0] ( PIN tone_data[0] ) ;
END NETS

END DESIGN
