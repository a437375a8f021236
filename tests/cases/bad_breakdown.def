VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - _00001_ sg13g2_buf_4 + PLACED ( 1920 3780 ) N ;
    - u_regs.state$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 5760 3780 ) N ;
    - rebuffer12 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 9600 3780 ) N ;
    - stray_buffer_3 sg13g2_buf_1 + PLACED ( 12480 3780 ) N ;
END COMPONENTS
END DESIGN
