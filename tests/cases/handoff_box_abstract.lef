# lze_top abstract blocked over its whole box, the northeast notch included: the abstract check must fail
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lze_top
  FOREIGN lze_top 0 0 ;
  CLASS BLOCK ;
  SIZE 665.226 BY 415.8 ;
  PIN din_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 224.256 0.096 224.28 ;
    END
  END din_tvalid
  OBS
    LAYER M1 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M2 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M3 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M4 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M5 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M6 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M7 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M8 ;
     RECT 0.000 0.000 665.226 415.800 ;
    LAYER M9 ;
     RECT 0.000 0.000 665.226 415.800 ;
  END
END lze_top

END LIBRARY
