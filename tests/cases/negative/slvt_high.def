VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_subcarrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_sram_a fakeregfile_64x64 + FIXED ( 1000 1000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - cell_5 BUFx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - cell_6 SDFHx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - cell_7 FAx1_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - cell_8 AO21x1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - cell_9 OR2x2_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
