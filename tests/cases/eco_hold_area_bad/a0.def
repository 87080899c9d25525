VERSION 5.8 ;
DESIGN llc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 23 ;
    - u_ram.u_macro fakeram7_64x256 + FIXED ( 10000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 1080 ) N ;
    - _100_ BUFx2_ASAP7_75t_R + PLACED ( 432 1080 ) N ;
    - _101_ INVx2_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - _103_ AND2x2_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - _104_ AO21x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _105_ BUFx4_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - _106_ INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - _107_ OR2x2_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - _108_ XOR2x1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - _109_ BUFx2_ASAP7_75t_R + PLACED ( 432 2160 ) FS ;
    - _110_ INVx2_ASAP7_75t_R + PLACED ( 864 2160 ) FS ;
    - _111_ NAND2xp5_ASAP7_75t_R + PLACED ( 1296 2160 ) FS ;
    - _112_ AND2x2_ASAP7_75t_R + PLACED ( 1728 2160 ) FS ;
    - _113_ AO21x1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - _114_ BUFx4_ASAP7_75t_R + PLACED ( 2592 2160 ) FS ;
    - _115_ INVx1_ASAP7_75t_R + PLACED ( 3024 2160 ) FS ;
    - _116_ OR2x2_ASAP7_75t_R + PLACED ( 3456 2160 ) FS ;
    - _117_ XOR2x1_ASAP7_75t_R + PLACED ( 3888 2160 ) FS ;
    - _118_ BUFx2_ASAP7_75t_R + PLACED ( 432 3240 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 864 3240 ) N ;
END COMPONENTS
END DESIGN
