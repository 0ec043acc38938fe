VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rance_egr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 539568 132300 ) ;
PINS 3 ;
    - bufret0_data[0] + NET bufret0_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 200000 25 ) N ;
    - tx0_data[0] + NET tx0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 60000 25 ) N ;
    - desc0_valid + NET desc0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 50 12 ) + PLACED ( 25 110000 ) E ;
END PINS
NETS 3 ;
    - bufret0_data[0] ( PIN bufret0_data[0] ) + USE SIGNAL ;
    - tx0_data[0] ( PIN tx0_data[0] ) + USE SIGNAL ;
    - desc0_valid ( PIN desc0_valid ) + USE SIGNAL ;
END NETS
END DESIGN
