VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reasm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19000 36000 ) ;

COMPONENTS 37 ;
    - g_slice\[0\].u_slice reasm_slice + FIXED ( 1000 25000 ) N ;
    - g_slice\[1\].u_slice reasm_slice + FIXED ( 1000 13000 ) FS ;
    - g_slice\[2\].u_slice reasm_slice + FIXED ( 1000 1000 ) N ;
    - u_delivery reasm_delivery + FIXED ( 13000 1000 ) N ;
    - u_ingress.beat_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_ingress.beat_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 54 0 ) N ;
    - u_ingress.beat_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - u_ingress.beat_reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 162 0 ) N ;
    - u_ingress.beat_reg_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - u_ingress.beat_reg_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 270 0 ) N ;
    - u_ingress.beat_reg_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 324 0 ) N ;
    - u_ingress.beat_reg_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 378 0 ) N ;
    - u_ingress.beat_reg_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - u_ingress.beat_reg_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 486 0 ) N ;
    - input0 BUFx2_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 594 0 ) N ;
    - input2 BUFx2_ASAP7_75t_L + PLACED ( 648 0 ) N ;
    - _s0 INVx1_ASAP7_75t_SL + PLACED ( 702 0 ) N ;
    - _s1 INVx1_ASAP7_75t_SL + PLACED ( 756 0 ) N ;
    - _s2 INVx1_ASAP7_75t_SL + PLACED ( 810 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_SL + PLACED ( 918 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + PLACED ( 972 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_SL + PLACED ( 1026 0 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_SL + PLACED ( 1134 0 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_SL + PLACED ( 1188 0 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_SL + PLACED ( 1242 0 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - FILLER_0_8 FILLER_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - FILLER_0_9 FILLER_ASAP7_75t_SL + PLACED ( 1404 0 ) N ;
    - FILLER_1_0 DECAPx1_ASAP7_75t_SL + PLACED ( 1458 0 ) N ;
    - FILLER_1_1 DECAPx1_ASAP7_75t_SL + PLACED ( 1512 0 ) N ;
    - FILLER_1_2 DECAPx1_ASAP7_75t_SL + PLACED ( 1566 0 ) N ;
    - FILLER_1_3 DECAPx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1674 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
END COMPONENTS

END DESIGN
