// Matrix pick of the one request that is ahead of every other request.
module xb_tile_pick (
    input  wire [7:0]  request,
    input  wire [63:0] ahead,       // ahead[8*a+b]: a goes before b
    output wire [7:0]  grant
);

    genvar a;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_row
            wire [7:0] blocking;

            assign blocking = request & ~ahead[8*a +: 8];
            assign grant[a] = request[a] & ~|blocking;
        end
    endgenerate

endmodule
