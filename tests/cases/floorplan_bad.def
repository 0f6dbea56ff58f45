VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN electrode ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 1421280 ) ;
COMPONENTS 5 ;
    - u_taps.g_bank\[0\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 80 1284310 ) N ;
    - u_taps.g_bank\[1\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 80 815030 ) S ;
    - u_baseline.u_bank.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 420 0 ) FS ;
    - u_taps.near_bank0 sg13g2_sdfrbpq_1 + PLACED ( 300000 1276380 ) N ;
    - u_capture.high_half\[0\] sg13g2_dfrbpq_1 + PLACED ( 800000 151200 ) N ;
END COMPONENTS
PINS 4 ;
    - adc_d[0] + NET adc_d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -500 ) ( 105 500 )
        + PLACED ( 600000 1420780 ) N ;
    - smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -105 -500 ) ( 105 500 )
        + PLACED ( 850000 1420780 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -500 ) ( 105 500 )
        + PLACED ( 100000 500 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -500 ) ( 105 500 )
        + PLACED ( 300000 1420780 ) S ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 1269310 ) ( 717910 1421280 ) ;
END BLOCKAGES
END DESIGN
