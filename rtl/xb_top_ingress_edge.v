// Ingress edge register of one block port, stamping each header with the network's age.
module xb_top_ingress_edge (
    input  wire        clk,
    input  wire        flush,              // core reset or link reset
    input  wire        scan_en,
    input  wire [9:0]  age_stamp,

    input  wire        port_valid,
    input  wire [71:0] port_flit,
    output wire        port_credit,

    output wire        tile_valid,
    output wire [71:0] tile_flit,
    input  wire        tile_credit,

    output wire        between_packets
);

    reg        valid_q;
    reg [71:0] flit_q;
    reg        credit_q;
    reg [1:0]  flits_left;

    wire port_header = |port_flit[69:68];
    wire [9:0] stamped_age = port_header ? age_stamp : port_flit[63:54];

    // FLIT STAGE
    always @(posedge clk) begin
        if (flush)
            valid_q <= 1'b0;
        else
            valid_q <= port_valid;
    end

    // The flit bank loads with its valid, and throughout the link reset, so that it holds
    // the endpoint's idle data and no unknown once the reset ends.
    wire flit_clk;

    xb_clock_gate u_flit_clock_gate (
        .clk         (clk),
        .enable      (port_valid | flush),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
    );

    always @(posedge flit_clk) begin
        flit_q <= {port_flit[71:64], stamped_age, port_flit[53:0]};
    end

    // CREDIT STAGE
    always @(posedge clk) begin
        if (flush)
            credit_q <= 1'b0;
        else
            credit_q <= tile_credit;
    end

    // PACKET TRACKING
    wire [1:0] stored_len = flit_q[69:68];

    always @(posedge clk) begin
        if (flush)
            flits_left <= 2'd0;
        else if (valid_q && stored_len != 2'd0)
            flits_left <= stored_len - 2'd1;
        else if (valid_q && flits_left != 2'd0)
            flits_left <= flits_left - 2'd1;
    end

    assign tile_valid      = valid_q;
    assign tile_flit       = flit_q;
    assign port_credit     = credit_q;
    assign between_packets = !valid_q && flits_left == 2'd0;

endmodule
