VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_report_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 8 ;
    - u_invert INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_tie TIEHIx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 10692 1080 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5724 1080 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_SRAM + SOURCE DIST + PLACED ( 6156 1080 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6264 1080 ) N ;
END COMPONENTS
END DESIGN
