// Four-state bench for fabric power cycles and reset values of the top, RTL or netlist.
module power_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // CONSTANTS
    localparam int PORTS = 16;
    localparam int DEPTH = 4;
    localparam int NETWORKS = 2;
    localparam int NET_REQ = 0;
    localparam int NET_RSP = 1;
    localparam int CORE_PERIOD_PS = 833;
    localparam int APB_PERIOD_PS = 5000;
    localparam int CORE_RESET_CYCLES = 32;
    localparam int APB_RESET_CYCLES = 4;
    localparam int APB_BOUND = 16;
    localparam int PACKETS = 6;
    localparam int MAX_PACKETS = NETWORKS * PORTS * 64;

    localparam logic [11:0] ADDR_FAB_CTRL = 12'h000;
    localparam logic [11:0] ADDR_FAB_STATUS = 12'h004;

    localparam logic [3:0] STATE_RESET_WAIT = 4'd0;
    localparam logic [3:0] STATE_RUN = 4'd5;
    localparam logic [3:0] STATE_OFF = 4'd12;
    localparam logic [3:0] STATE_OFF_DOWN = 4'd13;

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
    logic xb_power_good = 1'b0;
    wire xb_ready;
    wire xb_rsp_ready;
    wire xb_link_rst;
    wire xb_off_ready;
    wire [79:0] scan_out;

    pathein_xbar u_dut (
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (80'd0),
        .scan_out      (scan_out)
    );

    // CLOCKS
    always #(CORE_PERIOD_PS / 2.0 * 1ps) core_clk = ~core_clk;

    initial begin
        #1.7ns;
        forever #(APB_PERIOD_PS / 2.0 * 1ps) apb_clk = ~apb_clk;
    end

    // RESULTS
    int failures = 0;
    int cycle = 0;
    string test_name = "power";

    task automatic fail(string text);
        failures++;
        if (failures <= 20)
            $display("FAIL %0t cycle %0d: %s", $realtime, cycle, text);
    endtask

    always @(posedge core_clk)
        cycle++;

    // RAIL MODEL
    // While VDD_XB is off every tile output floats, which the bench shows as X. The tile
    // clock is unknown too, so tile registers that the flop model cannot hold through an
    // unknown edge start the next power-up unknown.
    logic rail_off = 1'b0;

`define FLOAT_TILE(tile) \
        force u_dut.tile.clk = 1'bx; \
        force u_dut.tile.out_valid = 'x; \
        force u_dut.tile.out_flit = 'x; \
        force u_dut.tile.in_credit = 'x; \
        force u_dut.tile.cfg_rdata = 'x; \
        force u_dut.tile.cfg_ack = 'x; \
        force u_dut.tile.idle = 'x; \
        force u_dut.tile.scan_out = 'x;

`define RELEASE_TILE(tile) \
        release u_dut.tile.clk; \
        release u_dut.tile.out_valid; \
        release u_dut.tile.out_flit; \
        release u_dut.tile.in_credit; \
        release u_dut.tile.cfg_rdata; \
        release u_dut.tile.cfg_ack; \
        release u_dut.tile.idle; \
        release u_dut.tile.scan_out;

    task automatic rail_down();
        xb_power_good = 1'b0;
        `FLOAT_TILE(u_req_s1_0)
        `FLOAT_TILE(u_req_s1_1)
        `FLOAT_TILE(u_req_s2_0)
        `FLOAT_TILE(u_req_s2_1)
        `FLOAT_TILE(u_rsp_s1_0)
        `FLOAT_TILE(u_rsp_s1_1)
        `FLOAT_TILE(u_rsp_s2_0)
        `FLOAT_TILE(u_rsp_s2_1)
        rail_off = 1'b1;
    endtask

    task automatic rail_up();
        rail_off = 1'b0;
        `RELEASE_TILE(u_req_s1_0)
        `RELEASE_TILE(u_req_s1_1)
        `RELEASE_TILE(u_req_s2_0)
        `RELEASE_TILE(u_req_s2_1)
        `RELEASE_TILE(u_rsp_s1_0)
        `RELEASE_TILE(u_rsp_s1_1)
        `RELEASE_TILE(u_rsp_s2_0)
        `RELEASE_TILE(u_rsp_s2_1)
        xb_power_good = 1'b1;
    endtask

    // X MONITOR
    // Outputs are checked from the end of the reset on. Control outputs must never be
    // unknown. While the rail is off, no output and no register of the top may be unknown
    // either. With the rail on, tile data that no reset clears can pass the open clamps,
    // so unknown data outputs are only counted then.
    logic check_control = 1'b0;
    logic check_all = 1'b0;
    int unknown_control = 0;
    int unknown_data = 0;
    int unknown_registers = 0;
    int unknown_data_powered = 0;
    int checked_cycles = 0;
    int rail_off_cycles = 0;

    wire [69:0] control_outputs = {cl_req_credit, cl_rsp_valid, sl_req_valid, sl_rsp_credit, apb_pready,
                                   apb_pslverr, xb_ready, xb_rsp_ready, xb_link_rst, xb_off_ready};
    wire [2415:0] data_outputs = {cl_rsp_flit, sl_req_flit, apb_prdata, scan_out};

`ifdef WATCH_REGISTERS
    // Generated from the netlist: D and QN nets of every register of the top
    `include "watch.svh"
`endif

    always @(negedge core_clk) begin
        if (check_control) begin
            checked_cycles++;
            if (rail_off)
                rail_off_cycles++;
            if (rail_off && !$isunknown({u_dut.u_req_s1_0.out_flit, u_dut.u_rsp_s2_1.in_credit}))
                fail("tile outputs are known while the rail is off");
            if ($isunknown(control_outputs)) begin
                unknown_control++;
                report_control();
            end
        end
        if (check_all && !rail_off) begin
            if ($isunknown(data_outputs))
                unknown_data_powered++;
        end
        if (check_all && rail_off) begin
            if ($isunknown(data_outputs)) begin
                unknown_data++;
                if ($isunknown(cl_rsp_flit)) fail("unknown value on cl_rsp_flit");
                if ($isunknown(sl_req_flit)) fail("unknown value on sl_req_flit");
                if ($isunknown(apb_prdata)) fail("unknown value on apb_prdata");
                if ($isunknown(scan_out)) fail("unknown value on scan_out");
            end
`ifdef WATCH_REGISTERS
            if ($isunknown(watched)) begin
                unknown_registers++;
                report_registers();
            end
`endif
        end
    end

    task automatic report_control();
        if ($isunknown(cl_req_credit)) fail($sformatf("cl_req_credit = %b", cl_req_credit));
        if ($isunknown(cl_rsp_valid)) fail($sformatf("cl_rsp_valid = %b", cl_rsp_valid));
        if ($isunknown(sl_req_valid)) fail($sformatf("sl_req_valid = %b", sl_req_valid));
        if ($isunknown(sl_rsp_credit)) fail($sformatf("sl_rsp_credit = %b", sl_rsp_credit));
        if ($isunknown(apb_pready)) fail($sformatf("apb_pready = %b", apb_pready));
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr = %b", apb_pslverr));
        if ($isunknown(xb_ready)) fail($sformatf("xb_ready = %b", xb_ready));
        if ($isunknown(xb_rsp_ready)) fail($sformatf("xb_rsp_ready = %b", xb_rsp_ready));
        if ($isunknown(xb_link_rst)) fail($sformatf("xb_link_rst = %b", xb_link_rst));
        if ($isunknown(xb_off_ready)) fail($sformatf("xb_off_ready = %b", xb_off_ready));
    endtask

`ifdef WATCH_REGISTERS
    task automatic report_registers();
        int shown;
        shown = 0;
        for (int index = 0; index < WATCHED && shown < 4; index++) begin
            if ($isunknown(watched[index])) begin
                fail($sformatf("unknown at %s", watched_name(index)));
                shown++;
            end
        end
    endtask
`endif

    // ENDPOINTS
    // Packet store: every packet has an id, its source, destination and flits.
    logic [71:0] packet_flit [MAX_PACKETS][3];
    int packet_length [MAX_PACKETS];
    int packet_dest [MAX_PACKETS];
    bit packet_arrived [MAX_PACKETS];
    int packet_count = 0;

    int send_queue [NETWORKS][PORTS][$];
    int transmit_credits [NETWORKS][PORTS];
    int sending_id [NETWORKS][PORTS];
    int sending_index [NETWORKS][PORTS];
    int receiving_id [NETWORKS][PORTS];
    int receiving_index [NETWORKS][PORTS];
    int arrived = 0;
    int expected = 0;

    function automatic logic [71:0] data_flit(int id, int index, int dest);
        logic [63:0] payload;
        payload = {id[15:0], 16'(index), 32'(id * 32'h9E3779B1 + index * 32'h85EBCA6B)};
        return {2'd0, 2'd0, 4'(dest), payload};
    endfunction

    task automatic make_packet(int network, int source, int dest, int length);
        int id;
        logic [1:0] op;
        id = packet_count++;
        op = 2'($urandom);
        packet_length[id] = length;
        packet_dest[id] = dest;
        packet_arrived[id] = 1'b0;
        packet_flit[id][0] = {op, 2'(length), 4'(dest), 10'd0, 6'(id), 32'(network * 1000 + source * 50), 16'(id)};
        for (int index = 1; index < length; index++)
            packet_flit[id][index] = data_flit(id, index, dest);
        send_queue[network][source].push_back(id);
        expected++;
    endtask

    task automatic queue_traffic(int count);
        for (int network = 0; network < NETWORKS; network++)
            for (int source = 0; source < PORTS; source++)
                for (int packet = 0; packet < count; packet++)
                    make_packet(network, source, $urandom_range(PORTS - 1), $urandom_range(3, 1));
    endtask

    initial begin
        for (int network = 0; network < NETWORKS; network++)
            for (int port = 0; port < PORTS; port++) begin
                transmit_credits[network][port] = DEPTH;
                sending_id[network][port] = -1;
                receiving_id[network][port] = -1;
            end
    end

    // Endpoints act at the falling edge, so their outputs are stable at the next rising edge.
    always @(negedge core_clk) begin
        logic [15:0] ready;
        logic [15:0] credit_in [NETWORKS];
        logic [15:0] valid_out [NETWORKS];
        logic [1151:0] flit_out [NETWORKS];

        credit_in[NET_REQ] = cl_req_credit;
        credit_in[NET_RSP] = sl_rsp_credit;
        valid_out[NET_REQ] = sl_req_valid;
        valid_out[NET_RSP] = cl_rsp_valid;
        flit_out[NET_REQ] = sl_req_flit;
        flit_out[NET_RSP] = cl_rsp_flit;

        for (int network = 0; network < NETWORKS; network++) begin
            ready = {PORTS{network == NET_REQ ? xb_ready : xb_rsp_ready}};
            for (int port = 0; port < PORTS; port++) begin
                logic valid;
                logic [71:0] flit;

                // Receiving side: consume every flit at once and return its credit
                valid = 1'b0;
                if (xb_link_rst === 1'b1) begin
                    receiving_id[network][port] = -1;
                end else if (valid_out[network][port] === 1'b1) begin
                    valid = 1'b1;
                    receive(network, port, flit_out[network][72 * port +: 72]);
                end
                if (network == NET_REQ)
                    sl_req_credit[port] = valid;
                else
                    cl_rsp_credit[port] = valid;

                // Sending side
                valid = 1'b0;
                flit = '0;
                if (xb_link_rst === 1'b1) begin
                    transmit_credits[network][port] = DEPTH;
                    sending_id[network][port] = -1;
                end else begin
                    if (credit_in[network][port] === 1'b1)
                        transmit_credits[network][port]++;
                    if (sending_id[network][port] < 0 && send_queue[network][port].size() != 0 &&
                        ready[port] === 1'b1 &&
                        transmit_credits[network][port] >= packet_length[send_queue[network][port][0]]) begin
                        sending_id[network][port] = send_queue[network][port].pop_front();
                        sending_index[network][port] = 0;
                    end
                    if (sending_id[network][port] >= 0 && transmit_credits[network][port] > 0) begin
                        valid = 1'b1;
                        flit = packet_flit[sending_id[network][port]][sending_index[network][port]];
                        transmit_credits[network][port]--;
                        sending_index[network][port]++;
                        if (sending_index[network][port] == packet_length[sending_id[network][port]])
                            sending_id[network][port] = -1;
                    end
                end
                if (network == NET_REQ) begin
                    cl_req_valid[port] = valid;
                    cl_req_flit[72 * port +: 72] = flit;
                end else begin
                    sl_rsp_valid[port] = valid;
                    sl_rsp_flit[72 * port +: 72] = flit;
                end
            end
        end
    end

    // A header's age field is rewritten by the block, every other bit must arrive unchanged.
    task automatic receive(int network, int port, logic [71:0] flit);
        int id;
        int index;
        if ($isunknown(flit)) begin
            fail($sformatf("network %0d port %0d: unknown flit %h", network, port, flit));
            return;
        end
        if (flit[69:68] != 2'd0) begin
            id = int'(flit[15:0]);
            if (id >= packet_count || packet_arrived[id] || receiving_id[network][port] >= 0) begin
                fail($sformatf("network %0d port %0d: unexpected header %h", network, port, flit));
                return;
            end
            if ((flit & ~{8'd0, 10'h3FF, 54'd0}) != (packet_flit[id][0] & ~{8'd0, 10'h3FF, 54'd0})) begin
                fail($sformatf("network %0d port %0d: header %h, sent %h", network, port, flit,
                               packet_flit[id][0]));
                return;
            end
            if (packet_dest[id] != port)
                fail($sformatf("network %0d: packet %0d for port %0d arrived at %0d", network, id,
                               packet_dest[id], port));
            receiving_id[network][port] = id;
            receiving_index[network][port] = 1;
        end else begin
            id = receiving_id[network][port];
            index = receiving_index[network][port];
            if (id < 0) begin
                fail($sformatf("network %0d port %0d: data flit outside a packet %h", network, port, flit));
                return;
            end
            if (flit != packet_flit[id][index])
                fail($sformatf("network %0d port %0d: flit %0d of packet %0d is %h, sent %h", network, port,
                               index, id, flit, packet_flit[id][index]));
            receiving_index[network][port]++;
        end
        if (receiving_index[network][port] == packet_length[id]) begin
            packet_arrived[id] = 1'b1;
            receiving_id[network][port] = -1;
            arrived++;
        end
    endtask

    // APB MASTER
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        int waited;
        @(posedge apb_clk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= wdata;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        waited = 0;
        rdata = 'x;
        error = 1'bx;
        forever begin
            @(posedge apb_clk);
            waited++;
            if (apb_pready === 1'b1) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                break;
            end
            if (waited >= APB_BOUND) begin
                fail($sformatf("APB access to %h got no pready in %0d cycles", address, APB_BOUND));
                break;
            end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] rdata;
        logic error;
        apb_access(1'b1, address, data, rdata, error);
        if (error !== 1'b0)
            fail($sformatf("APB write to %h ended with pslverr %b", address, error));
    endtask

    task automatic expect_state(logic [3:0] state, string where);
        logic [31:0] rdata;
        logic error;
        apb_access(1'b0, ADDR_FAB_STATUS, '0, rdata, error);
        if (error !== 1'b0 || rdata[3:0] !== state)
            fail($sformatf("%s: FAB_STATUS %h, pslverr %b, state %0d expected", where, rdata, error, state));
        else
            $display("%s: FAB_STATUS %h", where, rdata);
    endtask

    // SEQUENCES
    task automatic wait_for(string what, int limit);
        int waited;
        waited = 0;
        forever begin
            @(negedge core_clk);
            case (what)
                "ready": if (xb_ready === 1'b1 && xb_rsp_ready === 1'b1) break;
                "off": if (xb_off_ready === 1'b1) break;
                "traffic": if (arrived == expected) break;
                default: ;
            endcase
            if (++waited >= limit) begin
                fail($sformatf("no %s after %0d cycles", what, limit));
                break;
            end
        end
        $display("%s after %0d cycles", what, waited);
    endtask

    task automatic reset_block(bit power_good);
        xb_power_good = power_good;
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        fork
            begin
                repeat (APB_RESET_CYCLES) @(posedge apb_clk);
                #100ps apb_rst_n = 1'b1;
            end
            begin
                repeat (CORE_RESET_CYCLES) @(posedge core_clk);
                #100ps core_rst_n = 1'b1;
            end
        join
    endtask

    task automatic traffic(string where);
        int earlier;
        earlier = arrived;
        queue_traffic(PACKETS);
        wait_for("traffic", 4000);
        $display("%s: %0d packets arrived, %0d of %0d in all", where, arrived - earlier, arrived, expected);
    endtask

    // The rail is off from the start: tile outputs float through the reset and the wait,
    // then again after a drain, and the fabric must carry traffic after each power-up.
    task automatic power_test();
        rail_down();
        reset_block(1'b0);
        check_control = 1'b1;
        check_all = 1'b1;
        repeat (100) @(negedge core_clk);
        expect_state(STATE_RESET_WAIT, "rail off after reset");

        rail_up();
        wait_for("ready", 400);
        traffic("first power-up");

        apb_write(ADDR_FAB_CTRL, 32'd0);
        wait_for("off", 2000);
        expect_state(STATE_OFF, "after the drain");
        rail_down();
        repeat (100) @(negedge core_clk);
        expect_state(STATE_OFF_DOWN, "rail off after the drain");
        apb_write(ADDR_FAB_CTRL, 32'd1);
        repeat (20) @(negedge core_clk);

        rail_up();
        wait_for("ready", 400);
        expect_state(STATE_RUN, "after the second power-up");
        traffic("second power-up");
    endtask

    // Every register starts unknown here; the documented resets must make all control
    // outputs known, also through the power-up that follows.
    task automatic reset_test();
        @(negedge core_clk);
        if (!$isunknown(control_outputs))
            fail("control outputs are known before the reset has acted, so registers did not start unknown");
        reset_block(1'b1);
        check_control = 1'b1;
        wait_for("ready", 400);
        expect_state(STATE_RUN, "after reset");
        traffic("after reset");
        repeat (50) @(negedge core_clk);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "power": power_test();
            "reset": reset_test();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        $display("checked %0d cycles (%0d with the rail off): %0d with an unknown control output, %0d with an unknown data output, %0d with an unknown register",
                 checked_cycles, rail_off_cycles, unknown_control, unknown_data, unknown_registers);
        if (test_name == "power")
            $display("rail on: %0d cycles with an unknown data output", unknown_data_powered);
        if (arrived != expected)
            fail($sformatf("%0d of %0d packets arrived", arrived, expected));
        if (checked_cycles == 0)
            fail("no cycle was checked");
        if (failures != 0)
            $fatal(1, "NETSIM %s FAIL, %0d failures", test_name, failures);
        $display("NETSIM %s PASS, %0d packets", test_name, arrived);
        $finish;
    end

endmodule
