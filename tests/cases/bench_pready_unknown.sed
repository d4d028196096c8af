0,/pready_q  <= 1'b0;/s/pready_q  <= 1'b0;/pready_q  <= 1'bx;/
