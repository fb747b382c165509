VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plover_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - stray_0 MADEUPx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
END COMPONENTS
END DESIGN
