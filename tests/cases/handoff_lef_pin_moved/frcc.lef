VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO frcc
  FOREIGN frcc 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk_sys
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  49.96 59.51 50.1 60 ;
    END
  END clk_sys
  PIN dma_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 30.11 0.8 30.41 ;
    END
  END dma_in_data[0]
  PIN dma_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 32.15 0.8 32.45 ;
    END
  END dma_in_data[1]
  PIN dma_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 34.19 0.8 34.49 ;
    END
  END dma_in_valid
  PIN dma_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  70.08 59.51 70.22 60 ;
    END
  END dma_out_data[0]
  PIN dma_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99.2 32.15 100 32.45 ;
    END
  END dma_out_data[1]
  PIN dma_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99.2 34.19 100 34.49 ;
    END
  END dma_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 9.2 1.6 10.8 ;
        RECT  98.4 9.2 100 10.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 19.2 1.6 20.8 ;
        RECT  98.4 19.2 100 20.8 ;
    END
  END VSS
  OBS
    LAYER met1 ;
     RECT  0 0 100 60 ;
  END
END frcc
END LIBRARY
