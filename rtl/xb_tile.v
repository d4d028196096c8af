// Switch tile with eight input and eight output ports of the memory crossbar.
module xb_tile #(
    parameter DEPTH = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         route_stage,
    input  wire [9:0]   age_now,
    input  wire [7:0]   in_valid,
    input  wire [575:0] in_flit,
    output wire [7:0]   in_credit,
    output wire [7:0]   out_valid,
    output wire [575:0] out_flit,
    input  wire [7:0]   out_credit,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [5:0]   cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_ack,
    output wire         idle,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    genvar k;

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // AGE REFERENCE
    // age_now is registered before use, so every age test lags the pin by one cycle. A header
    // re-aged from the lagging value still reads as saturated in the next tile.
    reg [9:0] age_ref;
    reg [9:0] age_limit;            // age_ref - 511

    always @(posedge clk) begin
        age_ref <= age_now;
        age_limit <= age_now - 10'd511;
    end

    // ROUTE STAGE
    // The strap is registered so that the route decode into the allocator starts at a flop
    // and not behind the input budget. It is static, and reset lasts far longer than a cycle.
    reg stage_select;

    always @(posedge clk) begin
        stage_select <= route_stage;
    end

    // INPUT PORTS
    wire [63:0]  arrival_match;
    wire [15:0]  arrival_len;
    wire [7:0]   open_packet;
    wire [63:0]  head_valid;
    wire [127:0] head_len;
    wire [639:0] head_age;
    wire [63:0]  head_saturated;
    wire [63:0]  head_settled;
    wire [63:0]  dequeue;
    wire [575:0] read_flit;
    wire [7:0]   read_active;
    wire         read_clk;
    wire [7:0]   occupied;
    wire [7:0]   blocked;
    wire [7:0]   credit_owed;
    wire [7:0]   error_data;
    wire [7:0]   error_header;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_input
            xb_tile_input_buffer #(
                .DEPTH (DEPTH)
            ) u_input (
                .clk            (clk),
                .read_clk       (read_clk),
                .rst            (rst),
                .scan_en        (scan_en),
                .route_stage    (stage_select),
                .age_ref        (age_ref),
                .age_limit      (age_limit),
                .in_valid       (in_valid[k]),
                .in_flit        (in_flit[72*k +: 72]),
                .in_credit      (in_credit[k]),
                .arrival_match  (arrival_match[8*k +: 8]),
                .arrival_len    (arrival_len[2*k +: 2]),
                .open_packet    (open_packet[k]),
                .head_valid     (head_valid[8*k +: 8]),
                .head_len       (head_len[16*k +: 16]),
                .head_age       (head_age[80*k +: 80]),
                .head_saturated (head_saturated[8*k +: 8]),
                .head_settled   (head_settled[8*k +: 8]),
                .dequeue        (dequeue[8*k +: 8]),
                .read_flit      (read_flit[72*k +: 72]),
                .read_active    (read_active[k]),
                .occupied       (occupied[k]),
                .blocked        (blocked[k]),
                .credit_owed    (credit_owed[k]),
                .error_data     (error_data[k]),
                .error_header   (error_header[k])
            );
        end
    endgenerate

    // ALLOCATOR
    wire [63:0] output_grant;
    wire [7:0]  output_busy;
    wire [7:0]  held;
    wire [7:0]  claimed;
    wire [7:0]  credit_one;
    wire [7:0]  credit_two;
    wire [7:0]  credit_three;

    xb_tile_allocator u_allocator (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .arrival_match  (arrival_match),
        .arrival_len    (arrival_len),
        .open_packet    (open_packet),
        .head_valid     (head_valid),
        .head_len       (head_len),
        .head_age       (head_age),
        .head_saturated (head_saturated),
        .head_settled   (head_settled),
        .out_credit     (out_credit),
        .credit_one     (credit_one),
        .credit_two     (credit_two),
        .credit_three   (credit_three),
        .dequeue        (dequeue),
        .output_grant   (output_grant),
        .output_busy    (output_busy),
        .held           (held),
        .claimed        (claimed)
    );

    // CROSSBAR READ CLOCK
    // The read selects of all inputs share one gate. An input's select loads only with a grant
    // at that input or to clear, and every grant raises its output's busy.
    xb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rst | (|output_busy) | (|read_active)),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // OUTPUT PORTS
    wire [7:0] full;
    wire [7:0] overflow;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_output
            xb_tile_output_port #(
                .DEPTH (DEPTH)
            ) u_output (
                .clk          (clk),
                .rst          (rst),
                .scan_en      (scan_en),
                .out_credit   (out_credit[k]),
                .busy         (output_busy[k]),
                .grant        (output_grant[8*k +: 8]),
                .read_flit    (read_flit),
                .out_valid    (out_valid[k]),
                .out_flit     (out_flit[72*k +: 72]),
                .credit_one   (credit_one[k]),
                .credit_two   (credit_two[k]),
                .credit_three (credit_three[k]),
                .full         (full[k]),
                .overflow     (overflow[k])
            );
        end
    endgenerate

    // REGISTERS
    xb_tile_regs #(
        .DEPTH (DEPTH)
    ) u_regs (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .route_stage  (stage_select),
        .cfg_req      (cfg_req),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata[23:0]),
        .cfg_rdata    (cfg_rdata),
        .cfg_ack      (cfg_ack),
        .idle         (idle),
        .sent         (out_valid),
        .blocked      (blocked),
        .overflow     (overflow),
        .error_data   (error_data),
        .error_header (error_header),
        .held           (held),
        .claimed      (claimed),
        .occupied     (occupied),
        .full         (full),
        .credit_owed  (credit_owed)
    );

endmodule
