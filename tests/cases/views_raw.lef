VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qm
  FOREIGN qm 0 0 ;
  CLASS BLOCK ;
  SIZE 360.72 BY 180.36 ;
  PIN csr_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.584 0 247.608 0.084 ;
    END
  END csr_addr[0]
  PIN csr_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.776 0 247.8 0.084 ;
    END
  END csr_addr[1]
  PIN deq0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  180.118 92.64 180.202 92.664 ;
    END
  END deq0_valid
  PIN enq0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.944 0.084 94.968 ;
    END
  END enq0_valid
  PIN evt0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.436 89.938 182.46 90.022 ;
    END
  END evt0_valid
  PIN rsp0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  360.636 6.72 360.72 6.744 ;
    END
  END rsp0_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  353.98 1.071 355.58 89.18 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  348.58 1.071 350.18 89.18 ;
    END
  END VSS
  OBS
    LAYER M4 ;
     RECT  0 0 360.72 180.36 ;
    LAYER M5 ;
     RECT  0 0 360.72 180.36 ;
  END
END qm
END LIBRARY
