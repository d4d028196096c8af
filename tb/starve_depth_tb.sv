// Block bench of a header that waits between two packet streams at one first-stage tile.
module starve_depth_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int PORTS = 16;
    localparam int STREAM_PACKETS = 1200;
    localparam int HOLD_GAP = 30;                   // idle cycles inside cluster 8's first packet
    localparam int BOUND = 512 + 2 * 1 + 16 + HOLD_GAP;    // credits every cycle, and the hold's gap
    localparam int WATCHDOG = 8000;

    localparam int FAST = 0;                        // cluster 0, input 0 of u_req_s1_0
    localparam int SLOW = 8;                        // cluster 8, input 4 of u_req_s1_0
    localparam int TARGET = 4;                      // slice 4, output 4 of u_req_s1_0
    localparam int OTHER = 1;                       // slice 1, output 1 of u_req_s1_0

    typedef struct {
        int due;
        logic [71:0] flit;
    } planned_t;

    // DUT PORTS
    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic apb_clk = 1'b0;
    logic apb_rst_n = 1'b0;
    logic [15:0] cl_req_valid = '0;
    logic [1151:0] cl_req_flit = '0;
    wire [15:0] cl_req_credit;
    wire [15:0] cl_rsp_valid;
    wire [1151:0] cl_rsp_flit;
    logic [15:0] cl_rsp_credit = '0;
    wire [15:0] sl_req_valid;
    wire [1151:0] sl_req_flit;
    logic [15:0] sl_req_credit = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire xb_ready;
    wire xb_rsp_ready;
    wire xb_link_rst;
    wire xb_off_ready;
    wire [79:0] scan_out;

    pathein_xbar dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_rst_n),
        .cl_req_valid  (cl_req_valid),
        .cl_req_flit   (cl_req_flit),
        .cl_req_credit (cl_req_credit),
        .cl_rsp_valid  (cl_rsp_valid),
        .cl_rsp_flit   (cl_rsp_flit),
        .cl_rsp_credit (cl_rsp_credit),
        .sl_req_valid  (sl_req_valid),
        .sl_req_flit   (sl_req_flit),
        .sl_req_credit (sl_req_credit),
        .sl_rsp_valid  (16'd0),
        .sl_rsp_flit   (1152'd0),
        .sl_rsp_credit (),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .xb_power_good (1'b1),
        .xb_ready      (xb_ready),
        .xb_rsp_ready  (xb_rsp_ready),
        .xb_link_rst   (xb_link_rst),
        .xb_off_ready  (xb_off_ready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (80'd0),
        .scan_out      (scan_out)
    );

    // STATE
    int unsigned cycle = 0;
    int error_count = 0;
    int depth = 0;
    bit running = 1'b0;

    planned_t plan [PORTS][$];
    int credits [PORTS];
    int late [PORTS];
    int outstanding = 0;

    // Per packet, by source and number: cycles at the cluster port, the tile and the slice port
    int sent [PORTS][int];
    int at_tile [PORTS][int];
    int at_slice [PORTS][int];
    bit open_packet [PORTS];
    int open_source [PORTS];
    int left [PORTS];

    int probe_number;

    // FAILURES AND FLITS
    function automatic void fail(string message);
        error_count += 1;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    // The simulator's main returns 0 after $finish, so a failed run leaves through exit
    task automatic finish_run(bit passed);
        $fflush;
        if (!passed)
            $c("std::exit(1);");
        $finish;
    endtask

    // Source and packet number ride in the payload
    function automatic logic [71:0] make_flit(int len, int dest, int source, int number, int index);
        logic [71:0] flit;
        flit = '0;
        flit[71:70] = len == 1 ? 2'd0 : 2'd1;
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

    // CLUSTERS
    // A header leaves only with the credits for its whole packet, so data flits never wait.
    task automatic send_step(int port, output logic valid, output logic [71:0] flit);
        int len;
        valid = 1'b0;
        flit = '0;
        credits[port] += int'(cl_req_credit[port]);
        if (credits[port] > depth)
            fail($sformatf("cluster %0d holds %0d credits, above DEPTH %0d", port, credits[port], depth));
        if (plan[port].size() == 0 || plan[port][0].due > int'(cycle))
            return;
        len = int'(plan[port][0].flit[69:68]);
        if (credits[port] < (len == 0 ? 1 : len))
            return;
        if (plan[port][0].due < int'(cycle))
            late[port] += 1;
        flit = plan[port][0].flit;
        void'(plan[port].pop_front());
        valid = 1'b1;
        credits[port] -= 1;
        outstanding += 1;
        if (len != 0)
            sent[port][int'(flit[49:34])] = int'(cycle);
    endtask

    // SLICES
    // Each credit goes back in the cycle after its flit.
    function automatic void receive_step(int port);
        logic [71:0] flit;
        int source;
        int number;
        if (!sl_req_valid[port])
            return;
        flit = sl_req_flit[72 * port +: 72];
        source = int'(flit[53:50]);
        number = int'(flit[49:34]);
        outstanding -= 1;
        if (int'(flit[67:64]) != port)
            fail($sformatf("slice %0d received a flit for %0d", port, flit[67:64]));
        if (flit[69:68] != 2'd0) begin
            if (open_packet[port])
                fail($sformatf("slice %0d: header inside an open packet", port));
            // The flit was on the port in the cycle before this edge
            at_slice[source][number] = int'(cycle) - 1;
            open_packet[port] = flit[69:68] > 2'd1;
            open_source[port] = source;
            left[port] = int'(flit[69:68]) - 1;
        end else begin
            if (!open_packet[port] || open_source[port] != source)
                fail($sformatf("slice %0d: data flit from cluster %0d outside its packet", port, source));
            left[port] -= 1;
            open_packet[port] = left[port] > 0;
        end
    endfunction

    // Headers entering u_req_s1_0, one input per cluster
    function automatic void tile_step();
        logic [71:0] flit;
        for (int k = 0; k < 8; k++) begin
            if (dut.u_req_s1_0.in_valid[k]) begin
                flit = dut.u_req_s1_0.in_flit[72 * k +: 72];
                if (flit[69:68] != 2'd0)
                    at_tile[int'(flit[53:50])][int'(flit[49:34])] = int'(cycle) - 1;
            end
        end
    endfunction

    // CLOCKS
    always #(0.8333 / 2.0) core_clk = ~core_clk;
    always #2.5 apb_clk = ~apb_clk;

    always @(posedge core_clk) begin : endpoints
        logic [15:0] valid;
        logic [1151:0] flits;
        logic one_valid;
        logic [71:0] one_flit;
        cycle = cycle + 1;
        valid = '0;
        flits = '0;
        if (running) begin
            if (int'(cycle) > WATCHDOG) begin
                $display("BENCH FAIL watchdog at cycle %0d with %0d flits undelivered", cycle, outstanding);
                finish_run(1'b0);
            end
            tile_step();
            for (int p = 0; p < PORTS; p++)
                receive_step(p);
            for (int p = 0; p < PORTS; p++) begin
                send_step(p, one_valid, one_flit);
                valid[p] = one_valid;
                flits[72 * p +: 72] = one_flit;
            end
        end
        cl_req_valid <= valid;
        cl_req_flit <= flits;
        sl_req_credit <= running ? sl_req_valid : '0;
        cl_rsp_credit <= cl_rsp_valid;
    end

    // CHECKS
    task automatic judge();
        int waited;
        int passed;
        int seen;
        int number;
        int fast_span;
        int slow_span;

        // Arrangement at the tile
        if (!at_tile[SLOW].exists(0) || !at_tile[FAST].exists(probe_number)) begin
            fail("the first headers never reached u_req_s1_0");
            return;
        end
        if (at_tile[FAST][probe_number] != at_tile[SLOW][0] + 1)
            fail($sformatf("h reached u_req_s1_0 %0d cycles after cluster 8's 3-flit header, not 1",
                           at_tile[FAST][probe_number] - at_tile[SLOW][0]));

        // Bound
        if (!at_slice[FAST].exists(probe_number)) begin
            fail("header starved: h from cluster 0 never reached slice 4");
            return;
        end
        waited = at_slice[FAST][probe_number] - sent[FAST][probe_number];
        $display("starve depth: DEPTH %0d, h from cluster 0 reached slice 4 after %0d cycles, bound %0d",
                 depth, waited, BOUND);
        if (waited > BOUND)
            fail($sformatf("header starved: h from cluster 0 (u_req_s1_0 input 0) waited %0d cycles for slice 4 (output 4), bound %0d",
                           waited, BOUND));

        // Oldest first. A claim binds from the cycle after it is set, so one younger packet may
        // still start on output 4 in the cycle in which h claims it.
        passed = 0;
        seen = 0;
        foreach (at_slice[SLOW][n]) begin
            seen += 1;
            if (at_tile[SLOW][n] > at_tile[FAST][probe_number] && at_slice[SLOW][n] < at_slice[FAST][probe_number])
                passed += 1;
        end
        if (at_slice[SLOW][0] > at_slice[FAST][probe_number])
            fail("h reached slice 4 before cluster 8's older 3-flit packet");
        $display("starve depth: %0d packets from cluster 8 that reached u_req_s1_0 after h reached slice 4 before it", passed);
        if (passed > 1)
            fail($sformatf("not oldest first: %0d packets from cluster 8 that reached u_req_s1_0 after h reached slice 4 before it, at most 1",
                           passed));
        if (seen != STREAM_PACKETS + 1)
            fail($sformatf("%0d of %0d packets from cluster 8 reached slice 4", seen, STREAM_PACKETS + 1));

        // Both streams at one flit a cycle. Below DEPTH 8 the clusters' credits do not last.
        number = STREAM_PACKETS;
        fast_span = at_slice[FAST][number] - at_slice[FAST][1];
        slow_span = at_slice[SLOW][number] - at_slice[SLOW][1];
        $display("starve depth: %0d packets each, cluster 0's over %0d cycles, cluster 8's over %0d cycles; flits sent after their plan: cluster 0 %0d, cluster 8 %0d",
                 STREAM_PACKETS, fast_span, slow_span, late[FAST], late[SLOW]);
        if (depth >= 8 && late[FAST] + late[SLOW] != 0)
            fail($sformatf("the streams fell behind their plan: %0d flits late", late[FAST] + late[SLOW]));
    endtask

    // SEQUENCE
    initial begin
        int start;
        int waited;

        depth = dut.u_req_s1_0.DEPTH;
        $display("DEPTH %0d", depth);
        for (int p = 0; p < PORTS; p++) begin
            credits[p] = depth;
            late[p] = 0;
            open_packet[p] = 1'b0;
        end

        // Power-up to RUN
        repeat (30) @(negedge core_clk);
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        waited = 0;
        while (!(xb_ready && xb_rsp_ready) && waited < 300) begin
            @(negedge core_clk);
            waited += 1;
        end
        if (!(xb_ready && xb_rsp_ready)) begin
            $display("BENCH FAIL the block is not ready after %0d cycles", waited);
            finish_run(1'b0);
        end
        repeat (20) @(negedge core_clk);

        // Cluster 8's 3-flit packet holds output 4, h follows a cycle later, then the two streams
        start = int'(cycle) + 4;
        probe_number = 0;
        plan_packet(SLOW, start, 3, TARGET, 0, HOLD_GAP);
        plan_packet(FAST, start + 1, 1, TARGET, probe_number, 0);
        for (int k = 1; k <= STREAM_PACKETS; k++) begin
            plan_packet(FAST, start + 2 * k, 2, OTHER, k, 0);
            plan_packet(SLOW, start + HOLD_GAP + 1 + 2 * k, 2, TARGET, k, 0);
        end
        running = 1'b1;

        // Every flit delivered and every credit back
        while (outstanding != 0 || plan[FAST].size() != 0 || plan[SLOW].size() != 0)
            @(negedge core_clk);
        repeat (20) @(negedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
            if (credits[p] != depth)
                fail($sformatf("cluster %0d holds %0d credits after the run, not %0d", p, credits[p], depth));
        end
        judge();

        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", error_count);
        finish_run(error_count == 0);
    end

endmodule
