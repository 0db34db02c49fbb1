VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN base ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 9000 ) ;
COMPONENTS 2 ;
- u_left cell + FIXED ( 0 0 ) N ;
- u_right cell + FIXED ( 0 4000 ) N ;
END COMPONENTS
NETS 1 ;
- strap ( u_left A ) ( u_right A ) + ROUTED Metal2 200 ( 1100 0 ) ( * 6010 ) ;
END NETS
END DESIGN
