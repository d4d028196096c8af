// Tile counters, error and status registers on the register bus.
module xb_tile_regs #(
    parameter DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        route_stage,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [5:0]  cfg_addr,
    input  wire [23:0] cfg_wdata,
    output reg  [31:0] cfg_rdata,
    output reg         cfg_ack,
    output reg         idle,
    input  wire [7:0]  sent,
    input  wire [7:0]  blocked,
    input  wire [7:0]  overflow,
    input  wire [7:0]  error_data,
    input  wire [7:0]  error_header,
    input  wire [7:0]  held,
    input  wire [7:0]  claimed,
    input  wire [7:0]  occupied,
    input  wire [7:0]  full,
    input  wire [7:0]  credit_owed
);

    localparam [3:0] DEPTH_CODE = DEPTH[3:0];

    localparam [5:0] ADDR_ERROR = 6'h10;
    localparam [5:0] ADDR_STATUS = 6'h11;
    localparam [5:0] ADDR_PARAM = 6'h12;

    genvar k;

    wire write = cfg_req & cfg_write;

    // FLIT AND BLOCKED COUNTERS
    reg [255:0] out_flits;
    reg [255:0] in_blocked;
    reg [7:0]   blocked_seen;

    // Blocked cycles are counted one cycle late, to keep the grant off the counters' carry chains.
    always @(posedge clk) begin
        if (rst)
            blocked_seen <= 8'd0;
        else
            blocked_seen <= blocked;
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_count
            wire clear_sent;
            wire clear_blocked;
            wire sent_clk;
            wire blocked_clk;

            assign clear_sent = write & (cfg_addr == k);
            assign clear_blocked = write & (cfg_addr == k + 8);

            xb_clock_gate u_sent_gate (
                .clk         (clk),
                .enable      (rst | clear_sent | sent[k]),
                .test_enable (scan_en),
                .gated_clk   (sent_clk)
            );

            always @(posedge sent_clk) begin
                if (rst | clear_sent)
                    out_flits[32*k +: 32] <= 32'd0;
                else
                    out_flits[32*k +: 32] <= out_flits[32*k +: 32] + 32'd1;
            end

            xb_clock_gate u_blocked_gate (
                .clk         (clk),
                .enable      (rst | clear_blocked | blocked_seen[k]),
                .test_enable (scan_en),
                .gated_clk   (blocked_clk)
            );

            always @(posedge blocked_clk) begin
                if (rst | clear_blocked)
                    in_blocked[32*k +: 32] <= 32'd0;
                else
                    in_blocked[32*k +: 32] <= in_blocked[32*k +: 32] + 32'd1;
            end
        end
    endgenerate

    // ERROR
    reg  [23:0] error;
    wire [23:0] error_clear;

    assign error_clear = (write && cfg_addr == ADDR_ERROR) ? cfg_wdata : 24'd0;

    always @(posedge clk) begin
        if (rst)
            error <= 24'd0;
        else
            error <= (error & ~error_clear) | {error_header, error_data, overflow};
    end

    // IDLE
    always @(posedge clk) begin
        if (rst)
            idle <= 1'b0;
        else
            idle <= ~|occupied & &full & ~|credit_owed;
    end

    // READ
    reg [31:0] read_value;

    always @(*) begin
        case (cfg_addr)
            6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07:
                read_value = out_flits[32*cfg_addr[2:0] +: 32];
            6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F:
                read_value = in_blocked[32*cfg_addr[2:0] +: 32];
            ADDR_ERROR:
                read_value = {8'd0, error};
            ADDR_STATUS:
                read_value = {8'd0, claimed, held, 6'd0, route_stage, idle};
            ADDR_PARAM:
                read_value = {28'd0, DEPTH_CODE};
            default:
                read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            cfg_ack <= 1'b0;
        else
            cfg_ack <= cfg_req;
    end

    // Read data is non-zero only in the cycle after a read, so it is clocked on a request and
    // for as long as it holds a value to clear.
    wire rdata_clk;

    xb_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rst | cfg_req | (|cfg_rdata)),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (rst)
            cfg_rdata <= 32'd0;
        else
            cfg_rdata <= (cfg_req & ~cfg_write) ? read_value : 32'd0;
    end

endmodule
