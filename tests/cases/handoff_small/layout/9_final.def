VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 800 10000 ) N
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 99200 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 800 20000 ) N
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 99200 20000 ) N ;
    - clk_sys + NET clk_sys + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 50030 59755 ) N ;
    - dma_in_data[0] + NET dma_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 30260 ) N ;
    - dma_in_data[1] + NET dma_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 32300 ) N ;
    - dma_in_valid + NET dma_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 34340 ) N ;
    - dma_out_data[0] + NET dma_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 99600 30260 ) N ;
    - dma_out_data[1] + NET dma_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 99600 32300 ) N ;
    - dma_out_valid + NET dma_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 99600 34340 ) N ;
END PINS
END DESIGN
