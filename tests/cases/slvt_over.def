VERSION 5.8 ;
DESIGN mre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
