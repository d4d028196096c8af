VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_bad ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1296 540 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 24 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
- fill0 FILLER_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
END COMPONENTS

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( r0 VDD ) ( r1 VDD ) ( u0 VDD ) ( tap0 VDD ) ( fill0 VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 1296 270 ) ;
- VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS

NETS 3 ;
- n1 ( r0 QN ) ( u0 A ) + USE SIGNAL
  + ROUTED M1 ( 900 135 ) ( 1120 135 ) ;
- n2 ( u0 Y ) ( u1 A ) + USE SIGNAL ;
- n3 ( u1 Y ) + USE SIGNAL ;
END NETS

END DESIGN
