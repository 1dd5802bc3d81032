VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - a ( PIN a )
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) NEW Metal3 ( 1000 5000 ) ( 9000 5000 ) ;
    - b ( PIN b )
      + ROUTED Metal4 ( 2000 2000 ) ( 2000 8000 ) NEW TopMetal1 ( 2000 8000 ) ( 20000 8000 ) ;
END NETS
END DESIGN
