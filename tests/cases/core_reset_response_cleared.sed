# The bridge's response cleared by the core reset, while an acknowledge may still be crossing
s/^        \.enable      (response_load),$/        .enable      (rst | response_load),/
s/^        if (state_q == S_DECODE) begin$/        if (rst) begin\n            response_error_q <= 1'b0;\n            response_rdata_q <= 32'd0;\n        end else if (state_q == S_DECODE) begin/
