VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_links_early_mean ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 2160 540 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- g_edge\[0\].u_cl_req.flit_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- g_edge\[0\].u_eg.flit_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- mean_b SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- hold0 HB1xp67_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- port_buffer BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
END COMPONENTS

PINS 3 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 7 ;
- scan_in[0] ( PIN scan_in[0] ) ( port_buffer A ) + USE SIGNAL ;
- head ( port_buffer Y ) ( g_edge\[0\].u_eg.flit_q\[0\] SI ) + USE SIGNAL ;
- q_mean_a ( g_edge\[0\].u_eg.flit_q\[0\] QN ) ( g_edge\[0\].u_cl_req.flit_q\[0\] SI ) + USE SIGNAL ;
- q_early ( g_edge\[0\].u_cl_req.flit_q\[0\] QN ) ( hold0 A ) + USE SIGNAL ;
- delayed ( hold0 Y ) ( mean_b SI ) + USE SIGNAL ;
- scan_out[0] ( mean_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- clk ( PIN clk ) ( g_edge\[0\].u_eg.flit_q\[0\] CLK ) ( g_edge\[0\].u_cl_req.flit_q\[0\] CLK ) ( mean_b CLK ) + USE CLOCK ;
END NETS

END DESIGN
