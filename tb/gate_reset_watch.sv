// Clock gate enables of reset banks, held at 1 in every cycle of their reset.
module xb_gate_reset_watch #(
    parameter WIDTH = 1
) (
    input wire             clk,
    input wire             rst,
    input wire [WIDTH-1:0] enable
);

    int unsigned reset_cycles;
    int unsigned misses;

    // A cycle counts as a reset cycle only with rst at 1, so an unknown rst before the first
    // reset is left out, and an enable that is unknown in a reset cycle is a miss.
    always @(posedge clk) begin
        if (rst === 1'b1) begin
            reset_cycles <= reset_cycles + 1;
            if (enable !== {WIDTH{1'b1}}) begin
                misses <= misses + 1;
                $display("GATE RESET FAIL %m: enables %b in a reset cycle at %0t", enable, $time);
            end
        end
    end

    final begin
        $display("GATE RESET WATCH %m: %0d gates, %0d reset cycles, %0d misses", WIDTH, reset_cycles, misses);
    end

endmodule

// TILE
bind xb_tile_regs xb_gate_reset_watch #(
    .WIDTH (17)
) u_gate_reset_watch (
    .clk    (clk),
    .rst    (rst),
    .enable ({u_rdata_gate.enable,
              g_count[0].u_sent_gate.enable, g_count[1].u_sent_gate.enable,
              g_count[2].u_sent_gate.enable, g_count[3].u_sent_gate.enable,
              g_count[4].u_sent_gate.enable, g_count[5].u_sent_gate.enable,
              g_count[6].u_sent_gate.enable, g_count[7].u_sent_gate.enable,
              g_count[0].u_blocked_gate.enable, g_count[1].u_blocked_gate.enable,
              g_count[2].u_blocked_gate.enable, g_count[3].u_blocked_gate.enable,
              g_count[4].u_blocked_gate.enable, g_count[5].u_blocked_gate.enable,
              g_count[6].u_blocked_gate.enable, g_count[7].u_blocked_gate.enable})
);

bind xb_tile xb_gate_reset_watch #(
    .WIDTH (1)
) u_gate_reset_watch (
    .clk    (clk),
    .rst    (rst),
    .enable (u_read_gate.enable)
);

bind xb_tile_output_port xb_gate_reset_watch #(
    .WIDTH (1)
) u_gate_reset_watch (
    .clk    (clk),
    .rst    (rst),
    .enable (u_select_gate.enable)
);

// TOP
bind xb_top_cfg_bridge xb_gate_reset_watch #(
    .WIDTH (1)
) u_gate_reset_watch (
    .clk    (clk),
    .rst    (rst),
    .enable (u_command_clock_gate.enable)
);

bind xb_top_apb_slave xb_gate_reset_watch #(
    .WIDTH (2)
) u_gate_reset_watch (
    .clk    (clk),
    .rst    (rst),
    .enable ({u_request_clock_gate.enable, u_response_clock_gate.enable})
);
