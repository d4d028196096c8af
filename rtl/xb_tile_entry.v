// One buffer entry of a tile input, loaded through its own clock gate.
module xb_tile_entry (
    input  wire        clk,
    input  wire        write,
    input  wire        scan_en,
    input  wire [71:0] flit_in,
    output reg  [71:0] flit
);

    wire entry_clk;

    xb_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        flit <= flit_in;
    end

endmodule
