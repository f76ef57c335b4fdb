VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - second INVx1_ASAP7_75t_R + PLACED ( 5000 5130 ) N ;
END COMPONENTS
END DESIGN
