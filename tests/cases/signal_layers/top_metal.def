VERSION 5.8 ;
DESIGN signal_layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
      + PLACED ( 5000 5000 ) N ;
END PINS
NETS 2 ;
    - data ( PIN data ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 5000 ) ( 20000 * ) Via2_YX
      NEW Metal3 ( 20000 5000 ) ( * 30000 ) ;
    - clock_long + USE CLOCK
      + ROUTED Metal4 ( 1000 60000 ) ( 40000 * ) Via4_YX
      NEW Metal5 ( 40000 60000 ) ( * 80000 ) TopVia1EWNS
      NEW TopMetal1 ( 40000 80000 ) ( 90000 * ) ;
END NETS
END DESIGN
