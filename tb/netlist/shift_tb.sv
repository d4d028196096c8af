// Scan shift bench that pushes a pattern through every chain of a routed netlist.
module shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Chain lengths and parities traced from the netlist
    `include "chains.svh"

    localparam int PERIOD = 10;
    localparam int MARGIN = 48;

    int longest = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++)
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
    end

    // DUT
    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

`ifdef SHIFT_TOP
    pathein_xbar u_dut (
        .core_clk      (clk),
        .core_rst_n    (1'b0),
        .apb_clk       (clk),
        .apb_rst_n     (1'b0),
        .cl_req_valid  (16'd0),
        .cl_req_flit   (1152'd0),
        .cl_req_credit (),
        .cl_rsp_valid  (),
        .cl_rsp_flit   (),
        .cl_rsp_credit (16'd0),
        .sl_req_valid  (),
        .sl_req_flit   (),
        .sl_req_credit (16'd0),
        .sl_rsp_valid  (16'd0),
        .sl_rsp_flit   (1152'd0),
        .sl_rsp_credit (),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .xb_power_good (1'b1),
        .xb_ready      (),
        .xb_rsp_ready  (),
        .xb_link_rst   (),
        .xb_off_ready  (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    xb_tile u_dut (
        .clk         (clk),
        .rst         (1'b1),
        .route_stage (1'b0),
        .age_now     (10'd0),
        .in_valid    (8'd0),
        .in_flit     (576'd0),
        .in_credit   (),
        .out_valid   (),
        .out_flit    (),
        .out_credit  (8'd0),
        .cfg_req     (1'b0),
        .cfg_write   (1'b0),
        .cfg_addr    (6'd0),
        .cfg_wdata   (32'd0),
        .cfg_rdata   (),
        .cfg_ack     (),
        .idle        (),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`endif

    // PATTERN
    function automatic logic pattern_bit(int chain, int cycle);
        logic [31:0] mix;
        mix = (cycle * 32'h9E3779B1) ^ (chain * 32'h85EBCA6B);
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B3C6D;
        mix = mix ^ (mix >> 12);
        return mix[3];
    endfunction

    // SHIFT AND COMPARE
    // Every flop starts unknown, so a chain's output must stay X until the first
    // pattern bit has passed all of its flops, and follow the pattern from then on.
    int early [CHAINS];
    int wrong [CHAINS];
    int seen [CHAINS];
    int failures = 0;

    initial begin
        #1;
        for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern_bit(chain, cycle);
            @(posedge clk);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int entered;
                entered = cycle - CHAIN_LENGTH[chain] + 1;
                if (entered < 0) begin
                    if (scan_out[chain] !== 1'bx)
                        early[chain]++;
                end else begin
                    seen[chain]++;
                    if (scan_out[chain] !== (pattern_bit(chain, entered) ^ CHAIN_PARITY[chain]))
                        wrong[chain]++;
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (early[chain] != 0 || wrong[chain] != 0 || seen[chain] < MARGIN) begin
                failures++;
                $display("FAIL chain %0d: length %0d parity %0d, %0d bits before the first arrived, %0d of %0d bits wrong",
                         chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain], early[chain], wrong[chain], seen[chain]);
            end else begin
                $display("PASS chain %0d: length %0d parity %0d, %0d bits out", chain, CHAIN_LENGTH[chain],
                         CHAIN_PARITY[chain], seen[chain]);
            end
        end

        if (failures != 0)
            $fatal(1, "SHIFT FAIL %0d of %0d chains", failures, CHAINS);
        $display("SHIFT PASS %0d chains, %0d shift cycles", CHAINS, longest + MARGIN);
        $finish;
    end

endmodule
