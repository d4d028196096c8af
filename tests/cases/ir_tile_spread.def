VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pathein_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u_req_s1_0 xb_tile + FIXED ( 0 0 ) N ;
    - u_rsp_s1_0 xb_tile + FIXED ( 20000 0 ) FS ;
END COMPONENTS
END DESIGN
