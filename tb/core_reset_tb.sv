module core_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // CONSTANTS
    localparam int NET_REQ = 0;
    localparam int NET_RSP = 1;
    localparam int PORTS = 16;
    localparam int APB_BOUND = 16;
    localparam int RESET_CYCLES = 32;
    localparam int SWEEP_LAST = 41;
    localparam int MAX_ERRORS = 60;

    localparam logic [11:0] ADDR_AGE_TICK = 12'h008;
    localparam logic [11:0] ADDR_UNMAPPED = 12'h010;
    localparam logic [11:0] ADDR_PARAM = 12'h800 + 12'h48;     // tile 0, register 0x12
    localparam logic [31:0] AGE_TICK_HELD = 32'h33;

    localparam int STREAM_SOURCE = 1;
    localparam int STREAM_TARGET = 11;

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
    logic [15:0] sl_rsp_valid = '0;
    logic [1151:0] sl_rsp_flit = '0;
    wire [15:0] sl_rsp_credit;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    logic xb_power_good = 1'b1;
    wire xb_ready;
    wire xb_rsp_ready;
    wire xb_link_rst;
    wire xb_off_ready;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [79:0] scan_in = '0;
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
        .sl_rsp_valid  (sl_rsp_valid),
        .sl_rsp_flit   (sl_rsp_flit),
        .sl_rsp_credit (sl_rsp_credit),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .xb_power_good (xb_power_good),
        .xb_ready      (xb_ready),
        .xb_rsp_ready  (xb_rsp_ready),
        .xb_link_rst   (xb_link_rst),
        .xb_off_ready  (xb_off_ready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Request network from clusters to slices, reply network back
    wire [15:0] egress_valid [2];
    wire [1151:0] egress_flit [2];
    wire [15:0] ingress_credit [2];

    assign egress_valid[NET_REQ] = sl_req_valid;
    assign egress_valid[NET_RSP] = cl_rsp_valid;
    assign egress_flit[NET_REQ] = sl_req_flit;
    assign egress_flit[NET_RSP] = cl_rsp_flit;
    assign ingress_credit[NET_REQ] = cl_req_credit;
    assign ingress_credit[NET_RSP] = sl_rsp_credit;

    // Probes: the core side's view of the handshake, the written divider and the tile clamps
    wire core_in_reset = dut.core_rst;
    wire core_acknowledge = dut.handshake_acknowledge;
    wire [7:0] core_age_tick = dut.age_tick;
    wire [7:0] tile_clamped = dut.tile_clamped;
    wire target_tile_valid [2];

    assign target_tile_valid[NET_REQ] = dut.g_edge[STREAM_TARGET].u_sl_req.tile_valid;
    assign target_tile_valid[NET_RSP] = dut.g_edge[STREAM_TARGET].u_cl_rsp.tile_valid;

    // RUN SETTINGS
    real core_period_ns = 0.8333;
    real apb_period_ns = 5.0;
    real apb_offset_ns = 2.1;
    string test_name = "apb_reset";
    int watchdog_cycles = 1000;
    int depth = 3;

    int unsigned cycle = 0;
    int error_count = 0;
    bit bench_active = 1'b0;
    bit apb_judged = 1'b0;
    bit [31:0] rng_state = 32'h1234_5678;

    // STREAM ENDPOINTS
    bit stream_on = 1'b0;
    int tx_credits [2];
    int sent [2];
    int received [2];
    logic [71:0] expect_queue [2][$];

    // Endpoint outputs for the next edge
    logic next_valid [2];
    logic [71:0] next_flit [2];
    logic next_credit [2];

    // EGRESS HOLD WATCH
    bit hold_on = 1'b0;
    logic [71:0] held_flit [2][PORTS];
    bit clamped_before [2][PORTS];
    bit link_before;
    int zeroed [2];
    int in_flight [2];

    // APB WATCH
    event setup_started;
    bit access_open = 1'b0;
    bit acknowledged;
    bit reset_reached;
    bit written;
    logic [7:0] written_value;

    // HELPERS
    function automatic bit [31:0] rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic void fail(string message);
        error_count = error_count + 1;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (error_count >= MAX_ERRORS) begin
            $display("BENCH FAIL after %0d errors", error_count);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("cycle %0d: %s", cycle, message);
    endfunction

    function automatic logic [71:0] masked(logic [71:0] flit);
        logic [71:0] result;
        result = flit;
        if (flit[69:68] != 2'd0)
            result[63:54] = '0;
        return result;
    endfunction

    function automatic string net_name(int net);
        if (net == NET_REQ)
            return "request";
        return "reply";
    endfunction

    function automatic string access_name(bit write);
        if (write)
            return "write";
        return "read";
    endfunction

    // Second-stage tile behind each egress port
    function automatic int source_tile(int net, int port);
        return (net == NET_REQ ? 2 : 6) + port % 2;
    endfunction

    // EGRESS HOLD STEP
    // The flit output holds the last flit sent while valid is low, and reads 0 from the cycle
    // after the clamps of its source tile close.
    function automatic void hold_step(int net, int port);
        logic [71:0] flit;
        flit = egress_flit[net][72 * port +: 72];
        if (egress_valid[net][port]) begin
            held_flit[net][port] = flit;
        end else if (clamped_before[net][port]) begin
            if (flit !== '0)
                fail($sformatf("%s port %0d: flit output reads %018h, not 0, after its tile's clamps closed",
                               net_name(net), port, flit));
            else if (held_flit[net][port] !== '0)
                zeroed[net] += 1;
            held_flit[net][port] = '0;
        end else if (flit !== held_flit[net][port]) begin
            fail($sformatf("%s port %0d: flit output changed to %018h with valid low, last flit sent %018h",
                           net_name(net), port, flit, held_flit[net][port]));
            held_flit[net][port] = flit;
        end
        clamped_before[net][port] = tile_clamped[source_tile(net, port)];
    endfunction

    // STREAM STEPS
    function automatic void receive_step(int net);
        logic [71:0] flit;
        flit = egress_flit[net][72 * STREAM_TARGET +: 72];
        if (xb_link_rst) begin
            expect_queue[net].delete();
            return;
        end
        if (!egress_valid[net][STREAM_TARGET])
            return;
        next_credit[net] = 1'b1;
        received[net] += 1;
        if (expect_queue[net].size() == 0)
            fail($sformatf("%s port %0d: flit %018h arrived unsent", net_name(net), STREAM_TARGET, flit));
        else if (masked(expect_queue[net][0]) !== masked(flit))
            fail($sformatf("%s port %0d: flit %018h arrived, expected %018h", net_name(net), STREAM_TARGET, flit,
                           expect_queue[net][0]));
        else
            void'(expect_queue[net].pop_front());
    endfunction

    function automatic void send_step(int net);
        bit ready;
        tx_credits[net] += int'(ingress_credit[net][STREAM_SOURCE]);
        if (xb_link_rst) begin
            tx_credits[net] = depth;
            return;
        end
        ready = net == NET_REQ ? xb_ready : xb_rsp_ready;
        if (!stream_on || !ready || tx_credits[net] < 1)
            return;
        next_flit[net] = {2'b00, 2'd1, 4'(STREAM_TARGET), rand32(), rand32()};
        next_valid[net] = 1'b1;
        tx_credits[net] -= 1;
        sent[net] += 1;
        expect_queue[net].push_back(next_flit[net]);
    endfunction

    // CORE CLOCK EDGE
    always @(posedge core_clk) begin : endpoints
        cycle = cycle + 1;
        for (int n = 0; n < 2; n++) begin
            next_valid[n] = 1'b0;
            next_flit[n] = '0;
            next_credit[n] = 1'b0;
        end
        if (bench_active) begin
            if (int'(cycle) > watchdog_cycles) begin
                $display("BENCH FAIL watchdog at cycle %0d", cycle);
                $finish;
            end
            if (xb_link_rst && !link_before) begin
                for (int n = 0; n < 2; n++)
                    in_flight[n] += int'(target_tile_valid[n]);
            end
            link_before = xb_link_rst;
            for (int n = 0; n < 2; n++) begin
                if (hold_on) begin
                    for (int p = 0; p < PORTS; p++)
                        hold_step(n, p);
                end
                receive_step(n);
                send_step(n);
            end
        end
        cl_req_valid[STREAM_SOURCE] <= next_valid[NET_REQ];
        cl_req_flit[72 * STREAM_SOURCE +: 72] <= next_flit[NET_REQ];
        sl_rsp_valid[STREAM_SOURCE] <= next_valid[NET_RSP];
        sl_rsp_flit[72 * STREAM_SOURCE +: 72] <= next_flit[NET_RSP];
        sl_req_credit[STREAM_TARGET] <= next_credit[NET_REQ];
        cl_rsp_credit[STREAM_TARGET] <= next_credit[NET_RSP];
    end

    // Core side of the access under test, seen between core edges
    always @(negedge core_clk) begin : handshake_watch
        if (access_open && core_in_reset) begin
            reset_reached = 1'b1;
        end else if (access_open && !reset_reached) begin
            if (core_acknowledge)
                acknowledged = 1'b1;
            if (core_age_tick == written_value)
                written = 1'b1;
        end
    end

    // APB CLOCK EDGE
    // A two-state simulator starts every register at 0 or 1, so this check bites only in four states
    always @(posedge apb_clk) begin : apb_monitor
        if (apb_judged) begin
            if ($isunknown({apb_pready, apb_pslverr}))
                fail("unknown pready or pslverr");
            else if (apb_pready && $isunknown(apb_prdata))
                fail("unknown read data with pready");
        end
    end

    // CLOCKS AND WAITS
    task automatic run_core_clock();
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    endtask

    task automatic run_apb_clock(real offset_ns);
        #(offset_ns);
        forever begin
            #(apb_period_ns / 2.0);
            apb_clk = ~apb_clk;
        end
    endtask

    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_ready(int limit, string where);
        int waited;
        waited = 0;
        while (!(xb_ready && xb_rsp_ready) && waited < limit) begin
            @(negedge core_clk);
            waited += 1;
        end
        if (!(xb_ready && xb_rsp_ready))
            fail($sformatf("%s: fabric not ready after %0d cycles", where, limit));
    endtask

    task automatic core_reset(int length);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (length) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    // APB MASTER
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
        int waited;
        rdata = '0;
        error = 1'b0;
        done = 1'b0;
        @(posedge apb_clk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= wdata;
        -> setup_started;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        waited = 0;
        forever begin
            @(posedge apb_clk);
            waited += 1;
            if (apb_pready) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                done = 1'b1;
                break;
            end
            if (waited >= APB_BOUND) begin
                fail($sformatf("access to %03h: no pready within %0d cycles", address, APB_BOUND));
                break;
            end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic expect_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] expected);
        logic [31:0] rdata;
        bit error;
        bit done;
        apb_access(write, address, wdata, rdata, error, done);
        if (done && error)
            fail($sformatf("%s of %03h: unexpected pslverr", access_name(write), address));
        else if (done && !write && rdata !== expected)
            fail($sformatf("read of %03h: %08h, expected %08h", address, rdata, expected));
    endtask

    task automatic learn_depth();
        logic [31:0] rdata;
        bit error;
        bit done;
        apb_access(1'b0, ADDR_PARAM, '0, rdata, error, done);
        if (!done || error || rdata < 3 || rdata > 10) begin
            fail($sformatf("PARAM of tile 0 reads %08h (pslverr %0d)", rdata, error));
            return;
        end
        depth = int'(rdata);
        for (int n = 0; n < 2; n++)
            tx_credits[n] = depth;
        $display("DEPTH %0d", depth);
    endtask

    // APB ACCESS ACROSS A CORE RESET
    // One access per step, with core_rst_n falling `step` core cycles after its setup phase
    // begins. The core side's acknowledge and divider are watched, so a normal response is
    // judged against what the core side did before the reset reached it.
    task automatic apb_sweep(string name, bit write, logic [11:0] address, logic [31:0] expected);
        logic [31:0] rdata;
        logic [31:0] wdata;
        bit error;
        bit done;
        int refused;
        int served;
        string what;

        note($sformatf("%s across a core reset", name));
        refused = 0;
        served = 0;
        for (int step = 0; step <= SWEEP_LAST; step++) begin
            wait_ready(300, name);
            expect_access(1'b1, ADDR_AGE_TICK, AGE_TICK_HELD, '0);
            wdata = write ? 32'h40 + 32'(step) : 32'h0;
            what = $sformatf("%s of %03h with core_rst_n low %0d core cycles after setup", access_name(write), address,
                             step);
            acknowledged = 1'b0;
            reset_reached = 1'b0;
            written = 1'b0;
            written_value = write && address == ADDR_AGE_TICK ? wdata[7:0] : AGE_TICK_HELD[7:0];
            fork
                begin
                    access_open = 1'b1;
                    apb_access(write, address, wdata, rdata, error, done);
                    access_open = 1'b0;
                end
                begin
                    @(setup_started);
                    repeat (step) @(negedge core_clk);
                    core_rst_n = 1'b0;
                    repeat (RESET_CYCLES) @(negedge core_clk);
                    core_rst_n = 1'b1;
                end
            join

            // Judge
            if (done && error) begin
                refused += 1;
                if (rdata !== '0)
                    fail($sformatf("%s: pslverr with data %08h", what, rdata));
            end else if (done) begin
                served += 1;
                if (address == ADDR_UNMAPPED)
                    fail($sformatf("%s: served without pslverr, data %08h", what, rdata));
                else if (!acknowledged)
                    fail($sformatf("%s: served without pslverr, data %08h, though the reset reached the core side first",
                                   what, rdata));
                else if (write && !written)
                    fail($sformatf("%s: served without pslverr, though the write never took effect", what));
                else if (!write && rdata !== expected)
                    fail($sformatf("%s: served without pslverr, data %08h, expected %08h", what, rdata, expected));
            end
        end
        $display("%s: %0d refused, %0d served", name, refused, served);
        if (refused == 0 || (served == 0 && address != ADDR_UNMAPPED))
            fail($sformatf("%s: the sweep missed an outcome, %0d refused and %0d served", name, refused, served));

        // The handshake serves again after the last reset
        wait_ready(300, name);
        expect_access(1'b0, ADDR_AGE_TICK, '0, '0);
    endtask

    task automatic test_apb_reset();
        apb_sweep("AGE_TICK read", 1'b0, ADDR_AGE_TICK, AGE_TICK_HELD);
        apb_sweep("PARAM read", 1'b0, ADDR_PARAM, 32'(depth));
        apb_sweep("AGE_TICK write", 1'b1, ADDR_AGE_TICK, '0);
        apb_sweep("unmapped write", 1'b1, ADDR_UNMAPPED, '0);
    endtask

    // FLIT OUTPUTS ACROSS A CORE RESET
    // Endpoint 1 streams single flits to endpoint 11 on both networks, and core_rst_n falls 41 to
    // 50 cycles into the stream, one offset per reset.
    task automatic test_egress_reset();
        int start;
        stream_on = 1'b1;
        for (int phase = 0; phase < 10; phase++) begin
            wait_ready(300, "egress");
            start = int'(cycle);
            cycles(40 + phase);
            note($sformatf("core reset %0d cycles into the stream", int'(cycle) - start + 1));
            core_reset(RESET_CYCLES);
        end
        wait_ready(300, "egress");
        cycles(40);
        stream_on = 1'b0;
        cycles(20);
        for (int n = 0; n < 2; n++) begin
            $display("%s: %0d flits sent, %0d received, %0d resets with a flit in flight, %0d outputs cleared",
                     net_name(n), sent[n], received[n], in_flight[n], zeroed[n]);
            if (received[n] < 200)
                fail($sformatf("%s: only %0d flits received", net_name(n), received[n]));
            if (in_flight[n] == 0)
                fail($sformatf("%s: no reset met a flit in flight", net_name(n)));
            if (expect_queue[n].size() != 0)
                fail($sformatf("%s: %0d flits undelivered", net_name(n), expect_queue[n].size()));
        end
    endtask

    // MAIN
    initial begin : main
        int seed;
        if ($value$plusargs("test=%s", test_name))
            ;
        if ($value$plusargs("period_ns=%f", core_period_ns))
            ;
        if ($value$plusargs("apb_offset_ns=%f", apb_offset_ns))
            ;
        seed = 1;
        if ($value$plusargs("seed=%d", seed))
            ;
        rng_state = 32'h9e37_79b9 ^ 32'(seed * 32'h85eb_ca6b);
        if (rng_state == 0)
            rng_state = 32'h1;
        for (int n = 0; n < 2; n++) begin
            tx_credits[n] = depth;
            sent[n] = 0;
            received[n] = 0;
            zeroed[n] = 0;
            in_flight[n] = 0;
            for (int p = 0; p < PORTS; p++) begin
                held_flit[n][p] = '0;
                clamped_before[n][p] = 1'b1;
            end
        end
        link_before = 1'b1;

        fork
            run_core_clock();
            run_apb_clock(apb_offset_ns);
        join_none

        // Power-on reset, both domains
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        cycles(10);
        bench_active = 1'b1;
        cycles(30);
        apb_rst_n = 1'b1;
        apb_judged = 1'b1;
        core_rst_n = 1'b1;
        wait_ready(300, "power-on");
        hold_on = 1'b1;
        learn_depth();

        watchdog_cycles = test_name == "egress_reset" ? 6000 : 60000;
        case (test_name)
            "apb_reset": test_apb_reset();
            "egress_reset": test_egress_reset();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", error_count);
        $finish;
    end

endmodule
