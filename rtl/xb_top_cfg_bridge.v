// Core-side end of the register handshake, holding the fabric registers and the tile windows.
module xb_top_cfg_bridge (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // handshake from the APB side
    input  wire         request,           // asynchronous
    input  wire         request_write,
    input  wire [11:0]  request_addr,
    input  wire [31:0]  request_wdata,
    output wire         acknowledge,
    output wire [31:0]  response_rdata,
    output wire         response_error,

    // fabric status and control
    input  wire [3:0]   fabric_state,
    input  wire         ready,
    input  wire         rsp_ready,
    input  wire         off_ready,
    input  wire         power_good,        // synchronized
    input  wire         power_lost,
    input  wire [9:0]   age_count,
    output wire         fabric_on,
    output wire [7:0]   age_tick,

    // tile register bus
    output wire [7:0]   tile_cfg_req,
    output wire         tile_cfg_write,
    output wire [5:0]   tile_cfg_addr,
    output wire [31:0]  tile_cfg_wdata,
    input  wire [7:0]   tile_cfg_ack,
    input  wire [255:0] tile_cfg_rdata,
    output wire         cfg_busy
);

    localparam [1:0] S_IDLE   = 2'd0;
    localparam [1:0] S_DECODE = 2'd1;
    localparam [1:0] S_TILE   = 2'd2;
    localparam [1:0] S_DONE   = 2'd3;

    // REQUEST SYNCHRONIZER
    // The synchronizer resets high, so a request still raised across a core reset
    // is not taken for a new one until it has been seen low.
    wire request_sync;
    reg  request_seen_low;

    xb_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (request),
        .data_out (request_sync)
    );

    always @(posedge clk) begin
        if (rst)
            request_seen_low <= 1'b0;
        else if (!request_sync)
            request_seen_low <= 1'b1;
    end

    // COMMAND CAPTURE
    reg  [1:0]  state_q;
    reg         command_write;
    reg  [11:0] command_addr;
    reg  [31:0] command_wdata;

    wire accept = state_q == S_IDLE && request_sync && request_seen_low;
    wire command_clk;

    xb_clock_gate u_command_clock_gate (
        .clk         (clk),
        .enable      (rst | accept),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        if (rst) begin
            command_write <= 1'b0;
            command_addr  <= 12'd0;
            command_wdata <= 32'd0;
        end else begin
            command_write <= request_write;
            command_addr  <= request_addr;
            command_wdata <= request_wdata;
        end
    end

    // DECODE
    wire       aligned     = command_addr[1:0] == 2'b00;
    wire       tile_window = command_addr[11] && aligned;
    wire       local_hit   = !command_addr[11] && command_addr[10:4] == 7'd0 && aligned;
    wire [2:0] tile_index  = command_addr[10:8];
    wire [1:0] local_index = command_addr[3:2];
    wire       tile_start  = state_q == S_DECODE && tile_window && ready;

    // FABRIC REGISTERS
    reg       fabric_on_q;
    reg [7:0] age_tick_q;
    reg       power_lost_flag;

    wire local_write = state_q == S_DECODE && local_hit && command_write;

    always @(posedge clk) begin
        if (rst) begin
            fabric_on_q <= 1'b1;
            age_tick_q  <= 8'd0;
        end else if (local_write) begin
            if (local_index == 2'd0)
                fabric_on_q <= command_wdata[0];
            if (local_index == 2'd2)
                age_tick_q <= command_wdata[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst)
            power_lost_flag <= 1'b0;
        else if (power_lost)
            power_lost_flag <= 1'b1;
        else if (local_write && local_index == 2'd1 && command_wdata[8])
            power_lost_flag <= 1'b0;
    end

    reg [31:0] local_rdata;

    always @(*) begin
        case (local_index)
            2'd0:    local_rdata = {31'd0, fabric_on_q};
            2'd1:    local_rdata = {23'd0, power_lost_flag, power_good, off_ready, rsp_ready, ready, fabric_state};
            2'd2:    local_rdata = {24'd0, age_tick_q};
            default: local_rdata = {22'd0, age_count};
        endcase
    end

    // TILE ACCESS
    reg  [7:0]  cfg_req_q;
    wire        selected_ack   = tile_cfg_ack[tile_index];
    wire [31:0] selected_rdata = tile_cfg_rdata[32 * tile_index +: 32];

    always @(posedge clk) begin
        if (rst)
            cfg_req_q <= 8'h00;
        else if (tile_start)
            cfg_req_q <= 8'h01 << tile_index;
        else
            cfg_req_q <= 8'h00;
    end

    // STATE AND RESPONSE
    reg        acknowledge_q;
    reg [31:0] response_rdata_q;
    reg        response_error_q;

    always @(posedge clk) begin
        if (rst) begin
            state_q          <= S_IDLE;
            acknowledge_q    <= 1'b0;
        end else begin
            case (state_q)
                S_IDLE: begin
                    if (accept)
                        state_q <= S_DECODE;
                end

                S_DECODE: begin
                    if (tile_start) begin
                        state_q <= S_TILE;
                    end else begin
                        state_q          <= S_DONE;
                        acknowledge_q    <= 1'b1;
                    end
                end

                // A loss of the rail cancels the access, because the clamped tile will never answer.
                S_TILE: begin
                    if (!power_good || selected_ack) begin
                        state_q          <= S_DONE;
                        acknowledge_q    <= 1'b1;
                    end
                end

                default: begin
                    if (!request_sync) begin
                        state_q       <= S_IDLE;
                        acknowledge_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The response loads only where the state machine raises acknowledge, and the core reset
    // leaves it as it is. An acknowledge that rose just before the reset can still be passing
    // the APB side's synchronizer, and the APB slave then loads the response it belongs to.
    wire response_load = !rst && ((state_q == S_DECODE && !tile_start)
                                  || (state_q == S_TILE && (!power_good || selected_ack)));
    wire response_clk;

    xb_clock_gate u_response_clock_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (state_q == S_DECODE) begin
            response_error_q <= !local_hit;
            response_rdata_q <= (local_hit && !command_write) ? local_rdata : 32'd0;
        end else if (!power_good) begin
            response_error_q <= 1'b1;
            response_rdata_q <= 32'd0;
        end else begin
            response_error_q <= 1'b0;
            response_rdata_q <= command_write ? 32'd0 : selected_rdata;
        end
    end

    assign acknowledge    = acknowledge_q;
    assign response_rdata = response_rdata_q;
    assign response_error = response_error_q;
    assign fabric_on      = fabric_on_q;
    assign age_tick       = age_tick_q;
    assign tile_cfg_req   = cfg_req_q;
    assign tile_cfg_write = command_write;
    assign tile_cfg_addr  = command_addr[7:2];
    assign tile_cfg_wdata = command_wdata;
    assign cfg_busy       = state_q == S_TILE;

endmodule
