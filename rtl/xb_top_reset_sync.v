// Reset synchronizer that turns an active-low reset pin into an active-high synchronous reset.
module xb_top_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    // The synchronizer is never reset itself, so its output follows the pin after two edges.
    xb_sync u_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  (~rst_n),
        .data_out (rst)
    );

endmodule
