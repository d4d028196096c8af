// Tile bench of a header that waits between two packet streams, at every accepted depth.
module starve_tile_case #(
    parameter DEPTH = 8
) (
    input  wire clk,
    input  wire rst,
    input  wire go,
    output bit  done,
    output int  errors
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int STREAM_PACKETS = 400;
    localparam int HOLD_GAP = 31;                   // idle cycles inside input 4's first packet
    localparam int BOUND = 512 + 2 * 1 + 16 + HOLD_GAP;    // credits every cycle, and the hold's gap

    localparam int FAST = 0;                        // input with h and the packets to output 1
    localparam int SLOW = 4;                        // input with the packets to output 4
    localparam int TARGET = 4;
    localparam int OTHER = 1;

    typedef struct {
        int due;
        logic [71:0] flit;
    } planned_t;

    // TILE
    logic [7:0] in_valid = '0;
    logic [575:0] in_flit = '0;
    wire [7:0] in_credit;
    wire [7:0] out_valid;
    wire [575:0] out_flit;
    logic [9:0] age_now = '0;

    xb_tile #(
        .DEPTH (DEPTH)
    ) u_tile (
        .clk         (clk),
        .rst         (rst),
        .route_stage (1'b0),
        .age_now     (age_now),
        .in_valid    (in_valid),
        .in_flit     (in_flit),
        .in_credit   (in_credit),
        .out_valid   (out_valid),
        .out_flit    (out_flit),
        .out_credit  (out_valid),
        .cfg_req     (1'b0),
        .cfg_write   (1'b0),
        .cfg_addr    (6'd0),
        .cfg_wdata   (32'd0),
        .cfg_rdata   (),
        .cfg_ack     (),
        .idle        (),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    ()
    );

    // STATE
    int unsigned cycle = 0;
    planned_t plan [8][$];
    int credits [8];
    int first_late [8];             // cycle of the first flit sent after its plan
    int outstanding = 0;
    int arrived [8][int];           // header cycles at the tile input
    int left_tile [8][int];         // header cycles on the output
    bit open_packet [8];
    int open_source [8];
    int left [8];
    bit started = 1'b0;
    bit judged = 1'b0;

    function automatic void fail(string message);
        errors += 1;
        $display("BENCH FAIL DEPTH %0d cycle %0d: %s", DEPTH, cycle, message);
    endfunction

    function automatic logic [71:0] make_flit(int len, int dest, int source, int number, int index);
        logic [71:0] flit;
        flit = '0;
        flit[69:68] = index == 0 ? 2'(len) : 2'd0;
        flit[67:64] = 4'(dest);
        flit[53:50] = 4'(source);
        flit[49:34] = 16'(number);
        flit[33:32] = 2'(index);
        return flit;
    endfunction

    function automatic void plan_packet(int source, int due, int len, int dest, int number, int gap);
        plan[source].push_back('{due, make_flit(len, dest, source, number, 0)});
        for (int k = 1; k < len; k++)
            plan[source].push_back('{due + gap + k, make_flit(len, dest, source, number, k)});
    endfunction

    // OUTPUTS
    // Every credit goes back in the cycle in which its flit leaves the tile.
    function automatic void output_step(int port);
        logic [71:0] flit;
        int source;
        if (!out_valid[port])
            return;
        flit = out_flit[72 * port +: 72];
        source = int'(flit[53:50]);
        outstanding -= 1;
        if (int'(flit[66:64]) != port)
            fail($sformatf("output %0d sent a flit for %0d", port, flit[66:64]));
        if (flit[69:68] != 2'd0) begin
            if (open_packet[port])
                fail($sformatf("output %0d: header inside an open packet", port));
            left_tile[source][int'(flit[49:34])] = int'(cycle) - 1;
            open_packet[port] = flit[69:68] > 2'd1;
            open_source[port] = source;
            left[port] = int'(flit[69:68]) - 1;
        end else begin
            if (!open_packet[port] || open_source[port] != source)
                fail($sformatf("output %0d: data flit from input %0d outside its packet", port, source));
            left[port] -= 1;
            open_packet[port] = left[port] > 0;
        end
    endfunction

    // INPUTS
    // Headers carry the age counter of their send cycle, as the block's ingress stamps them.
    task automatic input_step(int port, output logic valid, output logic [71:0] flit);
        int len;
        valid = 1'b0;
        flit = '0;
        credits[port] += int'(in_credit[port]);
        if (credits[port] > DEPTH)
            fail($sformatf("input %0d holds %0d credits", port, credits[port]));
        if (plan[port].size() == 0 || plan[port][0].due > int'(cycle))
            return;
        len = int'(plan[port][0].flit[69:68]);
        if (credits[port] < (len == 0 ? 1 : len))
            return;
        if (plan[port][0].due < int'(cycle) && first_late[port] < 0)
            first_late[port] = int'(cycle);
        flit = plan[port][0].flit;
        void'(plan[port].pop_front());
        if (len != 0) begin
            flit[63:54] = 10'(cycle);
            arrived[port][int'(flit[49:34])] = int'(cycle);
        end
        valid = 1'b1;
        credits[port] -= 1;
        outstanding += 1;
    endtask

    always @(posedge clk) begin : ports
        logic [7:0] valid;
        logic [575:0] flits;
        logic one_valid;
        logic [71:0] one_flit;
        cycle = cycle + 1;
        valid = '0;
        flits = '0;
        if (started) begin
            for (int p = 0; p < 8; p++)
                output_step(p);
            for (int p = 0; p < 8; p++) begin
                input_step(p, one_valid, one_flit);
                valid[p] = one_valid;
                flits[72 * p +: 72] = one_flit;
            end
        end
        in_valid <= valid;
        in_flit <= flits;
        age_now <= 10'(cycle);
    end

    // CHECKS
    function automatic void judge();
        int streams [2] = '{FAST, SLOW};
        int waited;
        int passed;
        int seen;

        if (!left_tile[FAST].exists(0)) begin
            fail("header starved: h at input 0 never left on output 4");
            return;
        end
        waited = left_tile[FAST][0] - arrived[FAST][0];
        $display("starve tile: DEPTH %0d, h at input 0 left on output 4 after %0d cycles, bound %0d", DEPTH, waited, BOUND);
        if (waited > BOUND)
            fail($sformatf("header starved: h at input 0 waited %0d cycles for output 4, bound %0d", waited, BOUND));

        // Oldest first. A claim binds from the cycle after it is set, so one younger packet may
        // still start in the cycle in which h claims the output.
        passed = 0;
        seen = 0;
        foreach (left_tile[SLOW][n]) begin
            seen += 1;
            if (arrived[SLOW][n] > arrived[FAST][0] && left_tile[SLOW][n] < left_tile[FAST][0])
                passed += 1;
        end
        if (left_tile[SLOW][0] > left_tile[FAST][0])
            fail("h left before the older packet of input 4");
        $display("starve tile: DEPTH %0d, %0d packets of input 4 that arrived after h left on output 4 before it", DEPTH, passed);
        if (passed > 1)
            fail($sformatf("not oldest first: %0d packets of input 4 that arrived after h left on output 4 before it, at most 1",
                           passed));
        if (seen != STREAM_PACKETS + 1)
            fail($sformatf("%0d of %0d packets of input 4 left on output 4", seen, STREAM_PACKETS + 1));

        // The streams keep to their plan at least until h leaves
        foreach (streams[k]) begin
            if (first_late[streams[k]] >= 0 && first_late[streams[k]] < left_tile[FAST][0])
                fail($sformatf("input %0d fell behind its plan in cycle %0d, before h left", streams[k],
                               first_late[streams[k]]));
        end
    endfunction

    // SEQUENCE
    // Input 4's first packet holds output 4 through a gap, and h arrives at input 0 a cycle
    // later. Then input 0 starts a packet to output 1 whenever output 4 is free, and input 4
    // one to output 4 whenever input 0 is between packets.
    initial begin
        int start;
        errors = 0;
        done = 1'b0;
        for (int p = 0; p < 8; p++) begin
            credits[p] = DEPTH;
            first_late[p] = -1;
            open_packet[p] = 1'b0;
        end
        wait (go);
        @(negedge clk);
        start = int'(cycle) + 2;
        plan_packet(SLOW, start, 2, TARGET, 0, HOLD_GAP);
        plan_packet(FAST, start + 1, 1, TARGET, 0, 0);
        for (int k = 1; k <= STREAM_PACKETS; k++) begin
            plan_packet(FAST, start + 2 * k, 2, OTHER, k, 0);
            plan_packet(SLOW, start + HOLD_GAP + 2 * k, 2, TARGET, k, 0);
        end
        started = 1'b1;
        while (outstanding != 0 || plan[FAST].size() != 0 || plan[SLOW].size() != 0)
            @(negedge clk);
        repeat (4) @(negedge clk);
        for (int p = 0; p < 8; p++) begin
            if (credits[p] != DEPTH)
                fail($sformatf("input %0d holds %0d credits after the run", p, credits[p]));
        end
        judge();
        done = 1'b1;
    end

endmodule

module starve_tile_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int FIRST = 3;
    localparam int LAST = 10;
    localparam int WATCHDOG = 4000;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic go = 1'b0;
    bit done [FIRST:LAST];
    int errors [FIRST:LAST];
    int unsigned cycle = 0;

    always #(0.8333 / 2.0) clk = ~clk;

    // The simulator's main returns 0 after $finish, so a failed run leaves through exit
    task automatic finish_run(bit passed);
        $fflush;
        if (!passed)
            $c("std::exit(1);");
        $finish;
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > WATCHDOG) begin
            $display("BENCH FAIL watchdog at cycle %0d", cycle);
            finish_run(1'b0);
        end
    end

    genvar d;

    generate
        for (d = FIRST; d <= LAST; d = d + 1) begin : g_depth
            starve_tile_case #(
                .DEPTH (d)
            ) u_case (
                .clk    (clk),
                .rst    (rst),
                .go     (go),
                .done   (done[d]),
                .errors (errors[d])
            );
        end
    endgenerate

    initial begin
        int total;
        int failed;
        repeat (10) @(negedge clk);
        rst = 1'b0;
        repeat (10) @(negedge clk);
        go = 1'b1;
        for (int k = FIRST; k <= LAST; k++)
            wait (done[k]);
        total = 0;
        failed = 0;
        for (int k = FIRST; k <= LAST; k++) begin
            total += errors[k];
            failed += int'(errors[k] != 0);
        end
        $display("starve tile: %0d of %0d depths pass", LAST - FIRST + 1 - failed, LAST - FIRST + 1);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", total);
        finish_run(total == 0);
    end

endmodule
