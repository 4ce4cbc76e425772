VERSION 5.8 ;
DESIGN tm2_spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 100000 ) ( 220000 100000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 114000 ) ( 220000 114000 ) ;
END SPECIALNETS
END DESIGN
