// Separable one-cycle allocator: a head per input, then an input per output, oldest first.
module xb_tile_allocator (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [63:0]  arrival_match,  // [8*i+o]
    input  wire [15:0]  arrival_len,    // [2*i +: 2]
    input  wire [7:0]   open_packet,
    input  wire [63:0]  head_valid,     // [8*i+o]
    input  wire [127:0] head_len,       // [16*i+2*o +: 2]
    input  wire [639:0] head_age,       // [80*i+10*o +: 10]
    input  wire [63:0]  head_saturated, // [8*i+o]
    input  wire [63:0]  head_settled,   // [8*i+o]
    input  wire [7:0]   out_credit,
    input  wire [7:0]   credit_one,     // count at least 1
    input  wire [7:0]   credit_two,
    input  wire [7:0]   credit_three,
    output wire [63:0]  dequeue,        // [8*i+o]
    output wire [63:0]  output_grant,   // [8*o+i]
    output wire [7:0]   output_busy,
    output reg  [7:0]   held,
    output reg  [7:0]   claimed
);

    genvar i;
    genvar o;

    // PACKET AND CLAIM STATE
    reg  [7:0]  locked;             // input has a granted, unfinished packet
    reg  [63:0] lock_voq;           // [8*i+o]
    reg  [15:0] lock_left;          // flits still to grant
    reg  [63:0] claim_owner;        // [8*o+i]

    // CREDIT CHECK WITH THIS CYCLE'S RETURN
    wire [7:0] fit_one;
    wire [7:0] fit_two;
    wire [7:0] fit_three;

    assign fit_one = credit_one | out_credit;
    assign fit_two = credit_two | (credit_one & out_credit);
    assign fit_three = credit_three | (credit_two & out_credit);

    // REQUESTS
    // Stored heads and arrivals are requested separately, so that the arrival fields and
    // out_credit enter the request logic in its last gates.
    wire [63:0] request;            // [8*i+o]
    wire [63:0] candidate;          // [8*o+i]
    wire [63:0] short;              // [8*o+i]
    wire [7:0]  granted;
    wire [15:0] granted_len;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_request_input
            wire [1:0] new_len;
            wire       new_header;
            wire [7:0] current_long;
            wire [7:0] current_short;

            assign new_len = arrival_len[2*i +: 2];
            assign new_header = |new_len;

            for (o = 0; o < 8; o = o + 1) begin : g_request_output
                wire [1:0] len;
                wire       header;
                wire       open;
                wire       enough;
                wire       enough_with_return;
                wire       new_fit;
                wire       stored_request;
                wire       stored_extra;
                wire       new_request;

                assign len = head_len[16*i+2*o +: 2];
                assign header = |len;
                assign open = ~held[o] & (~claimed[o] | claim_owner[8*o+i]);

                assign enough = len[1] ? (len[0] ? credit_three[o] : credit_two[o]) : credit_one[o];
                assign enough_with_return = len[1] ? (len[0] ? credit_two[o] : credit_one[o]) : 1'b1;
                assign new_fit = new_len[1] ? (new_len[0] ? fit_three[o] : fit_two[o]) : (new_len[0] & fit_one[o]);

                assign stored_request = head_valid[8*i+o] & (locked[i] ? (lock_voq[8*i+o] & ~header & credit_one[o]) : (header & open & enough));
                assign stored_extra = head_valid[8*i+o] & (locked[i] ? (lock_voq[8*i+o] & ~header) : (header & open & enough_with_return));
                assign new_request = arrival_match[8*i+o] & ~head_valid[8*i+o] & (locked[i] ? (lock_voq[8*i+o] & open_packet[i] & ~new_header & fit_one[o]) : (open & new_fit));

                assign request[8*i+o] = stored_request | (stored_extra & out_credit[o]) | new_request;
                assign current_long[o] = head_valid[8*i+o] ? len[1] : new_len[1];
                assign current_short[o] = head_valid[8*i+o] ? len[0] : new_len[0];

                assign candidate[8*o+i] = head_valid[8*i+o] & header & ~held[o] & ~claimed[o];
                assign short[8*o+i] = ~(enough | (enough_with_return & out_credit[o]));
            end

            assign granted[i] = |dequeue[8*i +: 8];
            assign granted_len[2*i+1] = |(dequeue[8*i +: 8] & current_long);
            assign granted_len[2*i] = |(dequeue[8*i +: 8] & current_short);
        end
    endgenerate

    // INPUT STAGE
    wire [63:0] pick;               // [8*i+o]

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_input
            wire [27:0] greater;
            wire [27:0] equal;
            wire [63:0] ahead;

            xb_tile_age_compare u_compare (
                .clk       (clk),
                .age       (head_age[80*i +: 80]),
                .saturated (head_saturated[8*i +: 8]),
                .greater   (greater),
                .equal     (equal)
            );

            xb_tile_priority u_priority (
                .clk     (clk),
                .rst     (rst),
                .settled (head_settled[8*i +: 8]),
                .greater (greater),
                .equal   (equal),
                .granted (dequeue[8*i +: 8]),
                .ahead   (ahead)
            );

            xb_tile_pick u_pick (
                .request (request[8*i +: 8]),
                .ahead   (ahead),
                .grant   (pick[8*i +: 8])
            );
        end
    endgenerate

    // OUTPUT STAGE
    wire [63:0] oldest;             // [8*o+i]

    generate
        for (o = 0; o < 8; o = o + 1) begin : g_output
            wire [79:0] age;
            wire [7:0]  saturated;
            wire [7:0]  settled;
            wire [7:0]  wanted;
            wire [27:0] greater;
            wire [27:0] equal;
            wire [63:0] ahead;

            for (i = 0; i < 8; i = i + 1) begin : g_gather
                assign age[10*i +: 10] = head_age[80*i+10*o +: 10];
                assign saturated[i] = head_saturated[8*i+o];
                assign settled[i] = head_settled[8*i+o];
                assign wanted[i] = pick[8*i+o];
                assign dequeue[8*i+o] = output_grant[8*o+i];
            end

            xb_tile_age_compare u_compare (
                .clk       (clk),
                .age       (age),
                .saturated (saturated),
                .greater   (greater),
                .equal     (equal)
            );

            xb_tile_priority u_priority (
                .clk     (clk),
                .rst     (rst),
                .settled (settled),
                .greater (greater),
                .equal   (equal),
                .granted (output_grant[8*o +: 8]),
                .ahead   (ahead)
            );

            xb_tile_pick u_pick (
                .request (wanted),
                .ahead   (ahead),
                .grant   (output_grant[8*o +: 8])
            );

            // Oldest waiting header, for the claim
            xb_tile_pick u_claim_pick (
                .request (candidate[8*o +: 8]),
                .ahead   (ahead),
                .grant   (oldest[8*o +: 8])
            );

            // The pick always grants one of its requests
            assign output_busy[o] = |wanted;
        end
    endgenerate

    // PACKET LOCK
    // Without a grant, dequeue and granted_len are zero, so an unlocked input loads harmless values.
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_lock
            always @(posedge clk) begin
                if (rst)
                    locked[i] <= 1'b0;
                else if (locked[i])
                    locked[i] <= ~granted[i] | lock_left[2*i+1];
                else
                    locked[i] <= granted_len[2*i+1];
            end

            always @(posedge clk) begin
                if (!locked[i]) begin
                    lock_voq[8*i +: 8] <= dequeue[8*i +: 8];
                    lock_left[2*i +: 2] <= {granted_len[2*i], ~granted_len[2*i]};
                end else if (granted[i]) begin
                    lock_left[2*i +: 2] <= lock_left[2*i +: 2] - 2'd1;
                end
            end
        end
    endgenerate

    // OUTPUT HOLD AND CLAIM
    generate
        for (o = 0; o < 8; o = o + 1) begin : g_hold
            wire [7:0] starts;
            wire [7:0] ends;
            wire       claim_set;
            wire       claim_done;
            wire       owner_clk;

            for (i = 0; i < 8; i = i + 1) begin : g_by_input
                assign starts[i] = output_grant[8*o+i] & ~locked[i] & granted_len[2*i+1];
                assign ends[i] = output_grant[8*o+i] & locked[i] & ~lock_left[2*i+1];
            end

            always @(posedge clk) begin
                if (rst)
                    held[o] <= 1'b0;
                else
                    held[o] <= (held[o] & ~|ends) | |starts;
            end

            // The oldest header claims when it lacks credits, and also when its input is inside a
            // packet, so that an output that frees while that input is busy waits for it.
            assign claim_set = |(oldest[8*o +: 8] & (short[8*o +: 8] | locked));
            assign claim_done = claimed[o] & |(output_grant[8*o +: 8] & claim_owner[8*o +: 8]);

            always @(posedge clk) begin
                if (rst)
                    claimed[o] <= 1'b0;
                else if (claim_set)
                    claimed[o] <= 1'b1;
                else if (claim_done)
                    claimed[o] <= 1'b0;
            end

            xb_clock_gate u_owner_gate (
                .clk         (clk),
                .enable      (claim_set),
                .test_enable (scan_en),
                .gated_clk   (owner_clk)
            );

            always @(posedge owner_clk) begin
                claim_owner[8*o +: 8] <= oldest[8*o +: 8];
            end
        end
    endgenerate

endmodule
