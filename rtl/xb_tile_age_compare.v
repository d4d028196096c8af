// Registered pairwise waited-time compares of eight queue heads.
module xb_tile_age_compare (
    input  wire        clk,
    input  wire [79:0] age,         // 10 bits per head
    input  wire [7:0]  saturated,
    output reg  [27:0] greater,     // pair (a,b), a < b: head a has waited longer
    output reg  [27:0] equal
);

    genvar a;
    genvar b;

    // An unsaturated head has waited at most 511 ticks, so the age difference of two such heads
    // modulo 1024 gives their order directly, without subtracting either age from the counter.
    generate
        for (a = 0; a < 7; a = a + 1) begin : g_first
            for (b = a + 1; b < 8; b = b + 1) begin : g_second
                localparam integer P = (a * (15 - a)) / 2 + b - a - 1;

                wire borrow;
                wire behind;                // sign of age b - age a
                wire same;
                wire older;

                assign borrow = age[10*b +: 9] < age[10*a +: 9];
                assign behind = age[10*b+9] ^ age[10*a+9] ^ borrow;
                assign same = age[10*a +: 10] == age[10*b +: 10];
                assign older = ~behind & ~same;

                always @(posedge clk) begin
                    greater[P] <= saturated[a] ? ~saturated[b] : (~saturated[b] & older);
                    equal[P] <= saturated[a] ? saturated[b] : (~saturated[b] & same);
                end
            end
        end
    endgenerate

endmodule
