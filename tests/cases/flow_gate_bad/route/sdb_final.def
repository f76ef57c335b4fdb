VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
- n1 ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 100 100 ) ( 900 * ) ;
- n2 ( u2 Y ) ( PIN out ) ;
END NETS
END DESIGN
