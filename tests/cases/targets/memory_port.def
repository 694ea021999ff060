VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN memory_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 40000 ) ;
COMPONENTS 2 ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - macro0 fakeregfile_64x64 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
END DESIGN
