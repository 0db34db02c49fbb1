# expect TopVia2 array of 2 x 2 cuts where the VDD strap at y0 + 30.000 um over the stripe at x0 + 65.360 um, not the 5 x 2 that fill the overlap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olr_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1043520 1194480 ) ;
ROW ROW_0 CoreSite 380160 381780 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 380160 385560 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 380160 389340 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 380160 393120 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 380160 396900 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 380160 400680 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 380160 404460 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 380160 408240 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 380160 412020 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 380160 415800 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 380160 419580 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 380160 423360 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 380160 427140 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 380160 430920 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 380160 434700 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 380160 438480 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 380160 442260 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 380160 446040 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 380160 449820 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 380160 453600 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 380160 457380 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 380160 461160 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 380160 464940 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 380160 468720 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 380160 472500 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 380160 476280 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 380160 480060 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 380160 483840 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 380160 487620 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 380160 491400 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 380160 495180 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 380160 498960 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 380160 502740 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 380160 506520 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 380160 510300 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 380160 514080 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 380160 517860 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 380160 521640 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 380160 525420 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 380160 529200 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 380160 532980 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 380160 536760 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 380160 540540 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 380160 544320 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 380160 548100 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 380160 551880 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 380160 555660 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 380160 559440 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 380160 563220 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 380160 567000 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 380160 570780 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 380160 574560 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 380160 578340 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 380160 582120 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 380160 585900 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 380160 589680 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 380160 593460 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 380160 597240 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 380160 601020 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 380160 604800 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 380160 608580 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 380160 612360 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 380160 616140 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 380160 619920 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 380160 623700 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 380160 627480 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 380160 631260 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 380160 635040 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 380160 638820 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 380160 642600 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 380160 646380 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 380160 650160 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 380160 653940 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 380160 657720 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 380160 661500 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 380160 665280 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 380160 669060 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 380160 672840 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 380160 676620 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 380160 680400 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 380160 684180 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 380160 687960 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 380160 691740 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 380160 695520 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 380160 699300 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 380160 703080 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 380160 706860 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 380160 710640 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 380160 714420 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 380160 718200 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 380160 721980 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 380160 725760 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 380160 729540 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 380160 733320 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 380160 737100 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 380160 740880 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 380160 744660 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 380160 748440 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 380160 752220 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 380160 756000 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 380160 759780 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 380160 763560 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 380160 767340 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 380160 771120 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 380160 774900 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 380160 778680 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 380160 782460 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 380160 786240 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 380160 790020 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 380160 793800 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 380160 797580 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 380160 801360 FS DO 590 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 380160 805140 N DO 590 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 380160 808920 FS DO 590 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via6_7_4000_10000_5_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 570 630 570 630 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 12 ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 863520 425747 ) W ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 863520 557240 ) W ;
    - u_pad_dsp_data_0 sg13g2_IOPadOut30mA + FIXED ( 863520 688733 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 400587 1014480 ) FS ;
    - u_pad_dsp_data_1 sg13g2_IOPadOut30mA + FIXED ( 481760 1014480 ) FS ;
    - u_pad_dsp_data_2 sg13g2_IOPadOut30mA + FIXED ( 562933 1014480 ) FS ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 0 458620 ) FW ;
    - u_pad_host_data_0 sg13g2_IOPadIn + FIXED ( 0 655860 ) FW ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 400587 0 ) N ;
    - u_pad_spi_sck sg13g2_IOPadIn + FIXED ( 481760 0 ) N ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 562933 0 ) N ;
    - u_core olr_core_small + FIXED ( 396480 397240 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - dsp_data[0] + NET dsp_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - dsp_data[1] + NET dsp_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - dsp_data[2] + NET dsp_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - host_data[0] + NET host_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - spi_sck + NET spi_sck + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 380160 427240 ) ( 663360 * )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 380160 547240 ) ( 663360 * )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 380160 667240 ) ( 663360 * )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 380160 787240 ) ( 663360 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 461840 427240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 521840 427240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 581840 427240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 461840 547240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 521840 547240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 581840 547240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 461840 667240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 521840 667240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 581840 667240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 461840 787240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 521840 787240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 581840 787240 ) via6_7_4000_10000_5_2_1960_1960 + USE POWER ;
    - VSS ( * VSS ) + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 380160 487240 ) ( 663360 * )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 380160 607240 ) ( 663360 * )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 380160 727240 ) ( 663360 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 431840 487240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 491840 487240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 551840 487240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 611840 487240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 431840 607240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 491840 607240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 551840 607240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 611840 607240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 431840 727240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 491840 727240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 551840 727240 ) via6_7_4000_10000_5_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 611840 727240 ) via6_7_4000_10000_5_2_1960_1960 + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE SIGNAL ;
    - dsp_data[0] ( PIN dsp_data[0] ) ( u_pad_dsp_data_0 pad ) + USE SIGNAL ;
    - dsp_data[1] ( PIN dsp_data[1] ) ( u_pad_dsp_data_1 pad ) + USE SIGNAL ;
    - dsp_data[2] ( PIN dsp_data[2] ) ( u_pad_dsp_data_2 pad ) + USE SIGNAL ;
    - host_data[0] ( PIN host_data[0] ) ( u_pad_host_data_0 pad ) + USE SIGNAL ;
    - spi_sck ( PIN spi_sck ) ( u_pad_spi_sck pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) + USE SIGNAL ;
END NETS
END DESIGN
