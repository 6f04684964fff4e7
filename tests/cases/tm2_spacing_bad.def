VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 50000 ) ( 390000 50000 )
      NEW TopMetal2 10000 + SHAPE RING ( 10000 150000 ) ( 390000 150000 )
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 64000 ) ( 390000 64000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 132000 ) ( 40000 132000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 100000 141000 ) ( 300000 141000 )
    ;
END SPECIALNETS
END DESIGN
