VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN queue_old ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - ren_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - u_memory fakeregfile_128x64 + FIXED ( 2000 5000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
