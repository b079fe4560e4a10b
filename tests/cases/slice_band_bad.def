VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nhr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 2 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -18 -9 ) ( 19 9 )
        + PLACED ( 9982 3015 ) N ;
END PINS
NETS 3 ;
    - req_valid ( PIN req_valid ) + USE SIGNAL
      + ROUTED M4 ( 42 5004 ) ( 1000 * )
      NEW M4 ( 1000 5004 ) VIA45 ;
    - other ( u_stage A ) + USE SIGNAL
      + ROUTED M4 ( 250 5100 ) ( 2000 * ) ;
    - res_valid ( PIN res_valid ) + USE SIGNAL
      + ROUTED M2 ( 9982 3015 ) ( 9000 * )
      NEW M2 ( 9880 3105 ) RECT ( -5 -9 23 9 ) ;
END NETS
END DESIGN
