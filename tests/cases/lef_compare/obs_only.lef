VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO goby_olu
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN goby_olu 0 0 ;
  SIZE 20.000 BY 12.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.024 LAYER M6 ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.776 0.069 5.808 ;
    END
  END clk
  PIN frag_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.264 0.084 2.288 ;
    END
  END frag_valid[0]
  PIN launch_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.916 3.200 20.000 3.224 ;
      LAYER M7 ;
        RECT 19.931 8.000 20.000 8.032 ;
    END
  END launch_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 1.600 20.000 3.200 ;
        RECT 0.000 8.000 20.000 9.600 ;
    END
    PORT
      CLASS BUMP ;
      LAYER M9 ;
        RECT 6.400 1.200 8.000 2.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 4.800 20.000 6.400 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT 0.000 0.000 20.000 12.000 ;
      LAYER M2 ;
        RECT 0.000 0.000 20.000 12.000 ;
      LAYER M3 ;
        RECT 0.000 0.000 20.000 6.000 ;
        RECT 0.000 5.000 10.000 12.000 ;
  END
END goby_olu

END LIBRARY
