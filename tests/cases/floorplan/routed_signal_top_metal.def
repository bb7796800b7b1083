VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN galah_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2970000 2370000 ) ;
SPECIALNETS 1 ;
- VDD + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 500000 362880 ) ( 500000 2007180 ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
- u_core.u_regs.lock
  + ROUTED Metal2 ( 1500000 1600000 ) ( 1500000 1700000 ) Via2_XX
    NEW Metal3 ( 1500000 1700000 ) ( 1800000 * )
    NEW TopMetal1 ( 1800000 1700000 ) ( 2400000 * ) ;
END NETS
END DESIGN
