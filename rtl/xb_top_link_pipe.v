// Two-stage pipeline of one inter-stage link, in both directions.
module xb_top_link_pipe (
    input  wire        clk,
    input  wire        flush,
    input  wire        scan_en,
    input  wire        source_clamped,     // source tile outputs held at 0

    input  wire        source_valid,
    input  wire [71:0] source_flit,
    output wire        source_credit,

    output wire        target_valid,
    output wire [71:0] target_flit,
    input  wire        target_credit,

    output wire        empty
);

    wire        middle_valid;
    wire [71:0] middle_flit;
    wire        middle_credit;

    // Placed beside the source tile
    xb_top_link_stage u_source_stage (
        .clk            (clk),
        .flush          (flush),
        .scan_en        (scan_en),
        .source_clamped (source_clamped),
        .source_valid   (source_valid),
        .source_flit    (source_flit),
        .source_credit  (source_credit),
        .target_valid   (middle_valid),
        .target_flit    (middle_flit),
        .target_credit  (middle_credit)
    );

    // Placed beside the target tile
    xb_top_link_stage u_target_stage (
        .clk            (clk),
        .flush          (flush),
        .scan_en        (scan_en),
        .source_clamped (source_clamped),
        .source_valid   (middle_valid),
        .source_flit    (middle_flit),
        .source_credit  (middle_credit),
        .target_valid   (target_valid),
        .target_flit    (target_flit),
        .target_credit  (target_credit)
    );

    assign empty = !middle_valid && !target_valid;

endmodule
