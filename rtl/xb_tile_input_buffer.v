// Tile input port: shared flit buffer holding one first-in first-out queue per output.
module xb_tile_input_buffer #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         read_clk,       // gated at the tile
    input  wire         rst,
    input  wire         scan_en,
    input  wire         route_stage,
    input  wire [9:0]   age_ref,
    input  wire [9:0]   age_limit,      // age_ref - 511
    input  wire         in_valid,
    input  wire [71:0]  in_flit,
    output wire         in_credit,
    output wire [7:0]   arrival_match,  // valid flit for this output, before the packet check
    output wire [1:0]   arrival_len,
    output reg          open_packet,
    output reg  [7:0]   head_valid,
    output wire [15:0]  head_len,
    output wire [79:0]  head_age,
    output wire [7:0]   head_saturated,
    output wire [7:0]   head_settled,
    input  wire [7:0]   dequeue,
    output wire [71:0]  read_flit,
    output wire         read_active,
    output wire         occupied,
    output wire         blocked,
    output wire         credit_owed,
    output wire         error_data,
    output wire         error_header
);

    localparam IW = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);

    genvar e;
    genvar o;

    // ARRIVAL DECODE
    wire [3:0] arrival_dest;
    wire [9:0] arrival_age;
    wire       arrival_header;
    wire       arrival_accept;
    wire       arrival_stray;
    wire [2:0] arrival_out;
    wire [9:0] arrival_waited;
    wire       arrival_saturated;
    wire [7:0] arrival_voq;

    reg  [1:0] open_left;

    assign arrival_len = in_flit[69:68];
    assign arrival_dest = in_flit[67:64];
    assign arrival_age = in_flit[63:54];
    assign arrival_header = |arrival_len;
    assign arrival_accept = in_valid & (arrival_header | open_packet);
    assign arrival_stray = in_valid & ~arrival_header & ~open_packet;
    assign arrival_out = route_stage ? arrival_dest[3:1] : arrival_dest[2:0];
    assign arrival_waited = age_ref - arrival_age;
    assign arrival_saturated = arrival_header & (arrival_waited[9] | &arrival_waited[8:0]);

    generate
        for (o = 0; o < 8; o = o + 1) begin : g_arrival_voq
            assign arrival_match[o] = in_valid & (arrival_out == o);
            assign arrival_voq[o] = arrival_match[o] & (arrival_header | open_packet);
        end
    endgenerate

    // PACKET TRACKING IN ARRIVAL ORDER
    always @(posedge clk) begin
        if (rst) begin
            open_packet <= 1'b0;
            open_left <= 2'd0;
        end else if (in_valid & arrival_header) begin
            open_packet <= arrival_len[1];
            open_left <= arrival_len - 2'd1;
        end else if (arrival_accept) begin
            open_packet <= open_left[1];
            open_left <= open_left - 2'd1;
        end
    end

    assign error_data = arrival_stray;
    assign error_header = in_valid & arrival_header & open_packet;

    // FREE ENTRY
    reg  [DEPTH-1:0] entry_valid;
    reg  [DEPTH-1:0] slot;
    reg  [IW-1:0]    slot_index;

    always @(*) begin : p_slot
        integer j;

        slot = {DEPTH{1'b0}};
        slot_index = {IW{1'b0}};
        for (j = DEPTH - 1; j >= 0; j = j - 1) begin
            if (!entry_valid[j]) begin
                slot = {DEPTH{1'b0}};
                slot[j] = 1'b1;
                slot_index = j[IW-1:0];
            end
        end
    end

    // ENTRIES
    wire [72*DEPTH-1:0] entry_flit;
    wire [2*DEPTH-1:0]  entry_len;
    wire [10*DEPTH-1:0] entry_age;
    wire [DEPTH-1:0]    entry_write;
    wire [DEPTH-1:0]    entry_link;
    reg  [DEPTH-1:0]    entry_sat;
    reg  [IW*DEPTH-1:0] entry_next;

    reg  [8*IW-1:0]     head_index;
    reg  [8*IW-1:0]     tail_index;
    reg  [7:0]          settled;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire [7:0] tail_hit;

            assign entry_write[e] = arrival_accept & slot[e];

            xb_tile_entry u_entry (
                .clk     (clk),
                .write   (entry_write[e]),
                .scan_en (scan_en),
                .flit_in (in_flit),
                .flit    (entry_flit[72*e +: 72])
            );

            assign entry_len[2*e +: 2] = entry_flit[72*e+68 +: 2];
            assign entry_age[10*e +: 10] = entry_flit[72*e+54 +: 10];

            // After arrival an equality test is enough, because age_ref steps by one tick at a time.
            always @(posedge clk) begin
                if (entry_write[e])
                    entry_sat[e] <= arrival_saturated;
                else if (|entry_len[2*e +: 2] && entry_age[10*e +: 10] == age_limit)
                    entry_sat[e] <= 1'b1;
            end

            for (o = 0; o < 8; o = o + 1) begin : g_tail
                assign tail_hit[o] = tail_index[IW*o +: IW] == e;
            end

            assign entry_link[e] = |(arrival_voq & head_valid & tail_hit);

            always @(posedge clk) begin
                if (entry_link[e])
                    entry_next[IW*e +: IW] <= slot_index;
            end
        end
    endgenerate

    // QUEUE HEADS
    wire [8*DEPTH-1:0] head_onehot;
    wire [8*DEPTH-1:0] current_onehot;
    wire [7:0]         head_sat;
    wire [7:0]         has_second;
    wire [8*IW-1:0]    second_index;

    generate
        for (o = 0; o < 8; o = o + 1) begin : g_head
            wire [DEPTH-1:0] select;
            reg  [1:0]       len_read;
            reg  [9:0]       age_read;
            reg              sat_read;
            reg  [IW-1:0]    next_read;

            for (e = 0; e < DEPTH; e = e + 1) begin : g_decode
                assign select[e] = head_index[IW*o +: IW] == e;
            end

            always @(*) begin : p_read
                integer j;

                len_read = 2'd0;
                age_read = 10'd0;
                sat_read = 1'b0;
                next_read = {IW{1'b0}};
                for (j = 0; j < DEPTH; j = j + 1) begin
                    len_read = len_read | ({2{select[j]}} & entry_len[2*j +: 2]);
                    age_read = age_read | ({10{select[j]}} & entry_age[10*j +: 10]);
                    sat_read = sat_read | (select[j] & entry_sat[j]);
                    next_read = next_read | ({IW{select[j]}} & entry_next[IW*j +: IW]);
                end
            end

            assign head_onehot[DEPTH*o +: DEPTH] = select;
            assign head_len[2*o +: 2] = len_read;
            assign head_age[10*o +: 10] = age_read;
            assign head_saturated[o] = sat_read;
            assign second_index[IW*o +: IW] = next_read;

            assign has_second[o] = head_index[IW*o +: IW] != tail_index[IW*o +: IW];
            assign current_onehot[DEPTH*o +: DEPTH] = head_valid[o] ? head_onehot[DEPTH*o +: DEPTH] : slot;

            assign head_sat[o] = (head_valid[o] & sat_read) | (~head_valid[o] & arrival_saturated);
        end
    endgenerate

    assign head_settled = settled;

    // GRANTED ENTRY
    reg  [DEPTH-1:0] release_entry;
    wire             granted;

    always @(*) begin : p_release
        integer j;

        release_entry = {DEPTH{1'b0}};
        for (j = 0; j < 8; j = j + 1) begin
            release_entry = release_entry | ({DEPTH{dequeue[j]}} & current_onehot[DEPTH*j +: DEPTH]);
        end
    end

    assign granted = |dequeue;

    always @(posedge clk) begin
        if (rst)
            entry_valid <= {DEPTH{1'b0}};
        else
            entry_valid <= (entry_valid | entry_write) & ~release_entry;
    end

    // QUEUE HEAD UPDATE
    // Both outcomes are prepared from flops, and the grant only selects between them at the end.
    // The heads stay on the free clock: a gate that compares an empty queue's head with the free
    // slot keeps an unknown head unknown in four-state netlist simulation, where the free clock
    // reloads it from the slot.

    // A tail moves only when a flit is written to its queue
    wire tail_clk;

    xb_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (arrival_accept),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    generate
        for (o = 0; o < 8; o = o + 1) begin : g_update
            wire [IW-1:0] kept_index;
            wire [IW-1:0] advanced_index;
            wire [IW-1:0] kept_tail;
            wire [IW-1:0] advanced_tail;
            wire          kept_valid;
            wire          advanced_valid;

            assign kept_index = head_valid[o] ? head_index[IW*o +: IW] : slot_index;
            assign advanced_index = has_second[o] ? second_index[IW*o +: IW] : slot_index;
            assign kept_tail = arrival_voq[o] ? slot_index : tail_index[IW*o +: IW];
            assign advanced_tail = (arrival_voq[o] & head_valid[o]) ? slot_index : tail_index[IW*o +: IW];
            assign kept_valid = head_valid[o] | arrival_voq[o];
            assign advanced_valid = head_valid[o] & (has_second[o] | arrival_voq[o]);

            always @(posedge clk) begin
                if (rst) begin
                    head_valid[o] <= 1'b0;
                    settled[o] <= 1'b0;
                end else begin
                    head_valid[o] <= dequeue[o] ? advanced_valid : kept_valid;
                    settled[o] <= head_valid[o] & ~dequeue[o];
                end
            end

            always @(posedge clk) begin
                head_index[IW*o +: IW] <= dequeue[o] ? advanced_index : kept_index;
            end

            always @(posedge tail_clk) begin
                tail_index[IW*o +: IW] <= dequeue[o] ? advanced_tail : kept_tail;
            end
        end
    endgenerate

    // CROSSBAR READ
    reg  [DEPTH-1:0] read_select;
    reg              read_sat;
    reg  [71:0]      read_raw;

    always @(posedge read_clk) begin
        if (rst) begin
            read_select <= {DEPTH{1'b0}};
            read_sat <= 1'b0;
        end else begin
            read_select <= release_entry;
            read_sat <= |(dequeue & head_sat);
        end
    end

    assign read_active = (|read_select) | read_sat;

    always @(*) begin : p_read
        integer j;

        read_raw = 72'd0;
        for (j = 0; j < DEPTH; j = j + 1) begin
            read_raw = read_raw | ({72{read_select[j]}} & entry_flit[72*j +: 72]);
        end
    end

    // A saturated header leaves re-aged, so the next tile also reads it as saturated.
    assign read_flit = {read_raw[71:64], read_sat ? age_limit : read_raw[63:54], read_raw[53:0]};

    // CREDIT RETURN
    reg  [3:0] owed;
    wire       owed_any;
    wire [3:0] owed_more;
    wire [3:0] owed_less;

    assign owed_any = |owed;
    assign owed_more = owed + 4'd1;
    assign owed_less = owed - 4'd1;
    assign in_credit = granted | arrival_stray | owed_any;

    always @(posedge clk) begin
        if (rst)
            owed <= 4'd0;
        else if (granted)
            owed <= arrival_stray ? owed_more : owed;
        else if (~arrival_stray & owed_any)
            owed <= owed_less;
    end

    // STATUS
    assign occupied = |entry_valid;
    assign blocked = (occupied | arrival_accept) & ~granted;
    assign credit_owed = owed_any;

endmodule
