# a 200 um macro with one pin on each of three sides: each pin's net enters
# the core straight or with a jog inside its window, a clock net with a
# non-default rule runs along the core edge inside the core, and a supply
# stripe and rail run in the margin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN margin_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 352 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 18900 FS DO 352 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - CLOCK_RULE
      + LAYER Metal3 WIDTH 400 SPACING 440
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - input1 sg13g2_buf_1 + PLACED ( 30240 98280 ) N ;
    - input2 sg13g2_buf_1 + PLACED ( 110400 18900 ) FS ;
    - output1 sg13g2_buf_1 + PLACED ( 169920 56700 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -820 ) ( 2000 820 )
        + FIXED ( 60000 199180 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 199640 60060 ) N ;
    - host_valid + NET host_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 100000 ) N ;
    - spi_sck + NET spi_sck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100080 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 60000 0 ) ( 60000 200000 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 0 15120 ) ( 200000 15120 ) ;
END SPECIALNETS
NETS 5 ;
    - dsp_valid ( PIN dsp_valid ) ( output1 X ) + USE SIGNAL
      + ROUTED Metal3 ( 170880 60060 ) ( 199640 * )
      NEW Metal2 ( 170880 60060 ) Via2_YX ;
    - host_valid ( PIN host_valid ) ( input1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 360 100000 ) ( 8160 * )
      NEW Metal4 ( 8160 100000 ) ( * 101260 )
      NEW Metal3 ( 8160 101260 ) ( 30240 * )
      NEW Metal3 ( 8160 100000 ) Via3_XY
      NEW Metal3 ( 8160 101260 ) Via3_XY
      NEW Metal2 ( 30240 101260 ) Via2_YX ;
    - spi_sck ( PIN spi_sck ) ( input2 A ) + USE CLOCK
      + ROUTED Metal4 ( 100080 360 ) ( * 20160 )
      NEW Metal3 ( 100080 20160 ) ( 110400 * )
      NEW Metal3 ( 100080 20160 ) Via3_XY
      NEW Metal2 ( 110400 20160 ) Via2_YX ;
    - clk_leaf ( input2 X ) ( output1 A ) + USE CLOCK
      + ROUTED Metal3 ( 111360 15320 ) ( 170400 * )
      NEW Metal2 ( 111360 15320 ) ( * 19800 )
      NEW Metal2 ( 170400 15320 ) ( * 57600 )
      NEW Metal2 ( 111360 15320 ) Via2_YX
      NEW Metal2 ( 170400 15320 ) Via2_YX
      + NONDEFAULTRULE CLOCK_RULE ;
    - data ( input1 X ) ( output1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 31200 99120 ) ( * 60060 )
      NEW Metal3 ( 31200 60060 ) ( 169920 * )
      NEW Metal2 ( 31200 60060 ) Via2_YX
      NEW Metal1 ( 31200 99120 ) RECT ( -145 -105 145 105 ) ;
END NETS
END DESIGN
