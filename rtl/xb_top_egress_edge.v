// Egress edge register of one block port.
module xb_top_egress_edge (
    input  wire        clk,
    input  wire        flush,              // core reset or link reset
    input  wire        scan_en,
    input  wire        source_clamped,     // source tile outputs held at 0

    input  wire        tile_valid,
    input  wire [71:0] tile_flit,
    output wire        tile_credit,

    output wire        port_valid,
    output wire [71:0] port_flit,
    input  wire        port_credit,

    output wire        empty
);

    reg        valid_q;
    reg [71:0] flit_q;
    reg        credit_q;

    // FLIT STAGE
    always @(posedge clk) begin
        if (flush)
            valid_q <= 1'b0;
        else
            valid_q <= tile_valid;
    end

    // The flit bank loads with its valid, and also while the tile is clamped, so that it
    // takes the clamp's zeros after a loss of the rail. It skips a flit whose valid the flush
    // drops, so that the port holds the last flit sent until the clamps of its tile close.
    wire flit_clk;

    xb_clock_gate u_flit_clock_gate (
        .clk         (clk),
        .enable      ((tile_valid & ~flush) | source_clamped),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
    );

    always @(posedge flit_clk) begin
        flit_q <= tile_flit;
    end

    // CREDIT STAGE
    // Credits are dropped while the link is in reset, because the tile behind may already count full.
    always @(posedge clk) begin
        if (flush)
            credit_q <= 1'b0;
        else
            credit_q <= port_credit;
    end

    assign port_valid  = valid_q;
    assign port_flit   = flit_q;
    assign tile_credit = credit_q;
    assign empty       = !valid_q;

endmodule
