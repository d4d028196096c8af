// APB3 slave that forwards every access to the core side over a four-phase handshake.
module xb_top_apb_slave (
    input  wire        clk,
    input  wire        rst,                // synchronized APB reset
    input  wire        core_rst,           // core-domain reset, asynchronous here
    input  wire        scan_en,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    output wire        request,
    output wire        request_write,
    output wire [11:0] request_addr,
    output wire [31:0] request_wdata,
    input  wire        acknowledge,        // asynchronous
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    // SYNCHRONIZERS
    // Neither is reset by the APB reset, so both still hold the true state of the core
    // side in the first cycle after an APB reset ends.
    wire acknowledge_sync;
    wire core_in_reset;

    xb_sync u_acknowledge_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    xb_sync u_core_reset_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  (core_rst),
        .data_out (core_in_reset)
    );

    // REQUEST HOLD
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;
    reg        request_q;
    reg        request_write_q;
    reg [11:0] request_addr_q;
    reg [31:0] request_wdata_q;

    wire access  = psel && penable && !pready_q;
    wire launch  = access && !request_q && !core_in_reset && !acknowledge_sync;
    wire abandon = (access || request_q) && core_in_reset;
    wire finish  = request_q && acknowledge_sync && !core_in_reset;

    wire request_clk;

    xb_clock_gate u_request_clock_gate (
        .clk         (clk),
        .enable      (rst | launch),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (rst) begin
            request_write_q <= 1'b0;
            request_addr_q  <= 12'd0;
            request_wdata_q <= 32'd0;
        end else begin
            request_write_q <= pwrite;
            request_addr_q  <= paddr;
            request_wdata_q <= pwdata;
        end
    end

    always @(posedge clk) begin
        if (rst)
            request_q <= 1'b0;
        else if (launch)
            request_q <= 1'b1;
        else if (abandon || finish)
            request_q <= 1'b0;
    end

    // COMPLETION
    always @(posedge clk) begin
        if (rst) begin
            pready_q  <= 1'b0;
        end else if (abandon) begin
            pready_q  <= 1'b1;
        end else if (finish) begin
            pready_q  <= 1'b1;
        end else begin
            pready_q  <= 1'b0;
        end
    end

    wire response_clk;

    xb_clock_gate u_response_clock_gate (
        .clk         (clk),
        .enable      (rst | abandon | finish),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (rst) begin
            pslverr_q <= 1'b0;
            prdata_q  <= 32'd0;
        end else if (abandon) begin
            pslverr_q <= 1'b1;
            prdata_q  <= 32'd0;
        end else begin
            pslverr_q <= response_error;
            prdata_q  <= response_rdata;
        end
    end

    assign prdata        = prdata_q;
    assign pready        = pready_q;
    assign pslverr       = pslverr_q;
    assign request       = request_q;
    assign request_write = request_write_q;
    assign request_addr  = request_addr_q;
    assign request_wdata = request_wdata_q;

endmodule
