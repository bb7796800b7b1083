VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN galah_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2970000 2370000 ) ;
PINS 1 ;
- lock + NET lock + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
    + FIXED ( 2865000 839000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 500000 362880 ) ( 500000 2007180 )
    NEW TopMetal2 2000 + SHAPE STRIPE ( 360000 1000000 ) ( 2609760 1000000 )
    NEW TopMetal2 0 + SHAPE STRIPE ( 500000 1000000 ) TopVia2EWNS
  + USE POWER ;
- lock ( PIN lock ) + USE SIGNAL ;
END SPECIALNETS
NETS 2 ;
- u_core.u_regs.lock
  + ROUTED Metal2 ( 1500000 1600000 ) ( 1500000 1700000 ) Via2_XX
    NEW Metal3 ( 1500000 1700000 ) ( 1800000 * ) Via3_XX
    NEW Metal4 ( 1800000 1700000 ) ( * 1900000 ) Via4_XX
    NEW Metal5 ( 1800000 1900000 ) ( 2000000 * ) ;
- core_clk_root
  + USE CLOCK
  + ROUTED Metal2 ( 2400000 1300000 ) Via1_XX
    NEW Metal2 ( 2400000 1300000 ) ( * 1400000 ) ;
END NETS
END DESIGN
