VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pathein_xbar ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 360000 300000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 6666 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- u_req_s1_0 xb_tile + PLACED ( 0 0 ) N ;
- u_req_s1_1 xb_tile + PLACED ( 0 60000 ) N ;
- u_req_s2_0 xb_tile + PLACED ( 0 120000 ) N ;
- u_req_s2_1 xb_tile + PLACED ( 0 180000 ) N ;
- u_rsp_s2_1 xb_tile + PLACED ( 185000 0 ) N ;
- u_rsp_s2_0 xb_tile + PLACED ( 185000 60000 ) FS ;
- u_rsp_s1_1 xb_tile + PLACED ( 185000 120000 ) FS ;
- u_rsp_s1_0 xb_tile + PLACED ( 185000 180000 ) FS ;
- flop SDFHx1_ASAP7_75t_R + PLACED ( 1000 240000 ) N ;
END COMPONENTS

PINS 4 ;
- cl_req_flit[0] + NET cl_req_flit[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 288 )
    + PLACED ( 5000 300000 ) S ;
- sl_rsp_valid[3] + NET sl_rsp_valid[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( -20 0 ) ( 20 288 )
    + PLACED ( 100000 300000 ) S ;
- scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 288 12 )
    + PLACED ( 0 1000 ) E ;
- scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 288 12 )
    + PLACED ( 0 2000 ) E ;
END PINS

NETS 4 ;
- cl_req_flit[0] ( PIN cl_req_flit[0] ) ;
- sl_rsp_valid[3] ( PIN sl_rsp_valid[3] ) ;
- scan_in[64] ( PIN scan_in[64] ) ( flop SI ) ;
- scan_out[64] ( PIN scan_out[64] ) ;
END NETS

END DESIGN
