VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN galah_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2970000 2370000 ) ;
SPECIALNETS 1 ;
- irq + ROUTED TopMetal2 3000 ( 2600000 724000 ) ( 2828500 * ) + USE SIGNAL ;
END SPECIALNETS
NETS 1 ;
- u_core.u_regs.irq
  + ROUTED Metal2 ( 1500000 1600000 ) ( 1500000 1700000 ) ;
END NETS
END DESIGN
