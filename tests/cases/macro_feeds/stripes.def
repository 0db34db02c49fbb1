# two TopMetal1 stripes of each supply from the lower to the upper die edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feeds_stripes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 65360 0 ) ( 65360 200000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 125360 0 ) ( 125360 200000 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 15360 15120 ) ( 184640 15120 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 35360 0 ) ( 35360 200000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 95360 0 ) ( 95360 200000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
