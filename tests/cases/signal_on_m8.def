VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rance_egr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 582552 132300 ) ;
PINS 2 ;
    - bufret0_data[0] + NET bufret0_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 200016 25 ) N ;
    - tx0_data[0] + NET tx0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 60016 132275 ) S ;
END PINS
NETS 2 ;
    - bufret0_data[0] ( PIN bufret0_data[0] ) + USE SIGNAL
      + ROUTED M5 ( 200016 25 ) ( * 40000 )
      NEW M8 ( 100000 40000 ) ( 200016 * ) ;
    - tx0_data[0] ( PIN tx0_data[0] ) + USE SIGNAL
      + ROUTED M5 ( 60016 100000 ) ( * 132275 ) ;
END NETS
END DESIGN
