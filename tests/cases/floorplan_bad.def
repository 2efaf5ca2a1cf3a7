VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 50000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3624 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 47520 FS DO 3624 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- rotated_bank fakeram_256x64 + FIXED ( 10044 5040 ) S ;
- overlapping_bank fakeram_256x64 + FIXED ( 20034 5040 ) N ;
- stray_bank fakeram_256x128 + FIXED ( 190026 0 ) FN ;
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 20250 ) N ;
END COMPONENTS

PINS 3 ;
- ev_valid + NET ev_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 50004 0 ) N ;
- upd_valid + NET upd_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 200016 25020 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 30012 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS

NETS 2 ;
- ev_valid ( PIN ev_valid ) ;
- upd_valid ( PIN upd_valid ) ;
END NETS

END DESIGN
