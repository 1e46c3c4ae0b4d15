VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 20000 1350 ) ;
END SPECIALNETS
NETS 6 ;
    - held_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2079 ) ( 4000 * )
      NEW M1 ( 1000 2079 ) VIA12
      NEW M1 ( 4000 2079 ) VIA12 ;
    - held_b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 3159 ) ( 9000 * )
      NEW M3 ( 9000 3159 ) ( * 6399 )
      NEW M2 ( 9000 3159 ) VIA23 ;
    - bus\[0\] ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 8019 ) ( 6000 * )
      NEW M2 ( 2000 8019 ) RECT ( 0 -9 23 9 ) ;
    - rerouted ( u4 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 9099 ) ( 7000 * ) ;
    - swept ( u6 Y ) ( u7 A ) + USE SIGNAL
      + ROUTED M2 ( 12000 4239 ) ( 15000 * ) ;
    - floating ( u8 A ) + USE SIGNAL ;
END NETS
END DESIGN
