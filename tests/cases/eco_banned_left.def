VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 20000 N DO 1400 BY 70 STEP 54 270 ;
COMPONENTS 44 ;
    - u_state_0 fakeregfile_128x64 + FIXED ( 4000 4000 ) N + HALO 2000 2000 2000 2000 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 20000 ) N ;
    - u_0 INVx1_ASAP7_75t_L + PLACED ( 2000 20000 ) N ;
    - u_1 NAND2xp33_ASAP7_75t_L + PLACED ( 2540 20270 ) FS ;
    - u_2 SDFHx1_ASAP7_75t_SL + PLACED ( 3080 20540 ) N ;
    - u_3 AOI22xp33_ASAP7_75t_L + PLACED ( 3620 20810 ) FS ;
    - u_4 BUFx2_ASAP7_75t_SL + PLACED ( 4160 20000 ) N ;
    - u_5 INVx1_ASAP7_75t_L + PLACED ( 4700 20270 ) FS ;
    - u_6 NAND2xp33_ASAP7_75t_L + PLACED ( 5240 20540 ) N ;
    - u_7 SDFHx1_ASAP7_75t_L + PLACED ( 5780 20810 ) FS ;
    - u_8 AOI22xp33_ASAP7_75t_L + PLACED ( 6320 20000 ) N ;
    - u_9 BUFx2_ASAP7_75t_SL + PLACED ( 6860 20270 ) FS ;
    - u_10 INVx1_ASAP7_75t_L + PLACED ( 7400 20540 ) N ;
    - u_11 NAND2xp33_ASAP7_75t_L + PLACED ( 7940 20810 ) FS ;
    - u_12 SDFHx1_ASAP7_75t_L + PLACED ( 8480 20000 ) N ;
    - u_13 AOI22xp33_ASAP7_75t_L + PLACED ( 9020 20270 ) FS ;
    - u_14 BUFx2_ASAP7_75t_SL + PLACED ( 9560 20540 ) N ;
    - u_15 INVx1_ASAP7_75t_L + PLACED ( 10100 20810 ) FS ;
    - u_16 NAND2xp33_ASAP7_75t_L + PLACED ( 10640 20000 ) N ;
    - u_17 SDFHx1_ASAP7_75t_L + PLACED ( 11180 20270 ) FS ;
    - u_18 AOI22xp33_ASAP7_75t_L + PLACED ( 11720 20540 ) N ;
    - u_19 BUFx2_ASAP7_75t_SL + PLACED ( 12260 20810 ) FS ;
    - u_20 INVx1_ASAP7_75t_L + PLACED ( 12800 20000 ) N ;
    - u_21 NAND2xp33_ASAP7_75t_L + PLACED ( 13340 20270 ) FS ;
    - u_22 SDFHx1_ASAP7_75t_L + PLACED ( 13880 20540 ) N ;
    - u_23 AOI22xp33_ASAP7_75t_L + PLACED ( 14420 20810 ) FS ;
    - u_24 BUFx2_ASAP7_75t_SL + PLACED ( 14960 20000 ) N ;
    - u_25 INVx1_ASAP7_75t_L + PLACED ( 15500 20270 ) FS ;
    - u_26 NAND2xp33_ASAP7_75t_L + PLACED ( 16040 20540 ) N ;
    - u_27 SDFHx1_ASAP7_75t_L + PLACED ( 16580 20810 ) FS ;
    - u_28 AOI22xp33_ASAP7_75t_L + PLACED ( 17120 20000 ) N ;
    - u_29 BUFx2_ASAP7_75t_SL + PLACED ( 17660 20270 ) FS ;
    - u_30 INVx1_ASAP7_75t_L + PLACED ( 18200 20540 ) N ;
    - u_31 NAND2xp33_ASAP7_75t_L + PLACED ( 18740 20810 ) FS ;
    - u_32 SDFHx1_ASAP7_75t_L + PLACED ( 19280 20000 ) N ;
    - u_33 AOI22xp33_ASAP7_75t_L + PLACED ( 19820 20270 ) FS ;
    - u_34 BUFx2_ASAP7_75t_SL + PLACED ( 20360 20540 ) N ;
    - u_35 INVx1_ASAP7_75t_L + PLACED ( 20900 20810 ) FS ;
    - u_36 NAND2xp33_ASAP7_75t_L + PLACED ( 21440 20000 ) N ;
    - u_37 SDFHx1_ASAP7_75t_L + PLACED ( 21980 20270 ) FS ;
    - u_38 AOI22xp33_ASAP7_75t_L + PLACED ( 22520 20540 ) N ;
    - u_39 BUFx2_ASAP7_75t_SL + PLACED ( 23060 20810 ) FS ;
    - F_0 FILLERxp5_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - F_1 FILLERxp5_ASAP7_75t_L + PLACED ( 60054 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 0 ) N ;
    - csr_ack + NET csr_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
END PINS
END DESIGN
