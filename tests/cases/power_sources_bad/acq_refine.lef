VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq_refine
  CLASS BLOCK ;
  SIZE 120 BY 60 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 29.1 2.48 30.7 57.52 ;
        RECT 83.38 2.48 84.98 57.52 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 15.53 2.48 17.13 57.52 ;
        RECT 69.81 2.48 71.41 57.52 ;
    END
  END VSS
END acq_refine

END LIBRARY
