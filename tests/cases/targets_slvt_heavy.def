VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_fetch.ir\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fetch.ir\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - _00101_ NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - _00102_ AND2x2_ASAP7_75t_SL + PLACED ( 1512 1350 ) FS ;
    - _00103_ INVx1_ASAP7_75t_SL + PLACED ( 1944 1350 ) FS ;
    - _00104_ NAND2xp5_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 972 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2484 1350 ) FS ;
END COMPONENTS
END DESIGN
