// Four-state bench for fabric power cycles and reset values of the top, RTL or netlist.
module power_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // CONSTANTS
    localparam int PORTS = 16;
    localparam int DEPTH = 3;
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
    localparam logic [3:0] STATE_DRAIN_REQ_WAIT = 4'd6;
    localparam logic [3:0] STATE_STOP = 4'd11;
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
    int shown_failures = 20;
    int cycle = 0;
    string test_name = "power";

    task automatic fail(string text);
        failures++;
        if (failures <= shown_failures)
            $display("FAIL %0t cycle %0d: %s", $realtime, cycle, text);
    endtask

    always @(posedge core_clk)
        cycle++;

    // RAIL MODEL
    // While VDD_XB is off every tile output floats, which the bench shows as X. The tile
    // clock is unknown too. In a netlist the flop models lose their state at the unknown
    // edge, and in the RTL every tile register is set unknown, so that each power-up starts
    // from tiles that hold nothing but what their reset gives them.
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

    // The board's xb_power_good falls together with the rail.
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
`ifdef WATCH_REGISTERS
        #1ps corrupt_macros();
`endif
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

    // UNEXPECTED LOSS WINDOW
    // Rising edges of core_clk are counted from the fall of xb_power_good. The first
    // synchronizer flop takes the low level at edge 1 and the clamps close after edge 2, so
    // the registers fed by the tiles load unknowns at edges 1 and 2, and the link target
    // stages and the drain flags, one register further, at edges 2 and 3. Of the outputs only
    // the egress valid and flit and the ingress credit can be unknown, after edges 1 and 2.
    localparam int LOSS_OUTPUT_LAST = 2;
    localparam int LOSS_REGISTER_LAST = 3;

    logic in_loss = 1'b0;
    int loss_cycle = 0;
    int losses = 0;
    int output_seen_first = 0;
    int output_seen_last = 0;
    int register_seen_first = 0;
    int register_seen_last = 0;

    function automatic int loss_edges();
        return in_loss ? cycle - loss_cycle : -1;
    endfunction

    function automatic bit output_exempt();
        return loss_edges() >= 1 && loss_edges() <= LOSS_OUTPUT_LAST;
    endfunction

    function automatic bit register_exempt();
        return loss_edges() >= 1 && loss_edges() <= LOSS_REGISTER_LAST;
    endfunction

    task automatic lose_rail();
        in_loss = 1'b1;
        loss_cycle = cycle;
        losses++;
        output_seen_first = 0;
        output_seen_last = 0;
        register_seen_first = 0;
        register_seen_last = 0;
        rail_down();
    endtask

    // The window seen must be exactly the stated one, so the statement is neither wider
    // nor narrower than the design.
    task automatic check_loss_window(string where);
        $display("%s: unknown outputs after edges %0d to %0d, unknown registers after edges %0d to %0d",
                 where, output_seen_first, output_seen_last, register_seen_first, register_seen_last);
        if (output_seen_first != 1 || output_seen_last != LOSS_OUTPUT_LAST ||
            register_seen_first != 1 || register_seen_last != LOSS_REGISTER_LAST)
            fail($sformatf("%s: loss window differs from the stated one (outputs 1 to %0d, registers 1 to %0d)",
                           where, LOSS_OUTPUT_LAST, LOSS_REGISTER_LAST));
    endtask

    // X MONITOR
    // The reset test checks the control outputs from the end of the reset on. The power
    // tests check every output and every register of the top at every cycle after the
    // resets, with the rail off and on, and exempt only the loss window above.
    logic check_control = 1'b0;
    logic strict = 1'b0;
    int unknown_control = 0;
    int unknown_outputs = 0;
    int unknown_registers = 0;
    int exempt_cycles = 0;
    int checked_cycles = 0;
    int rail_off_cycles = 0;

    wire [69:0] control_outputs = {cl_req_credit, cl_rsp_valid, sl_req_valid, sl_rsp_credit, apb_pready,
                                   apb_pslverr, xb_ready, xb_rsp_ready, xb_link_rst, xb_off_ready};
    wire [2367:0] loss_outputs = {cl_rsp_valid, cl_rsp_flit, sl_req_valid, sl_req_flit, cl_req_credit,
                                  sl_rsp_credit};
    wire [101:0] other_outputs = {apb_prdata, apb_pready, apb_pslverr, xb_ready, xb_rsp_ready, xb_link_rst,
                                  xb_off_ready, scan_out[63:0]};

    // The top's own chains end on scan_out[79:64] once stitched, so in a netlist these follow
    // a register of the top each and share the registers' loss window.
    wire [15:0] chain_outputs = scan_out[79:64];

`ifdef WATCH_REGISTERS
    // Generated from the netlist or the elaborated RTL: the output of every flop of the top,
    // and for the RTL every register of the tiles
    `include "watch.svh"
`endif

    always @(negedge core_clk) begin
        if (check_control && !strict) begin
            checked_cycles++;
            if ($isunknown(control_outputs)) begin
                unknown_control++;
                report_outputs();
            end
        end
        if (strict) begin
            checked_cycles++;
            if (rail_off)
                rail_off_cycles++;
            if (rail_off && !$isunknown({u_dut.u_req_s1_0.out_flit, u_dut.u_rsp_s2_1.in_credit}))
                fail("tile outputs are known while the rail is off");
            if (output_exempt() || register_exempt())
                exempt_cycles++;
            if ($isunknown(loss_outputs)) begin
                note_loss(output_seen_first, output_seen_last);
                if (!output_exempt()) begin
                    unknown_outputs++;
                    report_outputs();
                end
            end
            if ($isunknown(other_outputs)) begin
                unknown_outputs++;
                report_outputs();
            end
            if ($isunknown(chain_outputs)) begin
                note_loss(register_seen_first, register_seen_last);
                if (!register_exempt()) begin
                    unknown_outputs++;
                    fail($sformatf("scan_out[79:64] = %h", chain_outputs));
                end
            end
`ifdef WATCH_REGISTERS
            if ($isunknown(watched)) begin
                note_loss(register_seen_first, register_seen_last);
                if (!register_exempt()) begin
                    unknown_registers++;
                    report_registers();
                end
            end
`endif
        end
    end

    task automatic note_loss(inout int first, inout int last);
        if (loss_edges() < 0)
            return;
        if (first == 0 || loss_edges() < first)
            first = loss_edges();
        if (loss_edges() > last)
            last = loss_edges();
    endtask

    task automatic report_outputs();
        if (!output_exempt()) begin
            if ($isunknown(cl_req_credit)) fail($sformatf("cl_req_credit = %b", cl_req_credit));
            if ($isunknown(cl_rsp_valid)) fail($sformatf("cl_rsp_valid = %b", cl_rsp_valid));
            if ($isunknown(sl_req_valid)) fail($sformatf("sl_req_valid = %b", sl_req_valid));
            if ($isunknown(sl_rsp_credit)) fail($sformatf("sl_rsp_credit = %b", sl_rsp_credit));
        end
        if ($isunknown(apb_pready)) fail($sformatf("apb_pready = %b", apb_pready));
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr = %b", apb_pslverr));
        if ($isunknown(xb_ready)) fail($sformatf("xb_ready = %b", xb_ready));
        if ($isunknown(xb_rsp_ready)) fail($sformatf("xb_rsp_ready = %b", xb_rsp_ready));
        if ($isunknown(xb_link_rst)) fail($sformatf("xb_link_rst = %b", xb_link_rst));
        if ($isunknown(xb_off_ready)) fail($sformatf("xb_off_ready = %b", xb_off_ready));
        if (strict && !output_exempt()) begin
            if ($isunknown(cl_rsp_flit)) fail("unknown value on cl_rsp_flit");
            if ($isunknown(sl_req_flit)) fail("unknown value on sl_req_flit");
        end
        if (strict) begin
            if ($isunknown(apb_prdata)) fail($sformatf("apb_prdata = %h", apb_prdata));
            if ($isunknown(scan_out[63:0])) fail($sformatf("scan_out[63:0] = %h", scan_out[63:0]));
        end
    endtask

`ifdef WATCH_REGISTERS
    // Unknown registers outside the windows, by register name without its bit index
    int group_first_cycle [string];
    int group_last_cycle [string];

    function automatic string register_group(string name);
        int last;
        last = name.len() - 1;
        if (name.substr(last - 2, last) == "/QN")
            last -= 3;
        else if (name.substr(last - 1, last) == "/Q")
            last -= 2;
        if (name[last] == "]")
            for (int position = last; position > 0; position--)
                if (name[position] == "[") begin
                    last = position - 1;
                    break;
                end
        return name.substr(0, last);
    endfunction

    task automatic report_registers();
        int shown;
        int total;
        string group;
        shown = 0;
        total = 0;
        for (int index = 0; index < WATCHED; index++) begin
            if ($isunknown(watched[index])) begin
                total++;
                group = register_group(watched_name(index));
                if (!group_first_cycle.exists(group))
                    group_first_cycle[group] = cycle;
                group_last_cycle[group] = cycle;
                if (shown < 4) begin
                    fail($sformatf("unknown at %s", watched_name(index)));
                    shown++;
                end
            end
        end
        if (failures <= shown_failures)
            $display("      %0d watched nets unknown in this cycle", total);
    endtask

    task automatic summarize_registers();
        int shown;
        shown = 0;
        if (group_first_cycle.num() != 0)
            $display("%0d registers unknown outside the windows:", group_first_cycle.num());
        foreach (group_first_cycle[group]) begin
            if (shown++ < 40)
                $display("    %s in cycles %0d to %0d", group, group_first_cycle[group], group_last_cycle[group]);
        end
    endtask
`endif

    // ENDPOINTS
    // Packet store: every packet has an id, its source, destination and flits.
    logic [71:0] packet_flit [MAX_PACKETS][3];
    int packet_length [MAX_PACKETS];
    int packet_dest [MAX_PACKETS];
    bit packet_arrived [MAX_PACKETS];
    bit packet_started [MAX_PACKETS];
    bit packet_lost [MAX_PACKETS];
    int packet_count = 0;

    int send_queue [NETWORKS][PORTS][$];
    int transmit_credits [NETWORKS][PORTS];
    int sending_id [NETWORKS][PORTS];
    int sending_index [NETWORKS][PORTS];
    int receiving_id [NETWORKS][PORTS];
    int receiving_index [NETWORKS][PORTS];
    int credits_owed [NETWORKS][PORTS];
    bit hold_credits = 1'b0;
    int arrived = 0;
    int expected = 0;
    int lost = 0;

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
        packet_started[id] = 1'b0;
        packet_lost[id] = 1'b0;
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
                credits_owed[network][port] = 0;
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

                // Receiving side: consume every flit at once and return its credit, or keep
                // the credits while they are held. Inside a loss window the outputs are
                // undefined, and nothing is taken.
                valid = 1'b0;
                if (xb_link_rst === 1'b1) begin
                    receiving_id[network][port] = -1;
                    credits_owed[network][port] = 0;
                end else if (!output_exempt() && valid_out[network][port] === 1'b1) begin
                    credits_owed[network][port]++;
                    receive(network, port, flit_out[network][72 * port +: 72]);
                end
                if (!hold_credits && credits_owed[network][port] > 0) begin
                    valid = 1'b1;
                    credits_owed[network][port]--;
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
                        packet_started[sending_id[network][port]] = 1'b1;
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
            if (id >= packet_count || packet_arrived[id] || packet_lost[id] || receiving_id[network][port] >= 0) begin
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

    // FAB_STATUS[8] is PG_LOST, set only by an unexpected loss
    task automatic expect_state(logic [3:0] state, string where, bit power_lost = 1'b0);
        logic [31:0] rdata;
        logic error;
        apb_access(1'b0, ADDR_FAB_STATUS, '0, rdata, error);
        if (error !== 1'b0 || rdata[3:0] !== state || rdata[8] !== power_lost)
            fail($sformatf("%s: FAB_STATUS %h, pslverr %b, state %0d and PG_LOST %b expected", where, rdata,
                           error, state, power_lost));
        else
            $display("%s: FAB_STATUS %h", where, rdata);
    endtask

    // SEQUENCES
    int power_ups = 0;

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
        if (what == "ready")
            power_ups++;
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

    task automatic expect_draining(string where);
        logic [31:0] rdata;
        logic error;
        apb_access(1'b0, ADDR_FAB_STATUS, '0, rdata, error);
        if (error !== 1'b0 || rdata[3:0] < STATE_DRAIN_REQ_WAIT || rdata[3:0] >= STATE_STOP)
            fail($sformatf("%s: FAB_STATUS %h, pslverr %b, a drain state expected", where, rdata, error));
        else
            $display("%s: FAB_STATUS %h", where, rdata);
    endtask

    // A drain must deliver every packet that was started before the ready signals fell.
    task automatic check_drained(string where);
        int waiting;
        waiting = 0;
        for (int id = 0; id < packet_count; id++)
            if (packet_started[id] && !packet_arrived[id]) begin
                waiting++;
                if (waiting <= 4)
                    fail($sformatf("%s: packet %0d was started and has not arrived", where, id));
            end
        $display("%s: %0d packets arrived, %0d still queued at the endpoints", where, arrived,
                 expected - arrived);
    endtask

    // Packets started before a loss and not yet arrived are given up, the others are sent
    // after the next power-up.
    task automatic give_up_lost(string where);
        int count;
        count = 0;
        for (int id = 0; id < packet_count; id++)
            if (packet_started[id] && !packet_arrived[id] && !packet_lost[id]) begin
                packet_lost[id] = 1'b1;
                count++;
            end
        lost += count;
        expected -= count;
        $display("%s: %0d packets lost in the fabric, %0d arrived, %0d still queued", where, count, arrived,
                 expected - arrived);
    endtask

    task automatic start_checks();
        strict = 1'b1;
`ifndef WATCH_REGISTERS
        fail("no register list: the power tests need +define+WATCH_REGISTERS and watch.svh");
`endif
    endtask

    // The rail is off from the start: tile outputs float through the reset and the wait.
    // The first drain starts with packets in flight and gets a wake request while it runs,
    // the second gets it in OFF before the rail has fallen. Each power-up must carry traffic.
    task automatic power_test();
        rail_down();
        reset_block(1'b0);
        start_checks();
        repeat (100) @(negedge core_clk);
        expect_state(STATE_RESET_WAIT, "rail off after reset");

        rail_up();
        wait_for("ready", 400);
        traffic("first power-up");

        // The endpoints hold their credits for a while, so that the drain is still waiting
        // for the networks to empty when the wake request arrives.
        queue_traffic(PACKETS);
        repeat (30) @(negedge core_clk);
        hold_credits = 1'b1;
        apb_write(ADDR_FAB_CTRL, 32'd0);
        apb_write(ADDR_FAB_CTRL, 32'd1);
        expect_draining("wake request during the drain");
        hold_credits = 1'b0;
        wait_for("off", 2000);
        expect_state(STATE_OFF, "after the drain with a wake request");
        check_drained("after the drain");
        rail_down();
        repeat (100) @(negedge core_clk);
        expect_state(STATE_OFF_DOWN, "rail off after the drain");

        rail_up();
        wait_for("ready", 400);
        expect_state(STATE_RUN, "after the second power-up");
        traffic("second power-up");

        apb_write(ADDR_FAB_CTRL, 32'd0);
        wait_for("off", 2000);
        apb_write(ADDR_FAB_CTRL, 32'd1);
        repeat (20) @(negedge core_clk);
        expect_state(STATE_OFF, "wake request in OFF before the rail falls");
        rail_down();
        repeat (100) @(negedge core_clk);
        expect_state(STATE_OFF_DOWN, "rail off after the second drain");

        rail_up();
        wait_for("ready", 400);
        expect_state(STATE_RUN, "after the third power-up");
        traffic("third power-up");
    endtask

    // The rail and xb_power_good fall together during traffic, once early and once late in
    // a clock cycle. Only the loss window is exempt from the checks.
    task automatic loss_test();
        realtime phases [2] = '{100ps, 600ps};

        rail_down();
        reset_block(1'b0);
        start_checks();
        repeat (100) @(negedge core_clk);
        expect_state(STATE_RESET_WAIT, "rail off after reset");

        rail_up();
        wait_for("ready", 400);
        traffic("first power-up");

        foreach (phases[loss]) begin
            queue_traffic(PACKETS);
            repeat (40) @(negedge core_clk);
            @(posedge core_clk);
            #(phases[loss]);
            lose_rail();
            $display("rail lost %0d ps after the rising edge of cycle %0d", int'(phases[loss] / 1ps), loss_cycle);
            repeat (100) @(negedge core_clk);
            check_loss_window($sformatf("loss %0d", losses));
            expect_state(STATE_OFF_DOWN, "rail lost", 1'b1);
            apb_write(ADDR_FAB_STATUS, 32'h100);
            give_up_lost($sformatf("loss %0d", losses));

            in_loss = 1'b0;
            rail_up();
            wait_for("ready", 400);
            expect_state(STATE_RUN, "after the power-up that follows the loss");
            traffic($sformatf("power-up after loss %0d", losses));
        end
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
        void'($value$plusargs("show=%d", shown_failures));
        case (test_name)
            "power": power_test();
            "loss": loss_test();
            "reset": reset_test();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        repeat (20) @(negedge core_clk);

        if (strict)
            $display("checked %0d cycles (%0d with the rail off, %0d in loss windows), %0d power-ups, %0d losses: %0d cycles with an unknown output, %0d with an unknown register",
                     checked_cycles, rail_off_cycles, exempt_cycles, power_ups, losses, unknown_outputs,
                     unknown_registers);
        else
            $display("checked %0d cycles: %0d with an unknown control output", checked_cycles, unknown_control);
`ifdef WATCH_REGISTERS
        summarize_registers();
        if (strict)
            $display("watched %0d flop outputs of the top, %0d tile register assignments at each rail loss",
                     WATCHED, MACRO_REGISTERS);
`endif
        $display("packets: %0d made, %0d arrived, %0d lost in rail losses", packet_count, arrived, lost);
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
