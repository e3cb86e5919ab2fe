VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 16 ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1000 2160 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - u_xor0 XOR2x2_ASAP7_75t_SL
      + PLACED ( 4000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + PLACED ( 0 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 7000 2160 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_SL + PLACED ( 8000 2160 ) N ;
END COMPONENTS
END DESIGN
