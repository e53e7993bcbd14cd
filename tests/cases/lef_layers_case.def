VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 3000 ) ( 20000 3000 )
    NEW M9 1600 + SHAPE STRIPE ( 5000 500 ) ( 5000 9500 )
    NEW M8 0 + SHAPE STRIPE ( 5000 3000 ) M8_M9_via ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1000 ) ( 20000 1000 )
    NEW M8 1600 + SHAPE STRIPE ( 0 7000 ) ( 20000 7000 )
    NEW M9 1600 + SHAPE STRIPE ( 12000 500 ) ( 12000 9500 ) ;
END SPECIALNETS
NETS 1 ;
- data ( u_a Y ) ( u_b A )
  + ROUTED M2 ( 1000 2000 ) ( 4000 * ) V2_0
    NEW M3 ( 4000 2000 ) ( * 6000 )
    NEW M2 ( 6000 6000 ) RECT ( -36 -18 36 18 ) ;
END NETS
END DESIGN
