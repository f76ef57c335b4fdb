VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_ram fakeregfile_64x64 + FIXED ( 10000 0 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_xor XOR2xp5_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_fast_buf BUFx2_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_fast_nor NOR2xp33_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
