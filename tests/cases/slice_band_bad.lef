VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO nhr_slice
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.992 0.084 5.016 ;
    END
  END req_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 9.964 3.006 10 3.024 ;
    END
  END res_valid
  OBS
    LAYER M2 ;
      RECT 0.3 0 9.7 10 ;
    LAYER M4 ;
      RECT 0.3 0 9.7 10 ;
  END
END nhr_slice
END LIBRARY
