// Isolation clamp that forces a bus low while its always-on enable is low.
module xb_clamp #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] data_in,
    input  wire             enable,
    output wire [WIDTH-1:0] data_out
);

    genvar bit_index;

    // One AND cell per bit, so the netlist shows every clamp
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            AND2x2_ASAP7_75t_R u_and (
                .A (data_in[bit_index]),
                .B (enable),
                .Y (data_out[bit_index])
            );
        end
    endgenerate

endmodule
