// Oldest-first order of eight heads with a least-recently-granted tie-break.
module xb_tile_priority (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  settled,     // compares of this head are registered
    input  wire [27:0] greater,
    input  wire [27:0] equal,
    input  wire [7:0]  granted,
    output wire [63:0] ahead        // ahead[8*a+b]: a goes before b
);

    reg [27:0] recent;              // pair (a,b), a < b: a was granted after b

    genvar a;
    genvar b;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_self
            assign ahead[9*a] = 1'b1;
        end

        for (a = 0; a < 7; a = a + 1) begin : g_first
            for (b = a + 1; b < 8; b = b + 1) begin : g_second
                localparam integer P = (a * (15 - a)) / 2 + b - a - 1;

                wire both;
                wire neither;
                wire older;
                wire tie_first;

                assign both = settled[a] & settled[b];
                assign neither = ~settled[a] & ~settled[b];
                assign tie_first = ~recent[P];
                assign older = (both & (greater[P] | (equal[P] & tie_first))) | (settled[a] & ~settled[b]) | (neither & tie_first);

                assign ahead[8*a+b] = older;
                assign ahead[8*b+a] = ~older;

                // LRG UPDATE
                always @(posedge clk) begin
                    if (rst)
                        recent[P] <= 1'b0;
                    else if (granted[a])
                        recent[P] <= 1'b1;
                    else if (granted[b])
                        recent[P] <= 1'b0;
                end
            end
        end
    endgenerate

endmodule
