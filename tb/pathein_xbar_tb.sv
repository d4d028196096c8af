module pathein_xbar_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // CONSTANTS
    localparam int NET_REQ = 0;
    localparam int NET_RSP = 1;
    localparam int PORTS = 16;
    localparam int TILES = 8;
    localparam int APB_BOUND = 16;
    localparam int SATURATED = 511;

    localparam logic [1:0] OP_READ = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;

    localparam logic [11:0] ADDR_FAB_CTRL = 12'h000;
    localparam logic [11:0] ADDR_FAB_STATUS = 12'h004;
    localparam logic [11:0] ADDR_AGE_TICK = 12'h008;
    localparam logic [11:0] ADDR_AGE_NOW = 12'h00C;

    localparam int REG_OUT_FLITS = 'h00;
    localparam int REG_IN_BLOCKED = 'h08;
    localparam int REG_ERROR = 'h10;
    localparam int REG_STATUS = 'h11;
    localparam int REG_PARAM = 'h12;

    typedef struct packed {
        logic [15:0] stall;     // idle cycles between header and first data flit
        logic young;            // data payload reads as a fresh age
        logic [1:0] op;
        logic [1:0] len;
        logic [3:0] dest;
    } packet_t;

    typedef struct packed {
        logic [31:0] sent;
        logic [71:0] flit;
    } entry_t;

    typedef struct packed {
        logic [31:0] cycle;
        logic [31:0] sent;
        logic [3:0] src;
        logic [71:0] flit;
    } arrival_t;

    typedef struct packed {
        logic [31:0] tick;
        logic [71:0] flit;
    } scripted_t;

    typedef struct packed {
        logic [31:0] arrival;
        logic [31:0] grant;
    } span_t;

    typedef struct packed {
        logic net;
        logic [3:0] port;
        logic [3:0] first;
        logic [3:0] second;
        logic [31:0] sent;
    } tie_check_t;

    typedef struct packed {
        logic net;
        logic [3:0] source;
        logic [3:0] early_port;         // new head, least recently granted
        logic [3:0] late_port;          // head behind the flit just granted
        logic [31:0] late_sent;
    } fresh_tie_t;

    typedef struct packed {
        logic net;
        logic [3:0] port;
        logic [3:0] early_source;
        logic [31:0] early_sent;
        logic [3:0] late_source;
        logic [31:0] late_sent;
    } order_check_t;

    typedef struct packed {
        logic net;
        logic [3:0] source;
        logic [3:0] first_port;
        logic [31:0] first_sent;
        logic [3:0] second_port;
        logic [31:0] second_sent;
    } pair_check_t;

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

    // RUN SETTINGS
    real core_period_ns = 0.8333;
    real apb_period_ns = 5.0;
    string test_name = "workload";
    int seed = 1;
    int depth = 8;
    bit depth_given = 1'b0;
    bit trace = 1'b0;
    int watchdog_cycles = 40000;

    int unsigned cycle = 0;
    int error_count = 0;
    bit bench_active = 1'b0;
    bit apb_judged = 1'b0;              // APB outputs judged from the first APB reset on
    bit [31:0] rng_state = 32'h1234_5678;

    // TRANSMIT ENDPOINTS
    int tx_credits [2][PORTS];
    bit tx_busy [2][PORTS];
    int tx_left [2][PORTS];
    int tx_stall [2][PORTS];
    logic [3:0] tx_dest [2][PORTS];
    logic [1:0] tx_op [2][PORTS];
    bit tx_young [2][PORTS];
    int tx_delay [2][PORTS];            // reaction delay on the ready input, 0 to 3 cycles
    packet_t packet_queue [2][PORTS][$];
    int gen_permille [2][PORTS];
    int gen_dest [2][PORTS];            // -1 for a random destination
    int gen_len_min [2];
    int gen_len_max [2];
    logic [1:0] gen_op [2];
    int gap_permille [2];
    int gap_max;
    bit tx_pause [2];                   // no new packet starts
    bit junk_when_idle;
    int gen_dest_span [2];              // random destinations below this port
    scripted_t script [2][PORTS][$];    // flits placed on a fixed cycle
    bit raw_pending [2][PORTS];
    logic [71:0] raw_flit [2][PORTS];
    bit spurious_credit [2][PORTS];

    // Late starts on a falling xb_ready
    bit force_armed;
    int force_cycle [PORTS];
    int force_stall_port;
    int force_long_stall_port;
    int forced_starts;
    int rise_starts;

    // RECEIVE ENDPOINTS
    logic [4:0] rx_buffer [2][PORTS][$];   // {last flit of packet, source}
    bit rx_open [2][PORTS];
    int rx_src [2][PORTS];
    int rx_left [2][PORTS];
    int consume_permille [2][PORTS];
    int consume_period [2][PORTS];
    bit rx_hold [2][PORTS];
    bit rx_ignore [2][PORTS];
    bit strict_stream;
    logic [71:0] held_flit [2][PORTS];     // last flit on the port, held while valid is low
    int unsigned rx_last_cycle [2][PORTS];
    int gapped_flits [2];

    // Slices answering requests
    bit respond [PORTS];
    int reply_limit;
    int reply_len;

    // Endpoint outputs for the next edge
    logic [15:0] next_valid [2];
    logic [1151:0] next_flit [2];
    logic [15:0] next_credit [2];

    // SCOREBOARD
    entry_t expect_queue [2][PORTS][PORTS][$];
    int outstanding [2];
    longint delivered [2];
    int pair_flits [2][PORTS][PORTS];
    int tile_flits [TILES][8];
    int age_ref [2];
    bit age_ref_valid [2];
    bit age_check_on;
    int age_tick;
    bit age_tick_reset;                 // AGE_TICK returns to 0 with the next xb_link_rst
    int reaged [2];
    int max_wait [2];

    bit log_on;
    arrival_t arrivals [2][PORTS][$];

    // Blocked cycles per first-stage tile input, rebuilt from the port timing
    int blocked_model [2][PORTS];
    int blocked_sends [2][PORTS];
    int blocked_credits [2][PORTS];
    logic [1:0] recent_sends [2][PORTS];
    bit blocked_known [2][PORTS];

    // Second-stage tile inputs, from the first-stage grant and the egress cycle of each flit
    int sent_dest [2][PORTS][$];        // in send order, -1 for a stray flit
    int first_grant [2][PORTS][PORTS][$];
    bit path_on;
    bit path_known;
    span_t stage_two_span [2][2][8][$];

    bit watch_on;
    int watch_net;
    int watch_port;
    arrival_t watch_log [$];

    // SEQUENCE MONITOR
    logic [7:0] ready_hist;
    logic [7:0] rsp_ready_hist;
    bit prev_ready;
    bit prev_rsp_ready;
    bit prev_link;
    bit prev_off;
    bit link_seen;
    bit on_value;
    bit drain_requested;
    bit off_latched;
    bit power_low_since_off;
    bit expect_quiet;
    int unsigned core_reset_start;
    int unsigned last_core_reset;
    int unsigned last_power_low;
    int unsigned power_fall_cycle;
    bit prev_power_good;
    int unsigned ready_fall_cycle;
    int unsigned rsp_fall_cycle;
    int unsigned link_fall_cycle;
    int unsigned powerup_trigger;      // core reset release, rail return or wake write
    bit powerup_exact;                 // trigger time known to the cycle
    int ready_changes;

    // APB
    int apb_ticket_next;
    int apb_ticket_serving;
    bit background_on;
    bit background_done;
    int background_ok;
    int background_refused;

    // HELPERS
    function automatic bit [31:0] rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int rand_below(int limit);
        return int'(rand32() % limit);
    endfunction

    function automatic bit chance(int permille);
        return rand_below(1000) < permille;
    endfunction

    function automatic void fail(string message);
        error_count = error_count + 1;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (error_count >= 5) begin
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

    function automatic logic [11:0] tile_address(int tile, int register);
        return 12'h800 + 12'(tile * 'h100) + 12'(register * 4);
    endfunction

    function automatic int route_stage(int tile);
        return (tile % 4) >= 2 ? 1 : 0;
    endfunction

    function automatic int expected_status_idle(int tile);
        return 1 + 2 * route_stage(tile);
    endfunction

    // Tile outputs along the route of one flit
    function automatic void count_route(int net, int src, int dst);
        int first_tile;
        int second_tile;
        first_tile = (net == NET_REQ ? 0 : 4) + (src % 2);
        second_tile = (net == NET_REQ ? 2 : 6) + (dst % 2);
        tile_flits[first_tile][dst % 8] += 1;
        tile_flits[second_tile][dst / 2] += 1;
    endfunction

    function automatic int total_outstanding();
        return outstanding[NET_REQ] + outstanding[NET_RSP];
    endfunction

    function automatic void clear_scoreboard();
        for (int n = 0; n < 2; n++) begin
            for (int s = 0; s < PORTS; s++) begin
                for (int d = 0; d < PORTS; d++)
                    expect_queue[n][s][d].delete();
            end
            outstanding[n] = 0;
            age_ref_valid[n] = 1'b0;
        end
        if (age_tick_reset) begin
            age_tick = 0;
            age_tick_reset = 1'b0;
        end
        for (int t = 0; t < TILES; t++) begin
            for (int o = 0; o < 8; o++)
                tile_flits[t][o] = 0;
        end
    endfunction

    // FLIT BUILDERS
    function automatic logic [71:0] header_flit(logic [1:0] op, logic [1:0] len, logic [3:0] dest);
        return {op, len, dest, rand32(), rand32()};
    endfunction

    function automatic logic [71:0] data_flit(int net, logic [1:0] op, logic [3:0] dest, bit young);
        logic [63:0] payload;
        payload = {rand32(), rand32()};
        if (young && age_ref_valid[net])
            payload[63:54] = 10'(cycle + age_ref[net]);
        return {op, 2'b00, dest, payload};
    endfunction

    function automatic packet_t random_packet(int net, int port);
        packet_t packet;
        int span;
        span = gen_len_max[net] - gen_len_min[net] + 1;
        packet.dest = gen_dest[net][port] < 0 ? 4'(rand_below(gen_dest_span[net])) : 4'(gen_dest[net][port]);
        packet.len = 2'(gen_len_min[net] + rand_below(span));
        packet.op = gen_op[net];
        packet.stall = '0;
        packet.young = 1'b0;
        return packet;
    endfunction

    // RECEIVE STEP
    function automatic void check_age(int net, entry_t entry, logic [71:0] flit);
        int waited;
        int stamp;
        int apparent;
        waited = int'(cycle - entry.sent);
        stamp = int'(flit[63:54]);
        if (waited > max_wait[net])
            max_wait[net] = waited;
        if (!age_check_on || age_tick != 0)
            return;
        if (!age_ref_valid[net]) begin
            if (waited < 200) begin
                age_ref[net] = (stamp - int'(entry.sent)) & 1023;
                age_ref_valid[net] = 1'b1;
            end
            return;
        end
        apparent = (int'(cycle) + age_ref[net] - stamp) & 1023;
        // A header that reached 511 inside a tile leaves it re-aged to read exactly saturated there
        if (apparent == waited && waited <= SATURATED + 3)
            ;
        else if (waited >= SATURATED - 8 && apparent >= SATURATED - 6 && apparent <= SATURATED + 9)
            reaged[net] += 1;
        else if (waited < SATURATED)
            fail($sformatf("net %0d: header stamped %0d after waiting %0d cycles reads as %0d", net, stamp, waited, apparent));
        else
            fail($sformatf("net %0d: header waited %0d cycles but its age reads %0d, not saturated", net, waited, apparent));
    endfunction

    function automatic void receive(int net, int port, logic [71:0] flit);
        int src;
        bit found;
        entry_t entry;
        string name;
        name = net == NET_REQ ? "slice" : "cluster";
        src = -1;
        if (flit[67:64] != 4'(port))
            fail($sformatf("%s %0d received a flit for %0d", name, port, flit[67:64]));
        if (flit[69:68] != 2'd0) begin
            if (rx_open[net][port])
                fail($sformatf("%s %0d: header inside an open packet", name, port));
            found = 1'b0;
            for (int s = 0; s < PORTS && !found; s++) begin
                if (expect_queue[net][s][port].size() > 0) begin
                    if (masked(expect_queue[net][s][port][0].flit) == masked(flit)) begin
                        found = 1'b1;
                        src = s;
                    end
                end
            end
            if (!found) begin
                fail($sformatf("%s %0d: unexpected header %018h", name, port, flit));
                return;
            end
            entry = expect_queue[net][src][port].pop_front();
            check_age(net, entry, flit);
            rx_open[net][port] = flit[69:68] > 2'd1;
            rx_src[net][port] = src;
            rx_left[net][port] = int'(flit[69:68]) - 1;
        end else begin
            if (!rx_open[net][port]) begin
                fail($sformatf("%s %0d: data flit outside a packet %018h", name, port, flit));
                return;
            end
            src = rx_src[net][port];
            if (cycle - rx_last_cycle[net][port] > 1)
                gapped_flits[net] += 1;
            if (expect_queue[net][src][port].size() == 0 || expect_queue[net][src][port][0].flit != flit) begin
                fail($sformatf("%s %0d: data flit %018h from %0d out of order or corrupt", name, port, flit, src));
                return;
            end
            entry = expect_queue[net][src][port].pop_front();
            rx_left[net][port] -= 1;
            rx_open[net][port] = rx_left[net][port] > 0;
        end
        rx_last_cycle[net][port] = cycle;
        outstanding[net] -= 1;
        delivered[net] += 1;
        pair_flits[net][src][port] += 1;
        count_route(net, src, port);
        rx_buffer[net][port].push_back({!rx_open[net][port], 4'(src)});
        if (rx_buffer[net][port].size() > depth)
            fail($sformatf("%s %0d: receive buffer overflow", name, port));
        if (watch_on && net == watch_net && port == watch_port)
            watch_log.push_back({cycle, entry.sent, 4'(src), flit});
        if (log_on)
            arrivals[net][port].push_back({cycle, entry.sent, 4'(src), flit});
        if (first_grant[net][src][port].size() > 0) begin
            int granted;
            granted = first_grant[net][src][port].pop_front();
            // Two link stages after the first grant, two cycles before the egress port
            if (path_on)
                stage_two_span[net][port % 2][2 * ((port / 2) % 4) + src % 2].push_back({32'(granted + 3), cycle - 2});
        end
    endfunction

    // The egress flit bank loads only with valid, and takes the clamp's zeros while its tile is
    // clamped, which is during every link reset, at the end of a drain and after a rail loss.
    function automatic void hold_step(int net, int port);
        logic [71:0] flit;
        bit clamp_window;
        flit = egress_flit[net][72 * port +: 72];
        clamp_window = (drain_requested && !xb_rsp_ready) || !xb_power_good || (cycle - power_fall_cycle) < 8;
        if (xb_link_rst)
            held_flit[net][port] = '0;
        else if (egress_valid[net][port])
            held_flit[net][port] = flit;
        else if (clamp_window && flit === '0)
            held_flit[net][port] = '0;
        else if (flit !== held_flit[net][port])
            fail($sformatf("net %0d port %0d: flit output changed from %018h to %018h while valid is low",
                           net, port, held_flit[net][port], flit));
    endfunction

    function automatic void rx_step(int net, int port);
        bit take;
        logic [4:0] item;
        logic [71:0] flit;
        hold_step(net, port);
        if (xb_link_rst) begin
            rx_buffer[net][port].delete();
            rx_open[net][port] = 1'b0;
            rx_ignore[net][port] = 1'b0;
            return;
        end
        flit = egress_flit[net][72 * port +: 72];
        if (egress_valid[net][port]) begin
            if ($isunknown(flit))
                fail($sformatf("net %0d port %0d: unknown flit", net, port));
            else if (rx_ignore[net][port])
                ;
            else
                receive(net, port, flit);
        end else if (strict_stream && rx_open[net][port]) begin
            fail($sformatf("net %0d port %0d: gap inside a packet", net, port));
        end
        take = 1'b0;
        if (rx_buffer[net][port].size() > 0 && !rx_hold[net][port]) begin
            if (consume_period[net][port] > 0)
                take = (cycle % consume_period[net][port]) == 0;
            else
                take = chance(consume_permille[net][port]);
            if (net == NET_REQ && respond[port] && packet_queue[NET_RSP][port].size() >= reply_limit)
                take = 1'b0;
        end
        if (take) begin
            item = rx_buffer[net][port].pop_front();
            next_credit[net][port] = 1'b1;
            if (net == NET_REQ && respond[port] && item[4]) begin
                packet_t reply;
                reply.dest = item[3:0];
                reply.len = 2'(reply_len);
                reply.op = OP_READ;
                reply.stall = '0;
                reply.young = 1'b0;
                packet_queue[NET_RSP][port].push_back(reply);
            end
        end else if (spurious_credit[net][port]) begin
            next_credit[net][port] = 1'b1;
            spurious_credit[net][port] = 1'b0;
        end
    endfunction

    // TRANSMIT STEP
    function automatic void send(int net, int port, logic [71:0] flit);
        next_valid[net][port] = 1'b1;
        next_flit[net][72 * port +: 72] = flit;
        tx_credits[net][port] -= 1;
        sent_dest[net][port].push_back(int'(flit[67:64]));
        blocked_sends[net][port] += 1;
        recent_sends[net][port][0] = 1'b1;
        expect_queue[net][port][flit[67:64]].push_back({cycle, flit});
        outstanding[net] += 1;
    endfunction

    // A flit sent at cycle k is in the first-stage tile from cycle k + 2, and the credit seen at
    // cycle m left the tile in cycle m - 1, so this step closes cycle m - 1 of the tile input.
    function automatic void blocked_step(int net, int port);
        int present;
        present = blocked_sends[net][port] - int'(recent_sends[net][port][0]) - int'(recent_sends[net][port][1])
                  - blocked_credits[net][port];
        if (present > 0 && !ingress_credit[net][port])
            blocked_model[net][port] += 1;
        // A source whose flits are granted in send order, as in every phase that uses the path model
        if (ingress_credit[net][port] && sent_dest[net][port].size() > 0) begin
            int dest;
            dest = sent_dest[net][port].pop_front();
            if (dest >= 0)
                first_grant[net][port][dest].push_back(int'(cycle) - 1);
        end
        blocked_credits[net][port] += int'(ingress_credit[net][port]);
        recent_sends[net][port] = {recent_sends[net][port][0], 1'b0};
        if (xb_link_rst) begin
            blocked_model[net][port] = 0;
            blocked_sends[net][port] = 0;
            blocked_credits[net][port] = 0;
            recent_sends[net][port] = '0;
            blocked_known[net][port] = 1'b1;
            sent_dest[net][port].delete();
            for (int d = 0; d < PORTS; d++)
                first_grant[net][port][d].delete();
        end
    endfunction

    function automatic void tx_step(int net, int port);
        bit ready_seen;
        packet_t packet;
        blocked_step(net, port);
        tx_credits[net][port] += int'(ingress_credit[net][port]);
        if (tx_credits[net][port] > depth)
            fail($sformatf("net %0d port %0d: transmit credits above %0d", net, port, depth));
        if (junk_when_idle)
            next_flit[net][72 * port +: 72] = {8'(rand32()), rand32(), rand32()};
        if (xb_link_rst) begin
            tx_credits[net][port] = depth;
            tx_busy[net][port] = 1'b0;
            raw_pending[net][port] = 1'b0;
            return;
        end
        ready_seen = net == NET_REQ ? ready_hist[tx_delay[net][port]] : rsp_ready_hist[tx_delay[net][port]];

        // Scripted flits
        if (script[net][port].size() > 0 && int'(script[net][port][0].tick) <= int'(cycle)) begin
            scripted_t item;
            item = script[net][port].pop_front();
            if (int'(item.tick) != int'(cycle) || tx_credits[net][port] < 1 || tx_busy[net][port])
                fail($sformatf("net %0d port %0d: flit scripted for cycle %0d cannot go", net, port, item.tick));
            else
                send(net, port, item.flit);
            return;
        end

        // Data flits of an open packet
        if (tx_busy[net][port]) begin
            if (tx_stall[net][port] > 0) begin
                tx_stall[net][port] -= 1;
                return;
            end
            if (gap_permille[net] > 0 && chance(gap_permille[net])) begin
                tx_stall[net][port] = rand_below(gap_max);
                return;
            end
            send(net, port, data_flit(net, tx_op[net][port], tx_dest[net][port], tx_young[net][port]));
            tx_left[net][port] -= 1;
            tx_busy[net][port] = tx_left[net][port] > 0;
            return;
        end

        // Protocol breaking flit for the register checks
        if (raw_pending[net][port]) begin
            if (tx_credits[net][port] > 0) begin
                next_valid[net][port] = 1'b1;
                next_flit[net][72 * port +: 72] = raw_flit[net][port];
                tx_credits[net][port] -= 1;
                sent_dest[net][port].push_back(-1);
                blocked_known[net][port] = 1'b0;
                path_known = 1'b0;
                raw_pending[net][port] = 1'b0;
            end
            return;
        end

        // New packet
        if (net == NET_REQ && force_cycle[port] == int'(cycle)) begin
            packet.dest = 4'(rand_below(PORTS));
            packet.len = 2'd3;
            packet.op = OP_WRITE;
            packet.stall = port == force_stall_port ? 16'd20 : port == force_long_stall_port ? 16'd80 : 16'd0;
            packet.young = 1'b0;
            packet_queue[net][port].push_front(packet);
        end
        if (packet_queue[net][port].size() == 0 && gen_permille[net][port] > 0 && chance(gen_permille[net][port]))
            packet_queue[net][port].push_back(random_packet(net, port));
        if (packet_queue[net][port].size() == 0 || !ready_seen || tx_pause[net])
            return;
        packet = packet_queue[net][port][0];
        if (tx_credits[net][port] < int'(packet.len))
            return;
        void'(packet_queue[net][port].pop_front());
        if (net == NET_REQ && force_cycle[port] == int'(cycle))
            forced_starts += 1;
        if (net == NET_REQ && ready_hist[0] && !ready_hist[1])
            rise_starts += 1;
        send(net, port, header_flit(packet.op, packet.len, packet.dest));
        tx_busy[net][port] = packet.len > 2'd1;
        tx_left[net][port] = int'(packet.len) - 1;
        tx_stall[net][port] = int'(packet.stall);
        tx_dest[net][port] = packet.dest;
        tx_op[net][port] = packet.op;
        tx_young[net][port] = packet.young;
    endfunction

    // SEQUENCE MONITOR STEP
    function automatic void monitor_step();
        bit ready;
        bit rsp_ready;
        bit link;
        bit off;
        bit recent_reset;
        bit recent_loss;
        ready = xb_ready;
        rsp_ready = xb_rsp_ready;
        link = xb_link_rst;
        off = xb_off_ready;
        if (!core_rst_n)
            last_core_reset = cycle;
        if (!xb_power_good)
            last_power_low = cycle;
        if (!xb_power_good && prev_power_good)
            power_fall_cycle = cycle;
        prev_power_good = xb_power_good;
        recent_reset = (cycle - last_core_reset) < 8;
        recent_loss = (cycle - last_power_low) < 8;
        ready_hist = {ready_hist[6:0], ready};
        rsp_ready_hist = {rsp_ready_hist[6:0], rsp_ready};

        // Unknown values are allowed only in the synchronizer window after the rail falls
        if ((cycle - power_fall_cycle) > 5 && $isunknown({ready, rsp_ready, link, off, sl_req_valid, cl_rsp_valid,
                                                         cl_req_credit, sl_rsp_credit, scan_out}))
            fail("unknown value on a control output");

        if (trace && {ready, rsp_ready, link, off} != {prev_ready, prev_rsp_ready, prev_link, prev_off})
            $display("cycle %0d: ready %0d rsp_ready %0d link_rst %0d off_ready %0d core_rst_n %0d power_good %0d",
                     cycle, ready, rsp_ready, link, off, core_rst_n, xb_power_good);

        // Levels
        // The tile chains end behind clamps that only test_mode opens. The top's own chains,
        // scan_out[79:64], are stitched after synthesis and follow their last flop.
        if (!test_mode && scan_out[63:0] !== '0)
            fail($sformatf("scan_out[63:0] reads %016h outside test", scan_out[63:0]));
        if (ready && !rsp_ready)
            fail("xb_ready high while xb_rsp_ready is low");
        if ((ready || rsp_ready) && link)
            fail("a ready output is high during xb_link_rst");
        if (off && (ready || rsp_ready || !link))
            fail("xb_off_ready high with a ready output high or xb_link_rst low");
        if (off && (sl_req_valid != 0 || cl_rsp_valid != 0 || cl_req_credit != 0 || sl_rsp_credit != 0))
            fail("valid or credit output high while the fabric is off");
        if (!core_rst_n && (cycle - last_power_low) > 8 && core_reset_cycles() > 4 && (!link || ready || rsp_ready))
            fail("core reset without xb_link_rst");
        if (expect_quiet && (!link || ready || rsp_ready || sl_req_valid != 0 || cl_rsp_valid != 0
                             || cl_req_credit != 0 || sl_rsp_credit != 0))
            fail("outputs not clamped after the rail was lost");

        // Edges
        if (!link && prev_link) begin
            link_fall_cycle = cycle;
            if (cycle - powerup_trigger < 26)
                fail($sformatf("xb_link_rst fell %0d cycles after the power-up began", cycle - powerup_trigger));
            if (powerup_exact && cycle - powerup_trigger > 34)
                fail($sformatf("xb_link_rst fell only %0d cycles after the power-up began", cycle - powerup_trigger));
        end
        if (ready && !prev_ready) begin
            ready_changes += 1;
            if (cycle - link_fall_cycle > 3)
                fail($sformatf("xb_ready rose %0d cycles after xb_link_rst fell", cycle - link_fall_cycle));
            if (!on_value)
                fail("xb_ready rose while FAB_CTRL.on is 0");
            if (recent_loss || recent_reset)
                fail("xb_ready rose without power good or during reset");
            if (off_latched && !power_low_since_off)
                fail("power-up before the rail went down after xb_off_ready");
            off_latched = 1'b0;
            drain_requested = 1'b0;
        end
        if (!ready && prev_ready) begin
            ready_changes += 1;
            ready_fall_cycle = cycle;
            if (on_value && !recent_reset && !recent_loss)
                fail("xb_ready fell without a drain, a reset or a rail loss");
            if (force_armed) begin
                for (int p = 0; p < PORTS; p++) begin
                    if (tx_delay[NET_REQ][p] > 0)
                        force_cycle[p] = int'(cycle) + tx_delay[NET_REQ][p] - 1;
                end
                force_armed = 1'b0;
            end
        end
        if (rsp_ready && !prev_rsp_ready)
            ready_changes += 1;
        if (!rsp_ready && prev_rsp_ready) begin
            ready_changes += 1;
            rsp_fall_cycle = cycle;
            if (on_value && !recent_reset && !recent_loss)
                fail("xb_rsp_ready fell without a drain, a reset or a rail loss");
            if (drain_requested && !recent_reset && !recent_loss && cycle - ready_fall_cycle < 16)
                fail($sformatf("xb_rsp_ready fell %0d cycles after xb_ready", cycle - ready_fall_cycle));
        end
        if (link && !prev_link && on_value && !recent_reset && !recent_loss)
            fail("xb_link_rst rose without a drain, a reset or a rail loss");
        if (off && !prev_off) begin
            if (drain_requested && !recent_reset && !recent_loss && cycle - rsp_fall_cycle < 20)
                fail($sformatf("xb_off_ready rose %0d cycles after xb_rsp_ready fell", cycle - rsp_fall_cycle));
            off_latched = 1'b1;
            power_low_since_off = 1'b0;
            if (!drain_requested && !recent_loss && !recent_reset)
                fail("xb_off_ready rose without a drain request");
            if (drain_requested)
                check_drained_at_off();
        end
        if (off_latched && !xb_power_good)
            power_low_since_off = 1'b1;
        if (!off && prev_off && off_latched && !power_low_since_off && !recent_reset)
            fail("xb_off_ready fell before the rail went down");
        prev_ready = ready;
        prev_rsp_ready = rsp_ready;
        prev_link = link;
        prev_off = off;
    endfunction

    function automatic int unsigned core_reset_cycles();
        return cycle - core_reset_start;
    endfunction

    function automatic void check_drained_at_off();
        for (int n = 0; n < 2; n++) begin
            if (outstanding[n] != 0)
                fail($sformatf("xb_off_ready with %0d flits of net %0d undelivered", outstanding[n], n));
            for (int p = 0; p < PORTS; p++) begin
                if (rx_open[n][p])
                    fail($sformatf("xb_off_ready with a partial packet at net %0d port %0d", n, p));
                if (tx_busy[n][p])
                    fail($sformatf("xb_off_ready while net %0d port %0d is inside a packet", n, p));
            end
        end
    endfunction

    // CORE CLOCK EDGE
    always @(posedge core_clk) begin : endpoints
        cycle = cycle + 1;
        for (int n = 0; n < 2; n++) begin
            next_valid[n] = '0;
            next_flit[n] = '0;
            next_credit[n] = '0;
        end
        if (bench_active) begin
            if (int'(cycle) > watchdog_cycles) begin
                $display("BENCH FAIL watchdog at cycle %0d", cycle);
                $finish;
            end
            monitor_step();
            if (xb_link_rst && !link_seen)
                clear_scoreboard();
            link_seen = xb_link_rst;
            for (int n = 0; n < 2; n++) begin
                for (int p = 0; p < PORTS; p++)
                    rx_step(n, p);
            end
            for (int n = 0; n < 2; n++) begin
                for (int p = 0; p < PORTS; p++)
                    tx_step(n, p);
            end
        end
        cl_req_valid <= next_valid[NET_REQ];
        cl_req_flit <= next_flit[NET_REQ];
        sl_rsp_valid <= next_valid[NET_RSP];
        sl_rsp_flit <= next_flit[NET_RSP];
        sl_req_credit <= next_credit[NET_REQ];
        cl_rsp_credit <= next_credit[NET_RSP];
    end

    // APB CLOCK EDGE
    // A two-state simulator starts every register at 0 or 1, so these checks bite only in four states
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

    task automatic apb_cycles(int count);
        repeat (count) @(negedge apb_clk);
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

    task automatic wait_off(int limit, string where);
        int waited;
        waited = 0;
        while (!xb_off_ready && waited < limit) begin
            @(negedge core_clk);
            waited += 1;
        end
        if (!xb_off_ready)
            fail($sformatf("%s: no xb_off_ready after %0d cycles", where, limit));
    endtask

    // APB MASTER
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
        int waited;
        int ticket;
        ticket = apb_ticket_next;
        apb_ticket_next += 1;
        while (apb_ticket_serving != ticket)
            @(posedge apb_clk);
        rdata = '0;
        error = 1'b0;
        aborted = 1'b0;
        @(posedge apb_clk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= wdata;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        waited = 0;
        forever begin
            @(posedge apb_clk);
            if (!apb_rst_n) begin
                aborted = 1'b1;
                break;
            end
            waited += 1;
            if (apb_pready) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                break;
            end
            if (waited >= APB_BOUND) begin
                fail($sformatf("APB access to %03h: no pready within %0d cycles", address, APB_BOUND));
                aborted = 1'b1;
                break;
            end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_ticket_serving += 1;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
        bit aborted;
        apb_access(1'b0, address, '0, rdata, error, aborted);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
        logic [31:0] rdata;
        bit aborted;
        apb_access(1'b1, address, wdata, rdata, error, aborted);
    endtask

    task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
        logic [31:0] rdata;
        bit error;
        apb_read(address, rdata, error);
        if (error)
            fail($sformatf("read of %03h: unexpected pslverr", address));
        else if ((rdata & mask) != expected)
            fail($sformatf("read of %03h: %08h, expected %08h under mask %08h", address, rdata, expected, mask));
    endtask

    task automatic expect_write(logic [11:0] address, logic [31:0] wdata);
        bit error;
        apb_write(address, wdata, error);
        if (error)
            fail($sformatf("write of %03h: unexpected pslverr", address));
    endtask

    task automatic expect_refused(bit write, logic [11:0] address);
        logic [31:0] rdata;
        bit error;
        bit aborted;
        apb_access(write, address, 32'h5a5a_0001, rdata, error, aborted);
        if (!aborted && !error)
            fail($sformatf("%s of %03h: pslverr expected", write ? "write" : "read", address));
        if (!aborted && rdata != 0)
            fail($sformatf("refused access to %03h returned data %08h", address, rdata));
    endtask

    task automatic write_age_tick(int value);
        age_tick = value;
        age_ref_valid[NET_REQ] = 1'b0;
        age_ref_valid[NET_RSP] = 1'b0;
        expect_write(ADDR_AGE_TICK, 32'(value));
    endtask

    task automatic write_fab_ctrl(bit on);
        on_value = on;
        if (on && !xb_ready) begin
            powerup_trigger = cycle;
            powerup_exact = 1'b0;
        end
        if (!on)
            drain_requested = 1'b1;
        expect_write(ADDR_FAB_CTRL, {31'd0, on});
    endtask

    // Tile accesses in the background, judged by the xb_ready level around each one
    task automatic apb_background();
        logic [31:0] rdata;
        bit error;
        bit aborted;
        bit write;
        bit ready_before;
        int changes_before;
        int tile;
        int index;
        index = 0;
        while (background_on) begin
            tile = index % TILES;
            write = index % 3 == 2;
            ready_before = xb_ready;
            changes_before = ready_changes;
            if (write)
                apb_access(1'b1, tile_address(tile, REG_ERROR), 32'd0, rdata, error, aborted);
            else
                apb_access(1'b0, tile_address(tile, REG_PARAM), 32'd0, rdata, error, aborted);
            if (!aborted) begin
                if (error) begin
                    background_refused += 1;
                    if (rdata != 0)
                        fail($sformatf("refused tile access returned %08h", rdata));
                    if (ready_before && ready_changes == changes_before)
                        fail($sformatf("tile %0d access refused while the fabric was ready", tile));
                end else begin
                    background_ok += 1;
                    if (!write && rdata != 32'(depth))
                        fail($sformatf("tile %0d PARAM read %08h", tile, rdata));
                    if (!ready_before && ready_changes == changes_before)
                        fail($sformatf("tile %0d access served while the fabric was not ready", tile));
                end
            end
            index += 1;
        end
        background_done = 1'b1;
    endtask

    task automatic start_background();
        background_on = 1'b1;
        background_done = 1'b0;
        fork
            apb_background();
        join_none
    endtask

    task automatic stop_background();
        background_on = 1'b0;
        wait (background_done);
    endtask

    // RESETS AND POWER
    task automatic core_reset(int length);
        @(negedge core_clk);
        core_reset_start = cycle;
        core_rst_n = 1'b0;
        on_value = 1'b1;
        age_tick_reset = 1'b1;
        drain_requested = 1'b0;
        off_latched = 1'b0;
        repeat (length) @(negedge core_clk);
        core_rst_n = 1'b1;
        powerup_trigger = cycle;
        powerup_exact = 1'b1;
    endtask

    task automatic apb_reset(int length);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (length) @(negedge apb_clk);
        apb_rst_n = 1'b1;
    endtask

    task automatic set_power(bit level);
        #(real'(rand_below(1000)) * core_period_ns / 1000.0);
        xb_power_good = level;
        if (level) begin
            powerup_trigger = cycle;
            powerup_exact = 1'b1;
        end
    endtask

    task automatic learn_depth();
        logic [31:0] rdata;
        bit error;
        apb_read(tile_address(0, REG_PARAM), rdata, error);
        if (error || rdata[3:0] < 3 || rdata[3:0] > 10 || rdata[31:4] != 0) begin
            fail($sformatf("PARAM of tile 0 reads %08h (pslverr %0d)", rdata, error));
            return;
        end
        if (depth_given && int'(rdata[3:0]) != depth)
            fail($sformatf("PARAM reads DEPTH %0d, the run expects %0d", rdata[3:0], depth));
        if (total_outstanding() != 0)
            fail("traffic before DEPTH was known");
        depth = int'(rdata[3:0]);
        for (int n = 0; n < 2; n++) begin
            for (int p = 0; p < PORTS; p++)
                tx_credits[n][p] = depth;
        end
        $display("DEPTH %0d", depth);
    endtask

    // TRAFFIC CONTROL
    task automatic set_traffic(int net, int permille, int len_min, int len_max);
        gen_len_min[net] = len_min;
        gen_len_max[net] = len_max;
        for (int p = 0; p < PORTS; p++) begin
            gen_permille[net][p] = permille;
            gen_dest[net][p] = -1;
        end
    endtask

    task automatic stop_traffic();
        for (int n = 0; n < 2; n++) begin
            for (int p = 0; p < PORTS; p++)
                gen_permille[n][p] = 0;
        end
    endtask

    task automatic set_consume(int net, int permille);
        for (int p = 0; p < PORTS; p++) begin
            consume_permille[net][p] = permille;
            consume_period[net][p] = 0;
            rx_hold[net][p] = 1'b0;
        end
    endtask

    task automatic queue_packet(int net, int port, int dest, int len, logic [1:0] op, int stall, bit young);
        packet_t packet;
        packet.dest = 4'(dest);
        packet.len = 2'(len);
        packet.op = op;
        packet.stall = 16'(stall);
        packet.young = young;
        packet_queue[net][port].push_back(packet);
    endtask

    function automatic bit endpoints_quiet();
        for (int n = 0; n < 2; n++) begin
            if (outstanding[n] != 0)
                return 1'b0;
            for (int p = 0; p < PORTS; p++) begin
                if (tx_busy[n][p] || packet_queue[n][p].size() != 0 || raw_pending[n][p] || script[n][p].size() != 0)
                    return 1'b0;
                if (rx_buffer[n][p].size() != 0)
                    return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Stop new packets, let every sink run and require every flit and credit back
    task automatic drain_traffic(int limit, string where);
        int waited;
        stop_traffic();
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        waited = 0;
        while (!endpoints_quiet() && waited < limit) begin
            @(negedge core_clk);
            waited += 1;
        end
        if (!endpoints_quiet()) begin
            fail($sformatf("%s: %0d request and %0d reply flits undelivered after %0d cycles",
                           where, outstanding[NET_REQ], outstanding[NET_RSP], limit));
            return;
        end
        cycles(16);
        for (int n = 0; n < 2; n++) begin
            for (int p = 0; p < PORTS; p++) begin
                if (tx_credits[n][p] != depth)
                    fail($sformatf("%s: net %0d port %0d holds %0d credits, not %0d", where, n, p, tx_credits[n][p], depth));
            end
        end
    endtask

    // Every tile output counter against the flits seen at the endpoints
    task automatic check_out_flits();
        logic [31:0] rdata;
        bit error;
        for (int t = 0; t < TILES; t++) begin
            for (int o = 0; o < 8; o++) begin
                apb_read(tile_address(t, REG_OUT_FLITS + o), rdata, error);
                if (error || rdata != 32'(tile_flits[t][o]))
                    fail($sformatf("tile %0d OUT_FLITS[%0d] reads %0d (pslverr %0d), expected %0d",
                                   t, o, rdata, error, tile_flits[t][o]));
            end
        end
    endtask

    task automatic check_tile_idle();
        for (int t = 0; t < TILES; t++) begin
            expect_read(tile_address(t, REG_STATUS), 32'(expected_status_idle(t)), 32'hffff_ffff);
            expect_read(tile_address(t, REG_ERROR), 32'd0, 32'hffff_ffff);
        end
    endtask

    // SCRIPTED TRAFFIC
    function automatic void script_flit(int net, int port, int tick, logic [71:0] flit);
        int size;
        size = script[net][port].size();
        if (tick <= int'(cycle) || (size > 0 && int'(script[net][port][size - 1].tick) >= tick))
            fail($sformatf("net %0d port %0d: flit scripted out of order for cycle %0d", net, port, tick));
        else
            script[net][port].push_back({32'(tick), flit});
    endfunction

    // Header at tick, data flits after a gap
    function automatic void script_packet(int net, int port, int tick, int dest, int len, int gap);
        logic [1:0] op;
        op = len == 1 ? OP_READ : OP_WRITE;
        script_flit(net, port, tick, header_flit(op, 2'(len), 4'(dest)));
        for (int k = 1; k < len; k++)
            script_flit(net, port, tick + gap + k, data_flit(net, op, 4'(dest), 1'b0));
    endfunction

    task automatic wait_until(int tick);
        while (int'(cycle) < tick)
            cycles(1);
    endtask

    function automatic int find_arrival(int net, int port, int src, int sent);
        foreach (arrivals[net][port][k]) begin
            if (int'(arrivals[net][port][k].src) == src && int'(arrivals[net][port][k].sent) == sent)
                return k;
        end
        return -1;
    endfunction

    function automatic void clear_arrivals();
        for (int n = 0; n < 2; n++) begin
            for (int p = 0; p < PORTS; p++)
                arrivals[n][p].delete();
        end
    endfunction

    // IN_BLOCKED of both first-stage tiles of a network, exact, with the network quiet
    task automatic check_in_blocked(int net);
        logic [31:0] rdata;
        bit error;
        int tile;
        for (int p = 0; p < PORTS; p++) begin
            tile = (net == NET_REQ ? 0 : 4) + p % 2;
            if (!blocked_known[net][p]) begin
                fail($sformatf("net %0d port %0d: blocked cycles unknown after a stray flit", net, p));
                continue;
            end
            apb_read(tile_address(tile, REG_IN_BLOCKED + p / 2), rdata, error);
            if (error || rdata != 32'(blocked_model[net][p]))
                fail($sformatf("tile %0d IN_BLOCKED[%0d] reads %0d (pslverr %0d), expected %0d",
                               tile, p / 2, rdata, error, blocked_model[net][p]));
        end
    endtask

    // IN_BLOCKED of the second-stage tiles, read before and after a phase with the path model on
    task automatic read_stage_two_blocked(output int values [2][2][8]);
        logic [31:0] rdata;
        bit error;
        for (int n = 0; n < 2; n++) begin
            for (int u = 0; u < 2; u++) begin
                for (int i = 0; i < 8; i++) begin
                    apb_read(tile_address((n == NET_REQ ? 2 : 6) + u, REG_IN_BLOCKED + i), rdata, error);
                    if (error)
                        fail($sformatf("read of IN_BLOCKED[%0d] of a second-stage tile failed", i));
                    values[n][u][i] = int'(rdata);
                end
            end
        end
    endtask

    task automatic start_stage_two_blocked(output int values [2][2][8]);
        for (int n = 0; n < 2; n++) begin
            for (int u = 0; u < 2; u++) begin
                for (int i = 0; i < 8; i++)
                    stage_two_span[n][u][i].delete();
            end
            for (int p = 0; p < PORTS; p++) begin
                sent_dest[n][p].delete();
                for (int d = 0; d < PORTS; d++)
                    first_grant[n][p][d].delete();
            end
        end
        path_known = 1'b1;
        read_stage_two_blocked(values);
        path_on = 1'b1;
    endtask

    // Cycles in which an input held a flit, less the cycles in which it sent one
    task automatic check_stage_two_blocked(input int start_values [2][2][8]);
        int after [2][2][8];
        span_t spans [$];
        int covered;
        int reach;
        int expected;
        int total;
        path_on = 1'b0;
        total = 0;
        if (!path_known) begin
            fail("second-stage blocked cycles unknown after a stray flit");
            return;
        end
        read_stage_two_blocked(after);
        for (int n = 0; n < 2; n++) begin
            for (int u = 0; u < 2; u++) begin
                for (int i = 0; i < 8; i++) begin
                    spans = stage_two_span[n][u][i];
                    spans.sort() with (int'(item.arrival));
                    covered = 0;
                    reach = -1;
                    foreach (spans[k]) begin
                        if (int'(spans[k].grant) > reach) begin
                            covered += int'(spans[k].grant) - (int'(spans[k].arrival) > reach ? int'(spans[k].arrival) : reach + 1) + 1;
                            reach = int'(spans[k].grant);
                        end
                    end
                    expected = covered - spans.size();
                    total += expected;
                    if (after[n][u][i] - start_values[n][u][i] != expected)
                        fail($sformatf("tile %0d IN_BLOCKED[%0d] rose by %0d, expected %0d",
                                       (n == NET_REQ ? 2 : 6) + u, i, after[n][u][i] - start_values[n][u][i], expected));
                end
            end
        end
        $display("second-stage blocked cycles %0d", total);
    endtask

    // TESTS
    task automatic test_workload();
        longint start_count [2];
        real start_ns;
        int warm;
        int window;
        warm = 300;
        window = 1500;
        set_traffic(NET_REQ, 1000, 1, 1);
        set_traffic(NET_RSP, 1000, 1, 1);
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        cycles(warm);
        start_count[NET_REQ] = delivered[NET_REQ];
        start_count[NET_RSP] = delivered[NET_RSP];
        start_ns = $realtime;
        cycles(window);
        $display("FIGURE request_flits_per_cycle %0.3f", real'(delivered[NET_REQ] - start_count[NET_REQ]) / real'(window));
        $display("FIGURE reply_flits_per_cycle %0.3f", real'(delivered[NET_RSP] - start_count[NET_RSP]) / real'(window));
        $display("FIGURE window_start_ns %0.1f", start_ns);
        $display("FIGURE window_end_ns %0.1f", $realtime);
        drain_traffic(2000, "workload");
    endtask

    task automatic test_all_pairs();
        packet_t list [$];
        packet_t packet;
        int pick;
        for (int n = 0; n < 2; n++) begin
            for (int s = 0; s < PORTS; s++) begin
                list.delete();
                for (int d = 0; d < PORTS; d++) begin
                    for (int len = 1; len <= 3; len++) begin
                        packet.dest = 4'(d);
                        packet.len = 2'(len);
                        packet.op = len == 1 ? OP_READ : OP_WRITE;
                        packet.stall = '0;
                        packet.young = 1'b0;
                        list.push_back(packet);
                    end
                end
                while (list.size() > 0) begin
                    pick = rand_below(list.size());
                    packet_queue[n][s].push_back(list[pick]);
                    list.delete(pick);
                end
            end
        end
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        drain_traffic(3000, "all_pairs");
        for (int n = 0; n < 2; n++) begin
            for (int s = 0; s < PORTS; s++) begin
                for (int d = 0; d < PORTS; d++) begin
                    if (pair_flits[n][s][d] != 6)
                        fail($sformatf("net %0d: %0d flits from %0d to %0d, expected 6", n, pair_flits[n][s][d], s, d));
                end
            end
        end
        check_out_flits();
        check_tile_idle();
        check_in_blocked(NET_REQ);
        check_in_blocked(NET_RSP);
    endtask

    task automatic test_mixed();
        int phases;
        phases = 12;
        set_traffic(NET_REQ, 0, 1, 3);
        set_traffic(NET_RSP, 0, 1, 3);
        gen_op[NET_REQ] = OP_WRITE;
        gen_op[NET_RSP] = OP_READ;
        gap_permille[NET_REQ] = 150;
        gap_permille[NET_RSP] = 150;
        gap_max = 6;
        junk_when_idle = 1'b1;
        for (int phase = 0; phase < phases; phase++) begin
            for (int n = 0; n < 2; n++) begin
                for (int p = 0; p < PORTS; p++) begin
                    gen_permille[n][p] = 200 + rand_below(800);
                    consume_permille[n][p] = rand_below(4) == 0 ? 1000 : 200 + rand_below(800);
                    rx_hold[n][p] = rand_below(16) == 0;
                    tx_delay[n][p] = rand_below(4);
                end
            end
            cycles(200);
        end
        drain_traffic(3000, "mixed");
        gap_permille[NET_REQ] = 0;
        gap_permille[NET_RSP] = 0;
        // Both tile stages pass a gap inside a packet on, so data flits reach the egress ports late
        $display("mixed: %0d request and %0d reply data flits arrived after a gap inside their packet",
                 gapped_flits[NET_REQ], gapped_flits[NET_RSP]);
        if (gapped_flits[NET_REQ] == 0 || gapped_flits[NET_RSP] == 0)
            fail("no gap inside a packet reached an egress port");
        check_out_flits();
        check_tile_idle();
        check_in_blocked(NET_REQ);
        check_in_blocked(NET_RSP);
    endtask

    task automatic test_age();
        int hold;
        int release_cycle;
        int probe_seen;
        int slow_slice;

        // Slice 5 withholds its credits under load
        note("slice 5 withholds its credits");
        hold = 1000;
        slow_slice = 5;
        set_traffic(NET_REQ, 300, 1, 3);
        set_traffic(NET_RSP, 300, 1, 3);
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        watch_on = 1'b1;
        watch_net = NET_REQ;
        watch_port = slow_slice;
        watch_log.delete();
        cycles(100);
        rx_hold[NET_REQ][slow_slice] = 1'b1;
        cycles(hold);
        release_cycle = int'(cycle);
        rx_hold[NET_REQ][slow_slice] = 1'b0;
        cycles(200);
        drain_traffic(1500, "age release");
        foreach (watch_log[i]) begin
            if (int'(watch_log[i].sent) < release_cycle && int'(watch_log[i].cycle) > release_cycle + 700)
                fail($sformatf("flit sent at %0d reached slice %0d at %0d, 700 cycles after the release",
                               watch_log[i].sent, slow_slice, watch_log[i].cycle));
            if (int'(watch_log[i].cycle - watch_log[i].sent) > hold + 700)
                fail($sformatf("flit waited %0d cycles", watch_log[i].cycle - watch_log[i].sent));
        end
        if (reaged[NET_REQ] == 0)
            fail("no saturated header seen while slice 5 was held");
        $display("age: %0d re-aged headers, longest wait %0d cycles", reaged[NET_REQ], max_wait[NET_REQ]);

        // Slow credit at slice 0, cluster 0 streaming, then cluster 1
        note("slow credit at slice 0");
        watch_port = 0;
        watch_log.delete();
        consume_period[NET_REQ][0] = 45;
        gen_permille[NET_REQ][0] = 1000;
        gen_dest[NET_REQ][0] = 0;
        gen_len_min[NET_REQ] = 1;
        gen_len_max[NET_REQ] = 1;
        cycles(1100);
        queue_packet(NET_REQ, 1, 0, 1, OP_READ, 0, 1'b0);
        probe_seen = -1;
        for (int waited = 0; waited < 1000 && probe_seen < 0; waited++) begin
            cycles(1);
            foreach (watch_log[i]) begin
                if (watch_log[i].src == 4'd1)
                    probe_seen = i;
            end
        end
        cycles(3 * 45);
        check_slow_credit(probe_seen);
        watch_on = 1'b0;
        drain_traffic(2000, "age slow credit");
        check_tie_break();
        check_oldest_first();
        check_output_ties();
        check_fresh_ties();
        check_input_order(1'b0);
        check_input_order(1'b1);
        check_saturated_order();
        drain_traffic(500, "input order");
        check_in_blocked(NET_REQ);
        check_in_blocked(NET_RSP);
    endtask

    // Eight heads at u_req_s1_0 output 0, one per input, leave in the order of their ages
    task automatic check_oldest_first();
        note("oldest first at u_req_s1_0 output 0");
        watch_on = 1'b1;
        watch_net = NET_REQ;
        watch_port = 0;
        watch_log.delete();
        rx_hold[NET_REQ][0] = 1'b1;
        for (int i = 0; i < 2 * depth; i++)
            queue_packet(NET_REQ, 0, 0, 1, OP_READ, 0, 1'b0);
        cycles(60);
        for (int k = 7; k >= 0; k--) begin
            queue_packet(NET_REQ, 2 * k, 0, 1, OP_READ, 0, 1'b0);
            cycles(6);
        end
        cycles(30);
        rx_hold[NET_REQ][0] = 1'b0;
        cycles(60);
        watch_on = 1'b0;
        if (watch_log.size() != 2 * depth + 8) begin
            fail($sformatf("%0d of %0d flits reached slice 0", watch_log.size(), 2 * depth + 8));
            return;
        end
        for (int k = 0; k < 8; k++) begin
            if (watch_log[2 * depth + k].src != 4'(14 - 2 * k))
                fail($sformatf("head %0d at slice 0 came from cluster %0d, expected cluster %0d by age",
                               k, watch_log[2 * depth + k].src, 14 - 2 * k));
        end
    endtask

    // Same-cycle heads from u_req_s1_0 inputs 1 and 2 tie, so the input granted less recently goes first
    task automatic check_tie_break();
        note("tie-break between clusters 2 and 4");
        watch_on = 1'b1;
        watch_net = NET_REQ;
        watch_port = 0;
        queue_packet(NET_REQ, 2, 0, 1, OP_READ, 0, 1'b0);
        cycles(20);
        watch_log.delete();
        for (int pair = 0; pair < 6; pair++) begin
            queue_packet(NET_REQ, 2, 0, 1, OP_READ, 0, 1'b0);
            queue_packet(NET_REQ, 4, 0, 1, OP_READ, 0, 1'b0);
            cycles(20);
        end
        watch_on = 1'b0;
        if (watch_log.size() != 12) begin
            fail($sformatf("%0d of 12 tie-break flits arrived", watch_log.size()));
            return;
        end
        for (int pair = 0; pair < 6; pair++) begin
            if (watch_log[2 * pair].sent != watch_log[2 * pair + 1].sent)
                fail("tie-break flits were not sent in one cycle");
            if (watch_log[2 * pair].src != 4'd4)
                fail($sformatf("pair %0d: cluster %0d went first, not the less recently granted cluster 4",
                               pair, watch_log[2 * pair].src));
        end
    endtask

    // Two first-stage inputs send to one output in the same cycle, one of them granted there just before,
    // so the other goes first. Every pair of inputs meets at every output, in all four first-stage tiles.
    task automatic check_output_ties();
        tie_check_t checks [$];
        int pairs [4][2];
        int start;
        int first;
        int second;
        int dest;
        int index_first;
        int index_second;

        note("least recently granted input at every output");
        clear_arrivals();
        log_on = 1'b1;
        for (int round = 0; round < 7; round++) begin
            pairs[0][0] = round;
            pairs[0][1] = 7;
            for (int k = 1; k < 4; k++) begin
                pairs[k][0] = (round + k) % 7;
                pairs[k][1] = (round + 7 - k) % 7;
            end
            for (int shift = 0; shift < 8; shift++) begin
                for (int side = 0; side < 2; side++) begin
                    start = int'(cycle) + 3;
                    for (int n = 0; n < 2; n++) begin
                        for (int k = 0; k < 4; k++) begin
                            for (int tile = 0; tile < 2; tile++) begin
                                first = 2 * pairs[k][1 - side] + tile;
                                second = 2 * pairs[k][side] + tile;
                                dest = (2 * k + shift) % 8 + 8 * tile;
                                script_packet(n, second, start, dest, 1, 0);
                                script_packet(n, first, start + 2, dest, 1, 0);
                                script_packet(n, second, start + 2, dest, 1, 0);
                                checks.push_back({1'(n), 4'(dest), 4'(first), 4'(second), 32'(start + 2)});
                            end
                        end
                    end
                    wait_until(start + 3);
                end
            end
        end
        cycles(20);
        log_on = 1'b0;
        foreach (checks[i]) begin
            index_first = find_arrival(checks[i].net, checks[i].port, checks[i].first, checks[i].sent);
            index_second = find_arrival(checks[i].net, checks[i].port, checks[i].second, checks[i].sent);
            if (index_first < 0 || index_second < 0)
                fail($sformatf("net %0d tie at port %0d sent at %0d did not arrive", checks[i].net, checks[i].port, checks[i].sent));
            else if (index_first > index_second)
                fail($sformatf("net %0d tie at port %0d sent at %0d: source %0d went before the less recently granted source %0d",
                               checks[i].net, checks[i].port, checks[i].sent, checks[i].second, checks[i].first));
        end
        clear_arrivals();
    endtask

    // At one first-stage input, the head behind a flit just granted and a flit arriving for another
    // output both have compares not yet registered in the same cycle, so the least recently granted
    // output goes first. Another input holds the granted output for a few cycles, which sets the
    // timing. Every input meets every pair of outputs in all four first-stage tiles.
    task automatic check_fresh_ties();
        fresh_tie_t checks [$];
        int pairs [4][2];
        int start;
        int source;
        int holder;
        int low;
        int high;
        int index_low;
        int index_high;

        note("least recently granted output between two new heads");
        clear_arrivals();
        log_on = 1'b1;
        for (int round = 0; round < 7; round++) begin
            pairs[0][0] = round;
            pairs[0][1] = 7;
            for (int k = 1; k < 4; k++) begin
                pairs[k][0] = (round + k) % 7;
                pairs[k][1] = (round + 7 - k) % 7;
            end
            for (int shift = 0; shift < 8; shift++) begin
                start = int'(cycle) + 3;
                for (int n = 0; n < 2; n++) begin
                    for (int tile = 0; tile < 2; tile++) begin
                        for (int k = 0; k < 4; k++) begin
                            source = 2 * ((shift + k) % 8) + tile;
                            holder = 2 * ((shift + k + 4) % 8) + tile;
                            low = (pairs[k][0] < pairs[k][1] ? pairs[k][0] : pairs[k][1]) + 8 * tile;
                            high = (pairs[k][0] < pairs[k][1] ? pairs[k][1] : pairs[k][0]) + 8 * tile;
                            script_packet(n, holder, start, high, 2, 3);
                            script_packet(n, source, start + 1, high, 1, 0);
                            script_packet(n, source, start + 2, high, 1, 0);
                            script_packet(n, source, start + 6, low, 1, 0);
                            checks.push_back({1'(n), 4'(source), 4'(low), 4'(high), 32'(start + 2)});
                        end
                    end
                end
                wait_until(start + 11);
            end
        end
        cycles(20);
        log_on = 1'b0;

        // The flit for the low output, sent four cycles later, leaves first
        foreach (checks[i]) begin
            index_low = find_arrival(checks[i].net, checks[i].early_port, checks[i].source, checks[i].late_sent + 4);
            index_high = find_arrival(checks[i].net, checks[i].late_port, checks[i].source, checks[i].late_sent);
            if (index_low < 0 || index_high < 0)
                fail($sformatf("net %0d source %0d: a flit of the new-head tie did not arrive", checks[i].net, checks[i].source));
            else if (arrivals[checks[i].net][checks[i].early_port][index_low].cycle
                     >= arrivals[checks[i].net][checks[i].late_port][index_high].cycle)
                fail($sformatf("net %0d source %0d: the head for port %0d, behind a flit granted just before, went ahead of the new head for port %0d",
                               checks[i].net, checks[i].source, checks[i].late_port, checks[i].early_port));
        end
        clear_arrivals();
    endtask

    // One input of a first-stage tile queues a head for each of four outputs that other inputs hold
    // with open packets. The outputs are released together, and the heads leave one a cycle, oldest
    // first, with equal ages in least-recently-granted order. The outputs were granted to the input
    // in reverse order just before, so age and LRG order disagree. Below DEPTH 4 the buffer holds
    // three heads, and eleven groups of three outputs take in every pair. All four first-stage
    // tiles run at once. Tile 0 of a network holds toward ports 0 to 7 and sends its heads to
    // ports 8 to 15, and tile 1 the other way round, so the heads of each tile pass the second
    // stage just after the other tile's holders.
    task automatic check_input_order(bit tied);
        int quads [6][4];
        int triples [11][3];
        int group_count;
        int outputs [4];
        int stamps [4];
        int seen [4];
        int order [4];
        int width;
        int start;
        int holder;
        int index;
        int step;
        int hold_gap;
        int hold_side;
        int head_side;
        bit missing;

        quads = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{0, 1, 4, 5}, '{2, 3, 6, 7}, '{0, 1, 6, 7}, '{2, 3, 4, 5}};
        triples = '{'{0, 1, 2}, '{0, 2, 4}, '{0, 3, 5}, '{0, 6, 7}, '{1, 2, 7}, '{1, 3, 5}, '{1, 4, 6}, '{2, 3, 6},
                    '{2, 4, 5}, '{3, 4, 7}, '{5, 6, 7}};
        width = depth < 4 ? depth : 4;
        group_count = width < 4 ? 11 : 6;
        hold_gap = 8;
        note(tied ? "input order of heads with equal ages" : "input order of heads by age");
        // Ties need heads stamped in one tick, so the counter runs slowly here
        if (tied)
            write_age_tick(255);
        log_on = 1'b1;
        for (int input_port = 0; input_port < 8; input_port++) begin
            for (int group = 0; group < group_count; group++) begin
                for (int direction = 0; direction < 2; direction++) begin
                    clear_arrivals();
                    for (int j = 0; j < width; j++) begin
                        index = direction == 0 ? j : width - 1 - j;
                        outputs[j] = width < 4 ? triples[group][index] : quads[group][index];
                    end
                    start = int'(cycle) + 3;
                    for (int n = 0; n < 2; n++) begin
                        for (int tile = 0; tile < 2; tile++) begin
                            hold_side = 8 * tile;
                            head_side = 8 - 8 * tile;

                            // Grants in reverse order
                            for (int j = 0; j < width; j++)
                                script_packet(n, 2 * input_port + tile, start + 2 * j, outputs[width - 1 - j] + head_side, 1, 0);

                            // Holders, then the heads
                            for (int j = 0; j < width; j++) begin
                                holder = (input_port + 1 + j) % 8;
                                script_packet(n, 2 * holder + tile, start + 10, outputs[j] + hold_side, 3, hold_gap);
                            end
                            for (int j = 0; j < width; j++)
                                script_packet(n, 2 * input_port + tile, start + 13 + j, outputs[j] + head_side, 1, 0);
                        end
                    end
                    wait_until(start + hold_gap + 30);

                    for (int n = 0; n < 2; n++) begin
                        for (int tile = 0; tile < 2; tile++) begin
                            head_side = 8 - 8 * tile;
                            missing = 1'b0;
                            for (int j = 0; j < width; j++) begin
                                index = find_arrival(n, outputs[j] + head_side, 2 * input_port + tile, start + 13 + j);
                                if (index < 0) begin
                                    missing = 1'b1;
                                end else begin
                                    seen[j] = int'(arrivals[n][outputs[j] + head_side][index].cycle);
                                    stamps[j] = int'(arrivals[n][outputs[j] + head_side][index].flit[63:54]);
                                end
                            end
                            if (missing) begin
                                fail($sformatf("net %0d source %0d: a head of the order round did not arrive", n, 2 * input_port + tile));
                                continue;
                            end

                            // Older first, then the output granted longest ago (higher j)
                            for (int j = 0; j < width; j++)
                                order[j] = j;
                            for (int a = 0; a < width; a++) begin
                                for (int b = a + 1; b < width; b++) begin
                                    step = (stamps[order[b]] - stamps[order[a]]) & 1023;
                                    if ((step > 512) || (step == 0 && order[b] > order[a])) begin
                                        index = order[a];
                                        order[a] = order[b];
                                        order[b] = index;
                                    end
                                end
                            end
                            for (int k = 1; k < width; k++) begin
                                if (seen[order[k]] != seen[order[k - 1]] + 1)
                                    fail($sformatf("net %0d source %0d: head for output %0d (stamp %0d) left at %0d, head for output %0d (stamp %0d) at %0d",
                                                   n, 2 * input_port + tile, outputs[order[k - 1]], stamps[order[k - 1]], seen[order[k - 1]],
                                                   outputs[order[k]], stamps[order[k]], seen[order[k]]));
                            end
                        end
                    end
                end
            end
        end
        log_on = 1'b0;
        clear_arrivals();
        if (tied)
            write_age_tick(0);
    endtask

    // Two inputs of each first-stage tile queue a head behind an output that another input holds
    // for longer than saturation, and two younger heads behind two more held outputs. The outputs
    // are released together, and each input sends its saturated head before its younger ones. The
    // saturated head of one input shares its output with a younger head of the other. Over the
    // rounds every input is tested, with its saturated head at an output below and above the others.
    task automatic check_saturated_order();
        pair_check_t checks [$];
        int hold;
        int start;
        int tested [2];
        int saturated_output [2];
        int young_output [2][2];
        int holder;
        int first;
        int second;

        note("saturated heads leave an input before younger ones");
        hold = SATURATED + 30;
        clear_arrivals();
        log_on = 1'b1;
        for (int round = 0; round < 4; round++) begin
            start = int'(cycle) + 3;
            tested[0] = round;
            tested[1] = round + 4;
            saturated_output[0] = (round + 3) % 8;
            saturated_output[1] = (round + 7) % 8;
            young_output[0][0] = (round + 7) % 8;
            young_output[0][1] = (round + 1) % 8;
            young_output[1][0] = (round + 3) % 8;
            young_output[1][1] = (round + 5) % 8;
            for (int n = 0; n < 2; n++) begin
                for (int tile = 0; tile < 2; tile++) begin
                    // Holders on the four outputs of one parity, from inputs that are not tested
                    for (int k = 0; k < 4; k++) begin
                        holder = (round + 1 + k + (k == 3 ? 1 : 0)) % 8;
                        script_packet(n, 2 * holder + tile, start, (round + 3 + 2 * k) % 8 + 8 * tile, 2, hold);
                    end
                    for (int side = 0; side < 2; side++) begin
                        script_packet(n, 2 * tested[side] + tile, start + 2, saturated_output[side] + 8 - 8 * tile, 1, 0);
                        for (int j = 0; j < 2; j++) begin
                            script_packet(n, 2 * tested[side] + tile, start + hold - 30 + j, young_output[side][j] + 8 - 8 * tile, 1, 0);
                            checks.push_back({1'(n), 4'(2 * tested[side] + tile), 4'(saturated_output[side] + 8 - 8 * tile),
                                              32'(start + 2), 4'(young_output[side][j] + 8 - 8 * tile), 32'(start + hold - 30 + j)});
                        end
                    end
                end
            end
            wait_until(start + hold + 40);
        end
        cycles(20);
        log_on = 1'b0;
        foreach (checks[i]) begin
            first = find_arrival(checks[i].net, checks[i].first_port, checks[i].source, checks[i].first_sent);
            second = find_arrival(checks[i].net, checks[i].second_port, checks[i].source, checks[i].second_sent);
            if (first < 0 || second < 0)
                fail($sformatf("net %0d source %0d: a head of the saturation round did not arrive", checks[i].net, checks[i].source));
            else if (arrivals[checks[i].net][checks[i].first_port][first].cycle
                     >= arrivals[checks[i].net][checks[i].second_port][second].cycle)
                fail($sformatf("net %0d source %0d: the younger head for port %0d left before the saturated head for port %0d",
                               checks[i].net, checks[i].source, checks[i].second_port, checks[i].first_port));
        end
        clear_arrivals();
    endtask

    // In each first-stage tile, two groups of four inputs stream single flits to one output each
    // while one input of each group sends a write. Once the write is the oldest head, nothing
    // younger from its tile passes it. Every input writes to every output. In the first pass the
    // sinks are slow and each tile has its own sinks. In the other passes both tiles share fast
    // sinks, so the second stage alternates between them and passes on any gap inside a packet.
    task automatic check_claims();
        int writer [2];
        int output_of [2];
        int len;
        int sink;
        int source;
        int write_sent;
        int write_seen;
        int last_before;
        int passed;
        int waited;
        int start_values [2][2][8];
        bit found;
        bit shared;

        note("claimed outputs for every input and output");
        strict_stream = 1'b1;
        start_stage_two_blocked(start_values);
        for (int pass = 0; pass < 3; pass++) begin
            len = pass == 1 ? 2 : 3;
            shared = pass > 0;
            for (int base = 0; base < 4; base++) begin
                for (int output_port = 0; output_port < 8; output_port++) begin
                    clear_arrivals();
                    log_on = 1'b1;
                    for (int n = 0; n < 2; n++) begin
                        gen_len_min[n] = 1;
                        gen_len_max[n] = 1;
                        for (int tile = 0; tile < 2; tile++) begin
                            for (int g = 0; g < 2; g++) begin
                                writer[g] = (base + 4 * g + pass) % 8;
                                output_of[g] = (output_port + 4 * g) % 8;
                                sink = output_of[g] + (shared ? 0 : 8 * tile);
                                consume_period[n][sink] = shared ? 0 : 2;
                                for (int offset = -1; offset <= 2; offset++) begin
                                    if (offset != 0) begin
                                        source = 2 * ((writer[g] + offset + 8) % 8) + tile;
                                        gen_permille[n][source] = 1000;
                                        gen_dest[n][source] = sink;
                                    end
                                end
                            end
                        end
                    end
                    cycles(40);
                    for (int n = 0; n < 2; n++) begin
                        for (int tile = 0; tile < 2; tile++) begin
                            for (int g = 0; g < 2; g++)
                                queue_packet(n, 2 * writer[g] + tile, output_of[g] + (shared ? 0 : 8 * tile), len, OP_WRITE, 0, 1'b0);
                        end
                    end

                    // Every write delivered
                    found = 1'b0;
                    for (waited = 0; waited < 400 && !found; waited++) begin
                        cycles(1);
                        found = 1'b1;
                        for (int n = 0; n < 2; n++) begin
                            for (int tile = 0; tile < 2; tile++) begin
                                for (int g = 0; g < 2; g++)
                                    found &= find_write(n, output_of[g] + (shared ? 0 : 8 * tile), 2 * writer[g] + tile, len) >= 0;
                            end
                        end
                    end
                    if (!found)
                        fail($sformatf("a %0d-flit write of round %0d.%0d never arrived", len, base, output_port));

                    for (int n = 0; n < 2 && found; n++) begin
                        for (int tile = 0; tile < 2; tile++) begin
                            for (int g = 0; g < 2; g++) begin
                                sink = output_of[g] + (shared ? 0 : 8 * tile);
                                source = 2 * writer[g] + tile;
                                index_write(n, sink, source, len, write_sent, write_seen);
                                last_before = -1;
                                passed = 0;
                                foreach (arrivals[n][sink][i]) begin
                                    if (int'(arrivals[n][sink][i].src) % 2 != tile)
                                        continue;
                                    if (int'(arrivals[n][sink][i].cycle) < write_seen) begin
                                        last_before = int'(arrivals[n][sink][i].cycle);
                                        if (int'(arrivals[n][sink][i].sent) > write_sent + 2)
                                            fail($sformatf("net %0d: flit from %0d sent at %0d overtook the write from %0d sent at %0d",
                                                           n, arrivals[n][sink][i].src, arrivals[n][sink][i].sent, source, write_sent));
                                    end
                                    if (int'(arrivals[n][sink][i].cycle) > write_seen && int'(arrivals[n][sink][i].sent) + 2 < write_sent)
                                        passed += 1;
                                end
                                if (passed > 2)
                                    fail($sformatf("net %0d: the write from %0d passed %0d older flits", n, source, passed));
                                if (!shared && last_before >= 0 && write_seen - last_before > 12)
                                    fail($sformatf("net %0d: the write from %0d left %0d cycles after the last older flit",
                                                   n, source, write_seen - last_before));
                            end
                        end
                    end
                    stop_traffic();
                    drain_traffic(1000, "claimed outputs");
                end
            end
        end
        log_on = 1'b0;
        clear_arrivals();
        strict_stream = 1'b0;
        check_stage_two_blocked(start_values);
    endtask

    // An output held by a packet is released with two credits left, and a 3-flit write
    // that lacks credits waits there. The write may claim the output only once the hold has
    // ended and it is the oldest head, and the claim takes effect a cycle later, so a younger
    // single flit still leaves in that cycle. In the first rounds an older single flit leaves
    // first at the release, and in the next ones the write is the oldest head throughout the
    // hold. Then a 2-flit packet starts in the cycle in which the write claims the output, so
    // the output is held and claimed at once, and a younger single flit waits for the write.
    // In the last rounds the write reaches the tile in the last cycle of the hold, and every
    // input writes to every output of all four first-stage tiles.
    task automatic check_claim_timing();
        order_check_t checks [$];
        int start;
        int holder;
        int oldest;
        int writer;
        int single;
        int port;
        int early;
        int late;
        int gap;
        int pair;

        // The holder leaves two credits only when it is one flit shorter than the buffer
        if (depth > 4) begin
            note($sformatf("claim timing not checked at DEPTH %0d", depth));
            return;
        end
        note("claim timing at the end of a hold");
        gap = 6;
        clear_arrivals();
        log_on = 1'b1;

        // Hold with a gap, then an older single flit, the write and a younger single flit
        for (int output_port = 0; output_port < 8; output_port++) begin
            start = int'(cycle) + 3;
            for (int n = 0; n < 2; n++) begin
                for (int tile = 0; tile < 2; tile++) begin
                    holder = 2 * output_port + tile;
                    single = 2 * ((output_port + 1) % 8) + tile;
                    writer = 2 * ((output_port + 2) % 8) + tile;
                    oldest = 2 * ((output_port + 3) % 8) + tile;
                    port = output_port + 8 * tile;
                    script_packet(n, holder, start, port, depth - 1, gap);
                    script_packet(n, oldest, start + 1, port, 1, 0);
                    script_packet(n, writer, start + 2, port, 3, 0);
                    script_packet(n, single, start + 3, port, 1, 0);
                    checks.push_back({1'(n), 4'(port), 4'(oldest), 32'(start + 1), 4'(single), 32'(start + 3)});
                    checks.push_back({1'(n), 4'(port), 4'(single), 32'(start + 3), 4'(writer), 32'(start + 2)});
                end
            end
            wait_until(start + gap + 30);
        end

        // Hold with a gap, the write as the oldest head while the output is held, then a younger
        // single flit, for every input and output
        for (int pass = 0; pass < 8; pass++) begin
            for (int output_port = 0; output_port < 8; output_port++) begin
                start = int'(cycle) + 3;
                for (int n = 0; n < 2; n++) begin
                    for (int tile = 0; tile < 2; tile++) begin
                        writer = (output_port + pass) % 8;
                        holder = 2 * ((writer + 3) % 8) + tile;
                        single = 2 * ((writer + 5) % 8) + tile;
                        writer = 2 * writer + tile;
                        port = output_port + 8 * tile;
                        script_packet(n, holder, start, port, depth - 1, gap);
                        script_packet(n, writer, start + 1, port, 3, 0);
                        script_packet(n, single, start + 2, port, 1, 0);
                        checks.push_back({1'(n), 4'(port), 4'(single), 32'(start + 2), 4'(writer), 32'(start + 1)});
                    end
                end
                wait_until(start + gap + 30);
            end
        end

        // Hold with a gap, then the write, a 2-flit packet and a younger single flit
        for (int output_port = 0; output_port < 8; output_port++) begin
            start = int'(cycle) + 3;
            for (int n = 0; n < 2; n++) begin
                for (int tile = 0; tile < 2; tile++) begin
                    holder = 2 * output_port + tile;
                    writer = 2 * ((output_port + 2) % 8) + tile;
                    pair = 2 * ((output_port + 4) % 8) + tile;
                    single = 2 * ((output_port + 6) % 8) + tile;
                    port = output_port + 8 * tile;
                    script_packet(n, holder, start, port, depth - 1, gap);
                    script_packet(n, writer, start + 1, port, 3, 0);
                    script_packet(n, pair, start + 2, port, 2, 0);
                    script_packet(n, single, start + 4, port, 1, 0);
                    checks.push_back({1'(n), 4'(port), 4'(pair), 32'(start + 2), 4'(writer), 32'(start + 1)});
                    checks.push_back({1'(n), 4'(port), 4'(writer), 32'(start + 1), 4'(single), 32'(start + 4)});
                end
            end
            wait_until(start + gap + 40);
        end

        // Hold without a gap, with the write arriving inside it, at two outputs of a tile at once
        for (int pass = 0; pass < 4; pass++) begin
            for (int output_port = 0; output_port < 8; output_port++) begin
                start = int'(cycle) + 3;
                for (int n = 0; n < 2; n++) begin
                    for (int tile = 0; tile < 2; tile++) begin
                        for (int side = 0; side < 2; side++) begin
                            writer = (output_port + 2 * pass + side) % 8;
                            holder = 2 * ((writer + 2) % 8) + tile;
                            single = 2 * ((writer + 4) % 8) + tile;
                            writer = 2 * writer + tile;
                            port = (output_port + 4 * side) % 8 + 8 * tile;
                            script_packet(n, holder, start, port, depth - 1, 0);
                            script_packet(n, writer, start + 1, port, 3, 0);
                            script_packet(n, single, start + 2, port, 1, 0);
                            checks.push_back({1'(n), 4'(port), 4'(single), 32'(start + 2), 4'(writer), 32'(start + 1)});
                        end
                    end
                end
                wait_until(start + 28);
            end
        end
        log_on = 1'b0;

        foreach (checks[i]) begin
            early = find_arrival(checks[i].net, checks[i].port, checks[i].early_source, checks[i].early_sent);
            late = find_arrival(checks[i].net, checks[i].port, checks[i].late_source, checks[i].late_sent);
            if (early < 0 || late < 0)
                fail($sformatf("net %0d port %0d: a flit of the claim timing round did not arrive", checks[i].net, checks[i].port));
            else if (early > late)
                fail($sformatf("net %0d port %0d: the flit from %0d sent at %0d arrived after the flit from %0d sent at %0d",
                               checks[i].net, checks[i].port, checks[i].early_source, checks[i].early_sent,
                               checks[i].late_source, checks[i].late_sent));
        end
        clear_arrivals();
    endtask

    function automatic int find_write(int net, int port, int src, int len);
        foreach (arrivals[net][port][i]) begin
            if (int'(arrivals[net][port][i].src) == src && int'(arrivals[net][port][i].flit[69:68]) == len)
                return i;
        end
        return -1;
    endfunction

    function automatic void index_write(int net, int port, int src, int len, output int sent, output int seen);
        int i;
        i = find_write(net, port, src, len);
        sent = int'(arrivals[net][port][i].sent);
        seen = int'(arrivals[net][port][i].cycle);
    endfunction

    // The probe from cluster 1 must not starve behind a saturated stream
    task automatic check_slow_credit(int probe);
        int probe_wait;
        if (probe < 0) begin
            fail("cluster 1 never reached the slow slice");
            return;
        end
        probe_wait = int'(watch_log[probe].cycle - watch_log[probe].sent);
        if (probe_wait > SATURATED + 3 * 45 + 40)
            fail($sformatf("cluster 1 waited %0d cycles at the slow slice", probe_wait));
        $display("age: cluster 1 served after %0d cycles behind the stream", probe_wait);
    endtask

    // Flits of one packet leave in consecutive cycles, and a 3-flit write waits only for its elders
    task automatic test_held();
        int write_sent;
        int write_seen;
        int last_before;
        int passed;
        bit found;

        strict_stream = 1'b1;
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        for (int round = 0; round < 300; round++) begin
            for (int p = 0; p < PORTS; p++) begin
                if (packet_queue[NET_REQ][p].size() < 2)
                    queue_packet(NET_REQ, p, p % 4, 1 + (p + round) % 3, OP_WRITE, 0, 1'b1);
                if (packet_queue[NET_RSP][p].size() < 2)
                    queue_packet(NET_RSP, p, (p * 5) % 4, 1 + (p + round) % 3, OP_READ, 0, 1'b1);
            end
            cycles(2);
        end
        drain_traffic(1500, "held packets");

        strict_stream = 1'b0;

        // Seven inputs of tile u_req_s1_0 flood slice 0 while cluster 0 sends a 3-flit write
        note("3-flit write against seven single-flit streams");
        watch_on = 1'b1;
        watch_net = NET_REQ;
        watch_port = 0;
        for (int trial = 0; trial < 3; trial++) begin
            watch_log.delete();
            consume_period[NET_REQ][0] = 2;
            for (int k = 1; k < 8; k++) begin
                gen_permille[NET_REQ][2 * k] = 1000;
                gen_dest[NET_REQ][2 * k] = 0;
            end
            gen_len_min[NET_REQ] = 1;
            gen_len_max[NET_REQ] = 1;
            cycles(120 + 17 * trial);
            queue_packet(NET_REQ, 0, 0, 3, OP_WRITE, 0, 1'b0);
            cycles(2);
            found = 1'b0;
            for (int waited = 0; waited < 400 && !found; waited++) begin
                foreach (watch_log[i]) begin
                    if (watch_log[i].src == 4'd0 && watch_log[i].flit[69:68] == 2'd3)
                        found = 1'b1;
                end
                if (!found)
                    cycles(1);
            end
            if (!found) begin
                fail("the 3-flit write never reached slice 0");
                break;
            end
            write_sent = -1;
            write_seen = -1;
            last_before = -1;
            foreach (watch_log[i]) begin
                if (write_seen < 0) begin
                    if (watch_log[i].src == 4'd0 && watch_log[i].flit[69:68] == 2'd3) begin
                        write_sent = int'(watch_log[i].sent);
                        write_seen = int'(watch_log[i].cycle);
                    end else begin
                        last_before = int'(watch_log[i].cycle);
                    end
                end
            end
            passed = 0;
            foreach (watch_log[i]) begin
                if (int'(watch_log[i].cycle) < write_seen && int'(watch_log[i].sent) > write_sent + 2)
                    fail($sformatf("flit from cluster %0d sent at %0d overtook the write sent at %0d",
                                   watch_log[i].src, watch_log[i].sent, write_sent));
                if (int'(watch_log[i].cycle) > write_seen && int'(watch_log[i].sent) + 2 < write_sent)
                    passed += 1;
            end
            // A head counts as youngest in its first cycle, so the write may take the claim from one such head
            if (passed > 2)
                fail($sformatf("the write passed %0d older flits", passed));
            if (last_before >= 0 && write_seen - last_before > 12)
                fail($sformatf("the write left %0d cycles after the last older flit", write_seen - last_before));
            $display("held: write waited %0d cycles, %0d after the last older flit", write_seen - write_sent,
                     write_seen - last_before);
            stop_traffic();
            drain_traffic(1000, "held write");
        end
        watch_on = 1'b0;
        check_claims();
        check_claim_timing();
        check_in_blocked(NET_REQ);
        check_in_blocked(NET_RSP);
    endtask

    // STARVED HEADER
    // Two inputs of one tile, A and B, contend for output X. B streams single flits to X's endpoint,
    // which takes one every period cycles, and A sends a 2-flit packet to another output Y once a
    // period and, once, a single flit to X. At one phase of the credit return, A is inside a packet
    // in every cycle in which X is open and short of credits, and with release 1.1's claim B's
    // younger head claims X each time. Every phase is run against the waiting bound.
    // The period is 5 and not the model's 2, because A keeps only two credits beside the waiting
    // head and output Y gets each credit back five cycles after its grant. At the second stage
    // it is 6, the shortest at which release 1.1's claim starves the head there (of 3 to 10,
    // where 3 and 4 are shorter than the credit loops that A's packets cross).
    // At the first stage A and B are endpoints 0 and 2, inputs 0 and 1 of the first-stage tile 0
    // (u_req_s1_0 or u_rsp_s1_0), X leads to endpoint 0 and Y to endpoint 1. At the second stage A
    // and B are endpoints 0 and 1, which reach the second-stage tile 0 (u_req_s2_0 or u_rsp_s2_0) on
    // its inputs 0 and 1 through output 0 of each first-stage tile, X is its output 0 (endpoint 0)
    // and Y its output 4 (endpoint 8). A and B meet nowhere else.
    int starve_cases;
    int starve_passed;
    int starve_longest;

    // Names by if, since a conditional of two string literals pads the shorter one
    function automatic string net_name(int net);
        if (net == NET_REQ)
            return "request";
        return "reply";
    endfunction

    function automatic string source_kind(int net);
        if (net == NET_REQ)
            return "cluster";
        return "slice";
    endfunction

    function automatic string sink_kind(int net);
        if (net == NET_REQ)
            return "slice";
        return "cluster";
    endfunction

    function automatic string starve_tile(int net, int stage);
        if (net == NET_REQ)
            return $sformatf("u_req_s%0d_0", stage);
        return $sformatf("u_rsp_s%0d_0", stage);
    endfunction

    task automatic starve_case(int net, int stage, int phase, int period);
        string source_name;
        string sink_name;
        string where;
        int a_port;
        int b_port;
        int x_dest;
        int y_dest;
        int bound;
        int start;
        int tick;
        int probe_sent;
        int waited;
        int probe;
        bit starved;

        source_name = source_kind(net);
        sink_name = sink_kind(net);
        a_port = 0;
        b_port = stage == 1 ? 2 : 1;
        x_dest = 0;
        y_dest = stage == 1 ? 1 : 8;
        where = $sformatf("%s %0d (%s input 0) waited", source_name, a_port, starve_tile(net, stage));
        bound = 512 + 2 * period + 16;
        starve_cases += 1;
        watch_on = 1'b1;
        watch_net = net;
        watch_port = x_dest;
        watch_log.delete();
        set_consume(net, 1000);
        consume_period[net][x_dest] = period;
        gen_len_min[net] = 1;
        gen_len_max[net] = 1;
        gen_permille[net][b_port] = 1000;
        gen_dest[net][b_port] = x_dest;
        start = int'(cycle) + 2 * period;
        start -= (start - phase) % period;
        probe_sent = start + 16 * period + 2;
        probe = -1;
        tick = start;

        // Packets to Y, with the probe to X between two of them
        while (probe < 0 && int'(cycle) - probe_sent <= bound) begin
            script_packet(net, a_port, tick, y_dest, 2, 0);
            if (tick + 2 == probe_sent)
                script_packet(net, a_port, probe_sent, x_dest, 1, 0);
            tick += period;
            wait_until(tick - 1);
            foreach (watch_log[i]) begin
                if (int'(watch_log[i].src) == a_port)
                    probe = i;
            end
        end
        starved = probe < 0;
        if (starved)
            fail($sformatf("header starved: %s %0d cycles for %s %0d (output 0) at phase %0d, bound %0d",
                           where, int'(cycle) - probe_sent, sink_name, x_dest, phase, bound));
        stop_traffic();
        drain_traffic(2000, "starve");

        foreach (watch_log[i]) begin
            if (int'(watch_log[i].src) == a_port)
                probe = i;
        end
        if (probe < 0) begin
            fail($sformatf("phase %0d: the header from %s %0d never reached %s %0d", phase, source_name, a_port,
                           sink_name, x_dest));
        end else begin
            // The arrival is logged in the cycle after the flit was on the egress port
            waited = int'(watch_log[probe].cycle) - 1 - probe_sent;
            if (net == NET_REQ && stage == 1)
                $display("starve: phase %0d, the header from cluster 0 reached slice 0 after %0d cycles", phase, waited);
            else
                $display("starve: %s network, stage %0d (%s), phase %0d, the header from %s %0d reached %s %0d after %0d cycles",
                         net_name(net), stage, starve_tile(net, stage), phase, source_name,
                         a_port, sink_name, x_dest, waited);
            if (waited > starve_longest)
                starve_longest = waited;
            if (waited > bound && !starved)
                fail($sformatf("header starved: %s %0d cycles for %s %0d (output 0) at phase %0d, bound %0d",
                               where, waited, sink_name, x_dest, phase, bound));
            else if (!starved)
                starve_passed += 1;
        end
        watch_on = 1'b0;
    endtask

    // A claim binds until its own header is granted, even against an older header that reaches
    // the tile later, as at the second stage, where a header arrives with the age it gathered at
    // the first. At the second-stage tile 0, endpoint 0's 3-flit write claims output 0 (endpoint
    // 0, holding its buffer full), while the older single flit from endpoint 1 waits at the first
    // stage, whose output 0 has no credits because endpoint 3's flits for endpoint 8 (also
    // holding) fill the second-stage input. Endpoint 8 then takes its flits, the single flit
    // reaches the second stage behind the claim, and endpoint 0 takes its flits: the write must
    // reach endpoint 0 first. A claim that moves to the older header lets the single flit go first.
    task automatic starve_claim_binds(int net, output bit passed);
        int write_index;
        int single_index;
        passed = 1'b0;
        clear_arrivals();
        log_on = 1'b1;
        set_consume(net, 1000);
        rx_hold[net][0] = 1'b1;
        rx_hold[net][8] = 1'b1;
        for (int k = 0; k < 6; k++)
            queue_packet(net, 3, 8, 1, OP_READ, 0, 1'b0);
        for (int k = 0; k < 3; k++)
            queue_packet(net, 0, 0, 1, OP_READ, 0, 1'b0);
        cycles(40);
        queue_packet(net, 1, 0, 1, OP_READ, 0, 1'b0);
        cycles(20);
        queue_packet(net, 0, 0, 3, OP_WRITE, 0, 1'b0);
        cycles(30);
        rx_hold[net][8] = 1'b0;
        cycles(40);
        rx_hold[net][0] = 1'b0;
        drain_traffic(1000, "starve, claim");
        log_on = 1'b0;
        write_index = -1;
        single_index = -1;
        foreach (arrivals[net][0][k]) begin
            if (arrivals[net][0][k].src == 4'd0 && arrivals[net][0][k].flit[69:68] == 2'd3)
                write_index = k;
            if (arrivals[net][0][k].src == 4'd1)
                single_index = k;
        end
        if (write_index < 0 || single_index < 0)
            fail($sformatf("starve, claim: the write or the single flit never reached %s 0", sink_kind(net)));
        else if (single_index < write_index)
            fail($sformatf("starve, claim: the older single flit from %s 1 passed the write that claimed %s (output 0)",
                           source_kind(net), starve_tile(net, 2)));
        else
            passed = 1'b1;
    endtask

    // Both networks, both stages, every phase of the credit return
    task automatic test_starve();
        bit bound_claims [2];
        int period [3];
        int only_stage;
        period[1] = 5;
        period[2] = 6;
        only_stage = 0;
        if ($value$plusargs("starve_period=%d", period[2]))
            period[1] = period[2];
        if ($value$plusargs("starve_stage=%d", only_stage))
            ;
        starve_cases = 0;
        starve_passed = 0;
        starve_longest = 0;
        for (int phase = 0; phase < period[1] && only_stage != 2; phase++)
            starve_case(NET_REQ, 1, phase, period[1]);
        for (int stage = 1; stage <= 2; stage++) begin
            for (int net = 0; net < 2; net++) begin
                if ((net == NET_REQ && stage == 1) || (only_stage != 0 && stage != only_stage))
                    continue;
                for (int phase = 0; phase < period[stage]; phase++)
                    starve_case(net, stage, phase, period[stage]);
            end
        end
        for (int net = 0; net < 2; net++)
            starve_claim_binds(net, bound_claims[net]);
        $display("starve: %0d of %0d cases within the bound (%0d cycles at the first stage, %0d at the second, both networks, every phase), longest wait %0d cycles; a claim at the second stage held against a later, older header on %0d of 2 networks",
                 starve_passed, starve_cases, 512 + 2 * period[1] + 16, 512 + 2 * period[2] + 16, starve_longest,
                 int'(bound_claims[0]) + int'(bound_claims[1]));
    endtask

    // GAPS INSIDE A PACKET
    // Endpoint 2 (input 1 of the first-stage tile 0) streams single flits to endpoint 0, which takes
    // one every period cycles, so output 0 of the tile is short of credits. Endpoint 0 (input 0)
    // then leaves a gap of gap cycles between the header and the data of one packet:
    // - claim: a single flit to endpoint 0, then a 2-flit packet to endpoint 1 with the gap. The
    //   single flit's header claims output 0 while its input is inside the packet, and the claim
    //   waits for the gap (the gap of the claiming input's packet, and of the header's own input).
    // - hold: a 3-flit packet to endpoint 0 with the gap, which holds output 0 through the gap.
    // Every header that reaches endpoint 0 must do so within the bound of Interface plus the gap,
    // and endpoint 2's stream must reach endpoint 0 again after the gap, within the bound.
    int gap_longest_wait;
    int gap_longest_idle;
    int gap_longest_resume;
    int gap_cases;
    int gap_passed;

    task automatic gap_case(int net, bit hold, int gap, int period);
        string name;
        string sink_name;
        int bound;
        int gap_end;
        int resume;
        int last;
        int idle;
        int waited;
        int longest;
        int errors;
        int y_port;

        if (hold)
            name = {net_name(net), " network, hold"};
        else
            name = {net_name(net), " network, claim"};
        sink_name = sink_kind(net);
        bound = 512 + 2 * period + 16;
        errors = error_count;
        gap_cases += 1;
        y_port = hold ? 0 : 1;
        clear_arrivals();
        log_on = 1'b1;
        set_consume(net, 1000);
        consume_period[net][0] = period;
        gen_len_min[net] = 1;
        gen_len_max[net] = 1;
        gen_permille[net][2] = 1000;
        gen_dest[net][2] = 0;
        cycles(60);
        if (hold) begin
            queue_packet(net, 0, 0, 3, OP_WRITE, gap, 1'b0);
        end else begin
            queue_packet(net, 0, 0, 1, OP_READ, 0, 1'b0);
            queue_packet(net, 0, 1, 2, OP_WRITE, gap, 1'b0);
        end
        cycles(gap + 200);
        stop_traffic();
        drain_traffic(2000, "gap");
        log_on = 1'b0;

        // The gap ends when endpoint 0 sends the first data flit of its packet
        gap_end = -1;
        foreach (arrivals[net][y_port][k]) begin
            if (gap_end < 0 && arrivals[net][y_port][k].src == 4'd0 && arrivals[net][y_port][k].flit[69:68] == 2'd0)
                gap_end = int'(arrivals[net][y_port][k].sent);
        end
        if (gap_end < 0) begin
            fail($sformatf("gap, %s: the packet with the gap never arrived", name));
            return;
        end
        resume = -1;
        last = -1;
        idle = 0;
        longest = 0;
        foreach (arrivals[net][0][k]) begin
            if (last >= 0 && int'(arrivals[net][0][k].cycle) - last > idle)
                idle = int'(arrivals[net][0][k].cycle) - last;
            last = int'(arrivals[net][0][k].cycle);
            if (arrivals[net][0][k].flit[69:68] != 2'd0) begin
                waited = int'(arrivals[net][0][k].cycle) - 1 - int'(arrivals[net][0][k].sent);
                if (waited > longest)
                    longest = waited;
                if (waited > bound + gap)
                    fail($sformatf("gap, %s: a header from %0d waited %0d cycles for %s 0, bound %0d plus the gap of %0d",
                                   name, arrivals[net][0][k].src, waited, sink_name, bound, gap));
            end
            if (resume < 0 && arrivals[net][0][k].src == 4'd2 && int'(arrivals[net][0][k].sent) > gap_end)
                resume = int'(arrivals[net][0][k].cycle) - 1 - gap_end;
        end
        if (resume < 0)
            fail($sformatf("gap, %s: the stream from 2 never reached %s 0 again after the gap", name, sink_name));
        else if (resume > bound)
            fail($sformatf("gap, %s: the stream from 2 reached %s 0 again %0d cycles after the gap ended, not within %0d",
                           name, sink_name, resume, bound));
        $display("gap: %s, a gap of %0d cycles; longest header wait %0d cycles (bound %0d + %0d), output idle up to %0d cycles, stream back %0d cycles after the gap",
                 name, gap, longest, bound, gap, idle, resume);
        if (longest > gap_longest_wait)
            gap_longest_wait = longest;
        if (idle > gap_longest_idle)
            gap_longest_idle = idle;
        if (resume > gap_longest_resume)
            gap_longest_resume = resume;
        if (error_count == errors)
            gap_passed += 1;
    endtask

    task automatic test_gap();
        int period;
        int gap;
        period = 5;
        gap = 60;
        gap_cases = 0;
        gap_passed = 0;
        gap_longest_wait = 0;
        gap_longest_idle = 0;
        gap_longest_resume = 0;
        for (int net = 0; net < 2; net++) begin
            gap_case(net, 1'b0, gap, period);
            gap_case(net, 1'b1, gap, period);
        end
        $display("gap: %0d of %0d cases pass, gaps of %0d cycles: longest header wait %0d cycles (bound %0d + %0d), output idle up to %0d cycles, stream back within %0d cycles",
                 gap_passed, gap_cases, gap, gap_longest_wait, 512 + 2 * period + 16, gap, gap_longest_idle,
                 gap_longest_resume);
    endtask

    // Uniform packets of 1 to 3 flits at every input, random destinations, sinks always taking.
    // One window of 1500 cycles moves by up to 3% from seed to seed with packets, so a throughput
    // comparison takes +window=20000 (up to 1.3% over four seeds) and the mean of several seeds.
    task automatic test_packets();
        longint start_count [2];
        int warm;
        int window;
        real request;
        real reply;
        warm = 300;
        window = 1500;
        if ($value$plusargs("window=%d", window))
            ;
        watchdog_cycles = int'(cycle) + warm + window + 3000;
        set_traffic(NET_REQ, 1000, 1, 3);
        set_traffic(NET_RSP, 1000, 1, 3);
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        cycles(warm);
        start_count[NET_REQ] = delivered[NET_REQ];
        start_count[NET_RSP] = delivered[NET_RSP];
        cycles(window);
        request = real'(delivered[NET_REQ] - start_count[NET_REQ]) / real'(window);
        reply = real'(delivered[NET_RSP] - start_count[NET_RSP]) / real'(window);
        // Figures of their own, so that the workload run's stay the bench's figures
        $display("FIGURE packets_request_flits_per_cycle %0.3f", request);
        $display("FIGURE packets_reply_flits_per_cycle %0.3f", reply);
        $display("packets: request %0.3f, reply %0.3f flits a cycle with packets of 1 to 3 flits", request, reply);
        drain_traffic(2000, "packets");
    endtask

    task automatic test_power();
        // Reads outstanding at every slice, finite reply queues
        note("drain with reads outstanding");
        for (int p = 0; p < PORTS; p++)
            respond[p] = 1'b1;
        reply_limit = 2;
        reply_len = 3;
        set_traffic(NET_REQ, 700, 1, 1);
        gen_op[NET_REQ] = OP_READ;
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 400);
        for (int p = 0; p < PORTS; p++) begin
            tx_delay[NET_REQ][p] = p % 4;
            tx_delay[NET_RSP][p] = (p + 1) % 4;
        end
        cycles(400);
        start_background();
        write_fab_ctrl(1'b0);
        wait_off(4000, "drain with reads outstanding");
        note("off");
        stop_traffic();

        // Early wake, remembered until the rail has cycled
        note("early wake while off");
        for (int t = 0; t < TILES; t++) begin
            expect_refused(1'b0, tile_address(t, REG_OUT_FLITS));
            expect_refused(1'b1, tile_address(t, REG_IN_BLOCKED));
        end
        tx_pause[NET_REQ] = 1'b1;
        tx_pause[NET_RSP] = 1'b1;
        write_fab_ctrl(1'b1);
        cycles(150);
        if (xb_ready || !xb_off_ready)
            fail("early wake acted on before the rail went down");
        set_power(1'b0);
        cycles(60);
        set_power(1'b1);
        wait_ready(400, "power-up after early wake");
        stop_background();
        check_reset_values();
        expect_read(ADDR_FAB_STATUS, 32'h0000_00b0, 32'hffff_fff0);

        // Replies left over from before the drain go out now
        tx_pause[NET_REQ] = 1'b0;
        tx_pause[NET_RSP] = 1'b0;
        set_consume(NET_RSP, 1000);
        cycles(200);
        for (int p = 0; p < PORTS; p++)
            respond[p] = 1'b0;
        drain_traffic(2000, "after first power-up");

        // Late packet starts on the falling xb_ready, two of them stalled 20 and 80 cycles
        note("drain with late packet starts");
        set_traffic(NET_RSP, 150, 1, 3);
        gen_op[NET_RSP] = OP_READ;
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        for (int p = 0; p < PORTS; p++)
            tx_delay[NET_REQ][p] = 1 + p % 3;
        force_stall_port = 5;
        force_long_stall_port = 8;
        forced_starts = 0;
        cycles(60);
        force_armed = 1'b1;
        start_background();
        write_fab_ctrl(1'b0);
        wait_off(2000, "drain with late starts");
        note("off");
        force_armed = 1'b0;
        if (forced_starts != PORTS)
            fail($sformatf("%0d of %0d late packets started", forced_starts, PORTS));
        stop_traffic();
        set_power(1'b0);
        cycles(40);
        set_power(1'b1);
        cycles(100);
        if (xb_ready)
            fail("power-up without FAB_CTRL.on");
        write_fab_ctrl(1'b1);
        wait_ready(400, "second power-up");
        stop_background();
        if (background_ok == 0 || background_refused == 0)
            fail($sformatf("background tile accesses: %0d served, %0d refused", background_ok, background_refused));
        $display("power: background tile accesses %0d served, %0d refused", background_ok, background_refused);
        for (int p = 0; p < PORTS; p++)
            force_cycle[p] = -1;
        expect_read(ADDR_FAB_STATUS, 32'h0000_00b0, 32'hffff_fff0);
        set_traffic(NET_REQ, 400, 1, 3);
        set_traffic(NET_RSP, 400, 1, 3);
        cycles(300);
        drain_traffic(2000, "after second power-up");
        check_out_flits();

        // Short power cycles with the tile accesses at a new phase each time
        note("short power cycles");
        for (int trial = 0; trial < 6; trial++) begin
            cycles(rand_below(40));
            start_background();
            write_fab_ctrl(1'b0);
            wait_off(500, "short drain");
            set_power(1'b0);
            cycles(10 + rand_below(10));
            set_power(1'b1);
            cycles(rand_below(20));
            write_fab_ctrl(1'b1);
            wait_ready(400, "short power-up");
            cycles(rand_below(40));
            stop_background();
        end
        $display("power: background tile accesses %0d served, %0d refused", background_ok, background_refused);
        set_traffic(NET_REQ, 400, 1, 3);
        set_traffic(NET_RSP, 400, 1, 3);
        cycles(100);
        drain_traffic(2000, "after short power cycles");
    endtask

    // Tile registers right after a power-up
    task automatic check_reset_values();
        for (int t = 0; t < TILES; t++) begin
            expect_read(tile_address(t, REG_OUT_FLITS + t), 32'd0, 32'hffff_ffff);
            expect_read(tile_address(t, REG_IN_BLOCKED + (t + 3) % 8), 32'd0, 32'hffff_ffff);
            expect_read(tile_address(t, REG_ERROR), 32'd0, 32'hffff_ffff);
            expect_read(tile_address(t, REG_STATUS), 32'(expected_status_idle(t)), 32'hffff_ffff);
            expect_read(tile_address(t, REG_PARAM), 32'(depth), 32'hffff_ffff);
        end
    endtask

    task automatic test_rail_loss();
        logic [31:0] rdata;
        bit error;
        bit aborted;
        set_traffic(NET_REQ, 500, 1, 3);
        set_traffic(NET_RSP, 500, 1, 3);
        set_consume(NET_REQ, 700);
        set_consume(NET_RSP, 700);
        // The loss falls at a later point of the tile read in every trial, so some trial meets
        // the read while the core side waits for the tile
        for (int trial = 0; trial < 16; trial++) begin
            set_traffic(NET_REQ, 500, 1, 3);
            set_traffic(NET_RSP, 500, 1, 3);
            cycles(60);
            fork
                apb_access(1'b0, tile_address(trial % TILES, REG_PARAM), 32'd0, rdata, error, aborted);
                begin
                    @(posedge apb_clk);
                    #(4.0 + 0.5 * trial);
                    set_power(1'b0);
                end
            join
            if (aborted)
                fail("tile access during the loss did not complete");
            if (error && rdata != 0)
                fail($sformatf("cancelled tile access returned %08h", rdata));
            if (!error && rdata != 32'(depth))
                fail($sformatf("tile access during the loss returned %08h", rdata));
            cycles(5);
            expect_quiet = 1'b1;
            cycles(40);
            expect_read(ADDR_FAB_STATUS, 32'h0000_0100, 32'hffff_ffb0);
            expect_refused(1'b0, tile_address(7 - trial % TILES, REG_STATUS));
            expect_write(ADDR_FAB_STATUS, 32'h0000_0100);
            expect_read(ADDR_FAB_STATUS, 32'h0000_0000, 32'hffff_ffb0);
            expect_quiet = 1'b0;
            set_power(1'b1);
            wait_ready(400, "power-up after the loss");
            expect_read(ADDR_FAB_STATUS, 32'h0000_00b0, 32'hffff_fff0);
        end
        cycles(200);
        drain_traffic(2000, "rail loss");
        check_tile_idle();
    endtask

    task automatic test_resets();
        logic [31:0] rdata;
        bit error;
        bit aborted;
        int starts_before;

        set_traffic(NET_REQ, 600, 1, 3);
        set_traffic(NET_RSP, 600, 1, 3);
        set_consume(NET_REQ, 300);
        set_consume(NET_RSP, 300);
        write_age_tick(5);

        // Core reset alone, slow sinks
        note("core reset alone");
        cycles(300);
        starts_before = rise_starts;
        core_reset(32);
        wait_ready(200, "power-up after core reset");
        cycles(2);
        if (rise_starts == starts_before)
            fail("no packet started in the first cycle of xb_ready");
        expect_read(ADDR_AGE_TICK, 32'd0, 32'hffff_ffff);
        expect_read(ADDR_FAB_CTRL, 32'd1, 32'hffff_ffff);

        // APB reset alone, in each cycle of a transfer
        note("APB reset in each cycle of a transfer");
        for (int offset = 0; offset < 8; offset++) begin
            fork
                apb_access(1'b0, ADDR_FAB_CTRL, 32'd0, rdata, error, aborted);
                begin
                    @(posedge apb_clk);
                    apb_cycles(offset);
                    apb_reset(4);
                end
            join
            if (!aborted && (error || rdata != 32'd1))
                fail($sformatf("read cut by an APB reset returned %08h, pslverr %0d", rdata, error));
            expect_read(ADDR_FAB_CTRL, 32'd1, 32'hffff_ffff);
            cycles(20);
        end

        // Core reset in each cycle of a transfer
        note("core reset in each cycle of a transfer");
        for (int offset = 0; offset < 8; offset++) begin
            write_age_tick(3);
            starts_before = rise_starts;
            fork
                apb_access(1'b0, ADDR_AGE_TICK, 32'd0, rdata, error, aborted);
                begin
                    @(posedge apb_clk);
                    apb_cycles(offset);
                    core_reset(32);
                end
            join
            if (!aborted && error && rdata != 0)
                fail($sformatf("refused read returned %08h", rdata));
            if (!aborted && !error && rdata != 32'd3 && rdata != 32'd0)
                fail($sformatf("read across a core reset returned %08h", rdata));
            wait_ready(200, "power-up after core reset in a transfer");
            cycles(2);
            if (rise_starts == starts_before)
                fail("no packet started in the first cycle of xb_ready");
            expect_read(ADDR_AGE_TICK, 32'd0, 32'hffff_ffff);
            cycles(30 + rand_below(60));
        end

        // Both resets from a random state, then an access at once
        note("both resets together");
        for (int trial = 0; trial < 3; trial++) begin
            cycles(50 + rand_below(200));
            fork
                core_reset(32);
                begin
                    #(real'(rand_below(1000)) * core_period_ns / 1000.0);
                    apb_reset(4);
                    apb_access(1'b0, ADDR_FAB_CTRL, 32'd0, rdata, error, aborted);
                    if (aborted || (error && rdata != 0) || (!error && rdata != 32'd1))
                        fail($sformatf("first access after both resets: %08h, pslverr %0d", rdata, error));
                end
            join
            wait_ready(200, "power-up after both resets");
            expect_read(ADDR_FAB_CTRL, 32'd1, 32'hffff_ffff);
            expect_read(tile_address(trial, REG_PARAM), 32'(depth), 32'hffff_ffff);
        end
        cycles(200);
        drain_traffic(3000, "resets");
        check_tile_idle();
        check_reset_order();
    endtask

    // Two inputs never granted since the tile reset tie in favour of the lower-numbered one. Before
    // the reset, input 0 of every first-stage tile is granted output 0 after input 1, so a grant
    // order kept across the reset would let input 1 go first.
    task automatic check_reset_order();
        int start;
        int lower;
        int upper;

        note("least recently granted order after a reset");
        start = int'(cycle) + 3;
        for (int n = 0; n < 2; n++) begin
            for (int tile = 0; tile < 2; tile++) begin
                script_packet(n, 2 + tile, start, 8 * tile, 1, 0);
                script_packet(n, tile, start + 3, 8 * tile, 1, 0);
            end
        end
        wait_until(start + 20);
        core_reset(32);
        wait_ready(200, "power-up before the reset order check");
        clear_arrivals();
        log_on = 1'b1;
        start = int'(cycle) + 3;
        for (int n = 0; n < 2; n++) begin
            for (int tile = 0; tile < 2; tile++) begin
                script_packet(n, 2 + tile, start, 8 * tile, 1, 0);
                script_packet(n, tile, start, 8 * tile, 1, 0);
            end
        end
        wait_until(start + 20);
        log_on = 1'b0;
        for (int n = 0; n < 2; n++) begin
            for (int tile = 0; tile < 2; tile++) begin
                lower = find_arrival(n, 8 * tile, tile, start);
                upper = find_arrival(n, 8 * tile, 2 + tile, start);
                if (lower < 0 || upper < 0)
                    fail($sformatf("net %0d port %0d: a flit of the reset order check did not arrive", n, 8 * tile));
                else if (lower > upper)
                    fail($sformatf("net %0d port %0d: source %0d went before source %0d after the reset",
                                   n, 8 * tile, 2 + tile, tile));
            end
        end
        clear_arrivals();
        drain_traffic(500, "reset order");
    endtask

    task automatic test_regs();
        logic [31:0] rdata;
        logic [31:0] first;
        logic [31:0] second;
        bit error;
        int first_cycle;
        int stamps [$];
        int ticks;

        // Top registers
        expect_read(ADDR_FAB_CTRL, 32'd1, 32'hffff_ffff);
        expect_read(ADDR_FAB_STATUS, 32'h0000_00b0, 32'hffff_fff0);
        expect_read(ADDR_AGE_TICK, 32'd0, 32'hffff_ffff);
        write_age_tick('h1a5);
        expect_read(ADDR_AGE_TICK, 32'h0000_00a5, 32'hffff_ffff);
        write_age_tick(0);
        expect_refused(1'b0, 12'h010);
        expect_refused(1'b0, 12'h100);
        expect_refused(1'b0, 12'h7fc);
        expect_refused(1'b1, 12'h020);
        expect_refused(1'b1, 12'h400);

        // AGE_NOW rate at one tick every 64 cycles
        note("age counter rate");
        write_age_tick(63);
        apb_read(ADDR_AGE_NOW, first, error);
        first_cycle = int'(cycle);
        cycles(640);
        apb_read(ADDR_AGE_NOW, second, error);
        ticks = int'((second - first) & 32'h3ff);
        if (first[31:10] != 0 || second[31:10] != 0 || ticks < 9 || ticks > 11)
            fail($sformatf("AGE_NOW went from %0d to %0d over 640 cycles at AGE_TICK 63", first, second));

        // Header stamps follow AGE_TICK
        age_check_on = 1'b0;
        watch_on = 1'b1;
        watch_net = NET_REQ;
        watch_port = 3;
        set_consume(NET_REQ, 1000);
        set_consume(NET_RSP, 1000);
        for (int rate = 0; rate < 2; rate++) begin
            int spacing;
            spacing = rate == 0 ? 128 : 7;
            // The divider may finish its old count first, so let it settle
            if (rate == 1) begin
                write_age_tick(0);
                cycles(300);
            end
            watch_log.delete();
            for (int i = 0; i < 4; i++) begin
                queue_packet(NET_REQ, 6, 3, 1, OP_READ, 0, 1'b0);
                cycles(spacing);
            end
            cycles(30);
            if (watch_log.size() != 4) begin
                fail($sformatf("%0d stamp probes arrived, expected 4", watch_log.size()));
            end else begin
                for (int i = 1; i < 4; i++) begin
                    int step;
                    step = int'(10'(watch_log[i].flit[63:54] - watch_log[i - 1].flit[63:54]));
                    if (step != (rate == 0 ? 2 : 7))
                        fail($sformatf("stamps %0d cycles apart differ by %0d at AGE_TICK %0d",
                                       spacing, step, rate == 0 ? 63 : 0));
                end
            end
        end
        watch_on = 1'b0;
        age_check_on = 1'b1;

        // Reset values and the unused window of every tile
        for (int t = 0; t < TILES; t++) begin
            expect_read(tile_address(t, REG_PARAM), 32'(depth), 32'hffff_ffff);
            expect_read(tile_address(t, REG_STATUS), 32'(expected_status_idle(t)), 32'hffff_ffff);
            expect_read(tile_address(t, REG_ERROR), 32'd0, 32'hffff_ffff);
            expect_read(tile_address(t, 'h13 + t), 32'd0, 32'hffff_ffff);
        end

        // Counters after known traffic, then cleared by a write
        note("tile counters");
        set_traffic(NET_REQ, 400, 1, 3);
        set_traffic(NET_RSP, 400, 1, 3);
        cycles(300);
        drain_traffic(2000, "counter traffic");
        check_out_flits();
        for (int t = 0; t < TILES; t++) begin
            expect_write(tile_address(t, REG_OUT_FLITS + t), 32'hffff_ffff);
            expect_read(tile_address(t, REG_OUT_FLITS + t), 32'd0, 32'hffff_ffff);
            tile_flits[t][t] = 0;
            expect_write(tile_address(t, REG_IN_BLOCKED + (7 - t)), 32'd1);
            expect_read(tile_address(t, REG_IN_BLOCKED + (7 - t)), 32'd0, 32'hffff_ffff);
        end

        // Claimed output: slice 0 full, one more flit waits at u_req_s2_0 input 0
        expect_write(tile_address(2, REG_IN_BLOCKED + 1), 32'd0);
        rx_hold[NET_REQ][0] = 1'b1;
        for (int i = 0; i <= depth; i++)
            queue_packet(NET_REQ, 0, 0, 1, OP_READ, 0, 1'b0);
        // Held outputs: cluster 2 opens a 3-flit packet to slice 2 and pauses
        queue_packet(NET_REQ, 2, 2, 3, OP_WRITE, 3000, 1'b0);
        cycles(60);
        expect_read(tile_address(0, REG_STATUS), 32'h0000_0400, 32'hffff_ffff);
        expect_read(tile_address(2, REG_STATUS), 32'h0001_0202, 32'hffff_ffff);
        expect_read(tile_address(1, REG_STATUS), 32'h0000_0001, 32'hffff_ffff);
        expect_write(tile_address(2, REG_IN_BLOCKED + 0), 32'd0);
        apb_read(tile_address(2, REG_IN_BLOCKED + 0), first, error);
        first_cycle = int'(cycle);
        cycles(400);
        apb_read(tile_address(2, REG_IN_BLOCKED + 0), second, error);
        if (error || int'(second - first) < int'(cycle) - first_cycle - 12 || int'(second - first) > int'(cycle) - first_cycle + 12)
            fail($sformatf("IN_BLOCKED of a stuck input rose by %0d over %0d cycles", second - first, int'(cycle) - first_cycle));
        expect_read(tile_address(2, REG_IN_BLOCKED + 1), 32'd0, 32'hffff_ffff);
        rx_hold[NET_REQ][0] = 1'b0;
        tx_stall[NET_REQ][2] = 0;
        drain_traffic(1000, "held and claimed outputs");
        expect_read(tile_address(0, REG_STATUS), 32'h0000_0001, 32'hffff_ffff);
        expect_read(tile_address(2, REG_STATUS), 32'h0000_0003, 32'hffff_ffff);

        // Unexpected data flit at u_req_s1_0 input 2 is dropped and flagged
        note("unexpected data flit");
        raw_flit[NET_REQ][4] = {OP_WRITE, 2'b00, 4'd3, rand32(), rand32()};
        raw_pending[NET_REQ][4] = 1'b1;
        cycles(30);
        expect_read(tile_address(0, REG_ERROR), 32'h0000_0400, 32'hffff_ffff);
        expect_read(tile_address(1, REG_ERROR), 32'd0, 32'hffff_ffff);
        expect_write(tile_address(0, REG_ERROR), 32'h0000_0400);
        expect_read(tile_address(0, REG_ERROR), 32'd0, 32'hffff_ffff);

        // Stray data flits that meet grant credits of the same input, which slice 3 keeps backed up
        gen_permille[NET_REQ][4] = 1000;
        gen_dest[NET_REQ][4] = 3;
        gen_len_min[NET_REQ] = 1;
        gen_len_max[NET_REQ] = 1;
        consume_period[NET_REQ][3] = 3;
        cycles(40);
        for (int i = 0; i < 12; i++) begin
            cycles(7 + i % 5);
            raw_flit[NET_REQ][4] = {OP_WRITE, 2'b00, 4'd3, rand32(), rand32()};
            raw_pending[NET_REQ][4] = 1'b1;
        end
        drain_traffic(500, "stray data flits");
        expect_read(tile_address(0, REG_ERROR), 32'h0000_0400, 32'hffff_ffff);
        expect_write(tile_address(0, REG_ERROR), 32'h0000_0400);

        // Stray data flits at every first-stage input, each port streaming to a slow sink
        note("stray data flits at every input");
        for (int n = 0; n < 2; n++) begin
            gen_len_min[n] = 1;
            gen_len_max[n] = 1;
            for (int p = 0; p < PORTS; p++) begin
                gen_permille[n][p] = 1000;
                gen_dest[n][p] = (p + 5) % PORTS;
                consume_period[n][p] = 3;
            end
        end
        cycles(40);
        for (int i = 0; i < 8; i++) begin
            cycles(5 + i % 4);
            for (int n = 0; n < 2; n++) begin
                for (int p = 0; p < PORTS; p++) begin
                    raw_flit[n][p] = {OP_WRITE, 2'b00, 4'((p + 5) % PORTS), rand32(), rand32()};
                    raw_pending[n][p] = 1'b1;
                end
            end
        end
        drain_traffic(800, "stray data flits at every input");
        for (int t = 0; t < TILES; t++) begin
            expect_read(tile_address(t, REG_ERROR), route_stage(t) ? 32'd0 : 32'h0000_ff00, 32'hffff_ffff);
            expect_write(tile_address(t, REG_ERROR), 32'h00ff_ffff);
            expect_read(tile_address(t, REG_ERROR), 32'd0, 32'hffff_ffff);
        end

        // Credit returned to a full counter: slice 4 and cluster 6
        spurious_credit[NET_REQ][4] = 1'b1;
        spurious_credit[NET_RSP][6] = 1'b1;
        cycles(20);
        expect_read(tile_address(2, REG_ERROR), 32'h0000_0004, 32'hffff_ffff);
        expect_read(tile_address(6, REG_ERROR), 32'h0000_0008, 32'hffff_ffff);
        expect_write(tile_address(2, REG_ERROR), 32'h0000_0004);
        expect_write(tile_address(6, REG_ERROR), 32'h0000_0008);
        expect_read(tile_address(2, REG_ERROR), 32'd0, 32'hffff_ffff);
        expect_read(tile_address(6, REG_ERROR), 32'd0, 32'hffff_ffff);
        drain_traffic(500, "after error injection");
        check_out_flits();

        // Header inside an open packet at u_req_s1_0 input 4, cleared only by a core reset
        note("header inside an open packet");
        rx_ignore[NET_REQ][7] = 1'b1;
        raw_flit[NET_REQ][8] = {OP_WRITE, 2'd3, 4'd7, rand32(), rand32()};
        raw_pending[NET_REQ][8] = 1'b1;
        cycles(4);
        raw_flit[NET_REQ][8] = {OP_READ, 2'd1, 4'd7, rand32(), rand32()};
        raw_pending[NET_REQ][8] = 1'b1;
        cycles(30);
        apb_read(tile_address(0, REG_ERROR), rdata, error);
        if (error || rdata[20] != 1'b1)
            fail($sformatf("ERROR of tile 0 reads %08h after a header inside an open packet", rdata));
        core_reset(32);
        wait_ready(200, "power-up after the endpoint error");
        expect_read(tile_address(0, REG_ERROR), 32'd0, 32'hffff_ffff);
        set_traffic(NET_REQ, 300, 1, 3);
        cycles(100);
        drain_traffic(1000, "after the endpoint error");
    endtask

    // MAIN
    initial begin : main
        real apb_offset;
        if ($value$plusargs("test=%s", test_name))
            ;
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($value$plusargs("period_ns=%f", core_period_ns))
            ;
        trace = $test$plusargs("trace");
        if ($value$plusargs("depth=%d", depth))
            depth_given = 1'b1;
        rng_state = 32'h9e37_79b9 ^ 32'(seed * 32'h85eb_ca6b);
        if (rng_state == 0)
            rng_state = 32'h1;
        for (int i = 0; i < 8; i++)
            void'(rand32());

        // Bench state
        cycle = 0;
        error_count = 0;
        bench_active = 1'b0;
        for (int n = 0; n < 2; n++) begin
            gen_len_min[n] = 1;
            gen_len_max[n] = 1;
            gen_dest_span[n] = PORTS;
            gen_op[n] = OP_READ;
            gap_permille[n] = 0;
            tx_pause[n] = 1'b0;
            outstanding[n] = 0;
            delivered[n] = 0;
            age_ref[n] = 0;
            age_ref_valid[n] = 1'b0;
            reaged[n] = 0;
            max_wait[n] = 0;
            gapped_flits[n] = 0;
            for (int p = 0; p < PORTS; p++) begin
                tx_credits[n][p] = depth;
                tx_busy[n][p] = 1'b0;
                tx_left[n][p] = 0;
                tx_stall[n][p] = 0;
                tx_dest[n][p] = '0;
                tx_op[n][p] = '0;
                tx_young[n][p] = 1'b0;
                tx_delay[n][p] = 0;
                gen_permille[n][p] = 0;
                gen_dest[n][p] = -1;
                raw_pending[n][p] = 1'b0;
                raw_flit[n][p] = '0;
                spurious_credit[n][p] = 1'b0;
                script[n][p].delete();
                arrivals[n][p].delete();
                sent_dest[n][p].delete();
                for (int d = 0; d < PORTS; d++)
                    first_grant[n][p][d].delete();
                blocked_model[n][p] = 0;
                blocked_sends[n][p] = 0;
                blocked_credits[n][p] = 0;
                recent_sends[n][p] = '0;
                blocked_known[n][p] = 1'b1;
                rx_open[n][p] = 1'b0;
                rx_src[n][p] = 0;
                rx_left[n][p] = 0;
                consume_permille[n][p] = 1000;
                consume_period[n][p] = 0;
                rx_hold[n][p] = 1'b0;
                rx_ignore[n][p] = 1'b0;
                held_flit[n][p] = '0;
                rx_last_cycle[n][p] = 0;
                for (int d = 0; d < PORTS; d++)
                    pair_flits[n][p][d] = 0;
            end
        end
        for (int p = 0; p < PORTS; p++) begin
            respond[p] = 1'b0;
            force_cycle[p] = -1;
        end
        clear_scoreboard();
        gap_max = 4;
        junk_when_idle = 1'b0;
        force_armed = 1'b0;
        force_stall_port = -1;
        force_long_stall_port = -1;
        forced_starts = 0;
        rise_starts = 0;
        strict_stream = 1'b0;
        reply_limit = 4;
        reply_len = 3;
        age_check_on = 1'b1;
        age_tick = 0;
        age_tick_reset = 1'b0;
        watch_on = 1'b0;
        watch_net = 0;
        watch_port = 0;
        log_on = 1'b0;
        path_on = 1'b0;
        path_known = 1'b1;
        ready_hist = '0;
        rsp_ready_hist = '0;
        prev_ready = 1'b0;
        prev_rsp_ready = 1'b0;
        prev_link = 1'b1;
        prev_off = 1'b0;
        link_seen = 1'b1;
        on_value = 1'b1;
        drain_requested = 1'b0;
        off_latched = 1'b0;
        power_low_since_off = 1'b0;
        expect_quiet = 1'b0;
        last_core_reset = 0;
        last_power_low = 0;
        power_fall_cycle = 0;
        prev_power_good = 1'b1;
        core_reset_start = 0;
        ready_fall_cycle = 0;
        rsp_fall_cycle = 0;
        link_fall_cycle = 0;
        powerup_trigger = 0;
        powerup_exact = 1'b0;
        ready_changes = 0;
        apb_ticket_next = 0;
        apb_ticket_serving = 0;
        background_on = 1'b0;
        background_done = 1'b1;
        background_ok = 0;
        background_refused = 0;

        case (test_name)
            "workload": watchdog_cycles = 6000;
            "packets": watchdog_cycles = 6000;
            "starve": watchdog_cycles = 40000;
            "gap": watchdog_cycles = 20000;
            "claim": watchdog_cycles = 66000;
            "age": watchdog_cycles = 30000;
            "held": watchdog_cycles = 30000;
            "power": watchdog_cycles = 20000;
            "regs": watchdog_cycles = 20000;
            "resets": watchdog_cycles = 12000;
            default: watchdog_cycles = 10000;
        endcase

        apb_offset = real'(rand_below(5000)) / 1000.0;
        fork
            run_core_clock();
            run_apb_clock(apb_offset);
        join_none

        // Power-on reset, both domains
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        xb_power_good = 1'b1;
        cycles(10);
        bench_active = 1'b1;
        core_reset_start = 0;
        cycles(30);
        apb_rst_n = 1'b1;
        apb_judged = 1'b1;
        core_rst_n = 1'b1;
        powerup_trigger = cycle;
        powerup_exact = 1'b1;
        wait_ready(300, "power-on");
        learn_depth();

        case (test_name)
            "workload": test_workload();
            "all_pairs": test_all_pairs();
            "mixed": test_mixed();
            "age": test_age();
            "held": test_held();
            "starve": test_starve();
            "gap": test_gap();
            "packets": test_packets();
            // The three runs of the claim ECO as one, for a run list of at most twelve runs
            "claim": begin
                test_starve();
                test_gap();
                test_packets();
            end
            "power": test_power();
            "rail_loss": test_rail_loss();
            "resets": test_resets();
            "regs": test_regs();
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
