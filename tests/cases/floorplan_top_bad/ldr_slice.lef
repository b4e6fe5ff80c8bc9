VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ldr_slice
  FOREIGN ldr_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 20.088 BY 14.04 ;
  PIN sr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.008 0.084 7.032 ;
    END
  END sr_valid
  PIN rq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.004 7.008 20.088 7.032 ;
    END
  END rq_valid
END ldr_slice

END LIBRARY
