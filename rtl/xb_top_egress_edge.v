// Egress edge register of one block port.
module xb_top_egress_edge (
    input  wire        clk,
    input  wire        flush,              // core reset or link reset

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

    always @(posedge clk) begin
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
