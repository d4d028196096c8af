// Tile output port: credit count and the crossbar select for one output.
module xb_tile_output_port #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         out_credit,
    input  wire         busy,           // a flit is granted this cycle
    input  wire [7:0]   grant,          // one-hot input
    input  wire [575:0] read_flit,      // 72 bits per input
    output reg          out_valid,
    output reg  [71:0]  out_flit,
    output wire         credit_one,
    output wire         credit_two,
    output wire         credit_three,
    output wire         full,
    output wire         overflow
);

    localparam [3:0] LIMIT = DEPTH[3:0];

    // CREDIT COUNT
    reg  [3:0] count;
    wire [3:0] returned;
    wire [3:0] spent;

    assign full = count == LIMIT;
    assign overflow = out_credit & full;
    assign returned = count + {3'd0, out_credit & ~full};
    assign spent = returned - 4'd1;

    always @(posedge clk) begin
        if (rst)
            count <= LIMIT;
        else
            count <= busy ? spent : returned;
    end

    assign credit_one = |count;
    assign credit_two = |count[3:1];
    assign credit_three = |count[3:2] | &count[1:0];

    // CROSSBAR
    // The select takes the grant, which is non-zero only while the output is busy, so it is
    // clocked then and while it still holds a grant to clear.
    reg  [7:0] select;
    wire       select_clk;

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= busy;
    end

    xb_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (rst | busy | (|select)),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        if (rst)
            select <= 8'd0;
        else
            select <= grant;
    end

    always @(*) begin : p_mux
        integer k;

        out_flit = 72'd0;
        for (k = 0; k < 8; k = k + 1) begin
            out_flit = out_flit | ({72{select[k]}} & read_flit[72*k +: 72]);
        end
    end

endmodule
