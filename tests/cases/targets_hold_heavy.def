VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_dma.low_half\[46\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _00201_ NAND2xp5_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1458 1350 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 1998 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 972 1080 ) N ;
END COMPONENTS
END DESIGN
