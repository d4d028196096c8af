// One register stage of an inter-stage link, flit forward and credit back.
module xb_top_link_stage (
    input  wire        clk,
    input  wire        flush,
    input  wire        scan_en,
    input  wire        source_clamped,     // source tile outputs held at 0

    input  wire        source_valid,
    input  wire [71:0] source_flit,
    output wire        source_credit,

    output wire        target_valid,
    output wire [71:0] target_flit,
    input  wire        target_credit
);

    reg        valid_q;
    reg [71:0] flit_q;
    reg        credit_q;

    always @(posedge clk) begin
        if (flush)
            valid_q <= 1'b0;
        else
            valid_q <= source_valid;
    end

    // The flit bank loads with its valid, and also while the source tile is clamped, so
    // that it takes the clamp's zeros after a loss of the rail. A flit whose valid the flush
    // drops is not loaded.
    wire flit_clk;

    xb_clock_gate u_flit_clock_gate (
        .clk         (clk),
        .enable      ((source_valid & ~flush) | source_clamped),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
    );

    always @(posedge flit_clk) begin
        flit_q <= source_flit;
    end

    always @(posedge clk) begin
        if (flush)
            credit_q <= 1'b0;
        else
            credit_q <= target_credit;
    end

    assign target_valid  = valid_q;
    assign target_flit   = flit_q;
    assign source_credit = credit_q;

endmodule
