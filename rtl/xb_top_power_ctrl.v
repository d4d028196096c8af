// Fabric power controller that sequences the tile rail, clamps, clocks and link reset.
module xb_top_power_ctrl (
    input  wire       clk,
    input  wire       rst,
    input  wire       xb_power_good,       // asynchronous
    input  wire       fabric_on,
    input  wire       request_quiet,
    input  wire       reply_quiet,
    input  wire       cfg_busy,

    output wire       power_good,          // synchronized
    output wire [3:0] state,
    output wire       ready,
    output wire       rsp_ready,
    output wire       off_ready,
    output wire       link_rst,
    output wire       tile_clock_on,
    output wire       tile_reset,
    output wire [7:0] clamps_open,         // one copy per tile
    output wire       power_lost           // one-cycle pulse
);

    // STATES
    localparam [3:0] S_RESET_WAIT     = 4'd0;
    localparam [3:0] S_UP_RESET       = 4'd1;
    localparam [3:0] S_UP_RELEASE     = 4'd2;
    localparam [3:0] S_UP_CLAMP       = 4'd3;
    localparam [3:0] S_UP_LINK        = 4'd4;
    localparam [3:0] S_RUN            = 4'd5;
    localparam [3:0] S_DRAIN_REQ_WAIT = 4'd6;
    localparam [3:0] S_DRAIN_REQ      = 4'd7;
    localparam [3:0] S_DRAIN_RSP_WAIT = 4'd8;
    localparam [3:0] S_DRAIN_RSP      = 4'd9;
    localparam [3:0] S_DRAIN_CFG      = 4'd10;
    localparam [3:0] S_STOP           = 4'd11;
    localparam [3:0] S_OFF            = 4'd12;
    localparam [3:0] S_OFF_DOWN       = 4'd13;

    // A state lasts one cycle more than its LAST count. The register at the tile delays
    // reset by a cycle, so the tile sees 16 reset edges at power-up and 4 before its clock stops.
    localparam [4:0] UP_RESET_LAST    = 5'd15;
    localparam [4:0] UP_RELEASE_LAST  = 5'd7;
    localparam [4:0] WAIT_LAST        = 5'd7;
    localparam [4:0] QUIET_LAST       = 5'd7;
    localparam [4:0] STOP_LAST        = 5'd4;

    // POWER GOOD SYNCHRONIZER
    wire power_good_sync;

    xb_sync #(
        .RESET_VALUE (1'b0)
    ) u_power_good_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (xb_power_good),
        .data_out (power_good_sync)
    );

    // QUIET FLAGS
    reg request_quiet_q;
    reg reply_quiet_q;

    always @(posedge clk) begin
        if (rst) begin
            request_quiet_q <= 1'b0;
            reply_quiet_q   <= 1'b0;
        end else begin
            request_quiet_q <= request_quiet;
            reply_quiet_q   <= reply_quiet;
        end
    end

    // NEXT STATE
    reg [3:0] state_q;
    reg [4:0] step_count;
    reg [3:0] state_next;
    reg       step_reset;

    wire rail_active = state_q != S_RESET_WAIT && state_q != S_OFF && state_q != S_OFF_DOWN;
    wire rail_lost   = rail_active && !power_good_sync;

    always @(*) begin
        state_next = state_q;
        step_reset = 1'b0;

        case (state_q)
            S_RESET_WAIT: begin
                if (power_good_sync && fabric_on)
                    state_next = S_UP_RESET;
            end

            S_UP_RESET: begin
                if (step_count == UP_RESET_LAST)
                    state_next = S_UP_RELEASE;
            end

            S_UP_RELEASE: begin
                if (step_count == UP_RELEASE_LAST)
                    state_next = S_UP_CLAMP;
            end

            S_UP_CLAMP: begin
                state_next = S_UP_LINK;
            end

            S_UP_LINK: begin
                state_next = S_RUN;
            end

            S_RUN: begin
                if (!fabric_on)
                    state_next = S_DRAIN_REQ_WAIT;
            end

            S_DRAIN_REQ_WAIT: begin
                if (step_count == WAIT_LAST)
                    state_next = S_DRAIN_REQ;
            end

            S_DRAIN_REQ: begin
                step_reset = !request_quiet_q;
                if (request_quiet_q && step_count == QUIET_LAST)
                    state_next = S_DRAIN_RSP_WAIT;
            end

            S_DRAIN_RSP_WAIT: begin
                if (step_count == WAIT_LAST)
                    state_next = S_DRAIN_RSP;
            end

            S_DRAIN_RSP: begin
                step_reset = !reply_quiet_q;
                if (reply_quiet_q && step_count == QUIET_LAST)
                    state_next = S_DRAIN_CFG;
            end

            S_DRAIN_CFG: begin
                if (!cfg_busy)
                    state_next = S_STOP;
            end

            S_STOP: begin
                if (step_count == STOP_LAST)
                    state_next = S_OFF;
            end

            S_OFF: begin
                if (!power_good_sync)
                    state_next = S_OFF_DOWN;
            end

            S_OFF_DOWN: begin
                if (power_good_sync && fabric_on)
                    state_next = S_UP_RESET;
            end

            default: begin
                state_next = S_RESET_WAIT;
            end
        endcase

        if (rail_lost)
            state_next = S_OFF_DOWN;
    end

    // STATE AND STEP COUNTER
    always @(posedge clk) begin
        if (rst)
            state_q <= S_RESET_WAIT;
        else
            state_q <= state_next;
    end

    always @(posedge clk) begin
        if (rst)
            step_count <= 5'd0;
        else if (state_next != state_q || step_reset)
            step_count <= 5'd0;
        else
            step_count <= step_count + 5'd1;
    end

    // OUTPUTS
    reg       ready_q;
    reg       rsp_ready_q;
    reg       off_ready_q;
    reg       link_rst_q;
    reg       tile_clock_on_q;
    reg       tile_reset_q;
    reg [7:0] clamps_open_q;
    reg       power_lost_q;

    wire next_running   = state_next == S_RUN;
    wire next_req_drain = state_next == S_DRAIN_REQ_WAIT || state_next == S_DRAIN_REQ;
    wire next_draining  = state_next >= S_DRAIN_REQ_WAIT && state_next <= S_DRAIN_CFG;
    wire next_powered   = state_next >= S_UP_CLAMP && state_next <= S_DRAIN_CFG;
    wire next_off       = state_next == S_OFF || state_next == S_OFF_DOWN;
    wire next_in_reset  = state_next == S_RESET_WAIT || state_next == S_UP_RESET || state_next == S_STOP || next_off;

    always @(posedge clk) begin
        if (rst) begin
            ready_q         <= 1'b0;
            rsp_ready_q     <= 1'b0;
            off_ready_q     <= 1'b0;
            link_rst_q      <= 1'b1;
            tile_clock_on_q <= 1'b1;
            tile_reset_q    <= 1'b1;
            clamps_open_q   <= 8'h00;
            power_lost_q    <= 1'b0;
        end else begin
            ready_q         <= next_running;
            rsp_ready_q     <= next_running || next_req_drain;
            off_ready_q     <= next_off;
            link_rst_q      <= !(next_running || next_draining || state_next == S_UP_LINK || state_next == S_STOP);
            tile_clock_on_q <= !next_off;
            tile_reset_q    <= next_in_reset;
            clamps_open_q   <= {8{next_powered}};
            power_lost_q    <= rail_lost;
        end
    end

    assign power_good    = power_good_sync;
    assign state         = state_q;
    assign ready         = ready_q;
    assign rsp_ready     = rsp_ready_q;
    assign off_ready     = off_ready_q;
    assign link_rst      = link_rst_q;
    assign tile_clock_on = tile_clock_on_q;
    assign tile_reset    = tile_reset_q;
    assign clamps_open   = clamps_open_q;
    assign power_lost    = power_lost_q;

endmodule
