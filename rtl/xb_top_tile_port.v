// Always-on logic beside one tile: clock gate, reset, age copy, clamps and register bus stage.
module xb_top_tile_port (
    input  wire         clk,
    input  wire         rst,               // synchronized core reset
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire         clock_on,
    input  wire         reset_request,
    input  wire         clamps_open,
    input  wire         power_good,        // synchronized
    input  wire [9:0]   age_count,

    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [5:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_ack,
    output wire         idle,
    output wire         clamped,           // tile outputs held at 0

    // tile side, raw outputs on VDD_XB
    output wire         tile_clk,
    output wire         tile_rst,
    output wire [9:0]   tile_age_now,
    output wire         tile_cfg_req,
    output wire         tile_cfg_write,
    output wire [5:0]   tile_cfg_addr,
    output wire [31:0]  tile_cfg_wdata,
    input  wire [7:0]   tile_out_valid,
    input  wire [575:0] tile_out_flit,
    input  wire [7:0]   tile_in_credit,
    input  wire [31:0]  tile_cfg_rdata,
    input  wire         tile_cfg_ack,
    input  wire         tile_idle,
    input  wire [7:0]   tile_scan_out,

    // clamped outputs
    output wire [7:0]   out_valid,
    output wire [575:0] out_flit,
    output wire [7:0]   in_credit,
    output wire [7:0]   scan_out
);

    // CLOCK GATE
    wire clock_enable = clock_on | rst | test_mode;

    xb_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    // RESET AND AGE COPY
    // Every tile copy loads from the counter in the same cycle as the stamping copies,
    // so a header never carries a stamp newer than its tile's age_now.
    reg       tile_rst_q;
    reg [9:0] age_now_q;

    always @(posedge clk) begin
        tile_rst_q <= rst | reset_request;
        age_now_q  <= age_count;
    end

    assign tile_rst     = tile_rst_q;
    assign tile_age_now = age_now_q;

    // REGISTER BUS TO TILE
    reg        cfg_req_q;
    reg        cfg_write_q;
    reg [5:0]  cfg_addr_q;
    reg [31:0] cfg_wdata_q;

    always @(posedge clk) begin
        if (rst)
            cfg_req_q <= 1'b0;
        else
            cfg_req_q <= cfg_req;
    end

    // The command registers are clocked only on this tile's strobe, so synthesis cannot
    // merge the eight copies that sit beside the tiles. They also load the bridge's reset
    // values during the core reset, so that none is unknown before the first access.
    wire cfg_clk;

    xb_clock_gate u_cfg_clock_gate (
        .clk         (clk),
        .enable      (cfg_req | rst),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q  <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
    end

    assign tile_cfg_req   = cfg_req_q;
    assign tile_cfg_write = cfg_write_q;
    assign tile_cfg_addr  = cfg_addr_q;
    assign tile_cfg_wdata = cfg_wdata_q;

    // CLAMPS
    wire clamp_enable = (clamps_open & power_good) | test_mode;

    assign clamped = ~clamp_enable;

    wire [31:0] clamped_cfg_rdata;
    wire        clamped_cfg_ack;
    wire        clamped_idle;

    xb_clamp #(
        .WIDTH (8)
    ) u_clamp_out_valid (
        .data_in  (tile_out_valid),
        .enable   (clamp_enable),
        .data_out (out_valid)
    );

    xb_clamp #(
        .WIDTH (576)
    ) u_clamp_out_flit (
        .data_in  (tile_out_flit),
        .enable   (clamp_enable),
        .data_out (out_flit)
    );

    xb_clamp #(
        .WIDTH (8)
    ) u_clamp_in_credit (
        .data_in  (tile_in_credit),
        .enable   (clamp_enable),
        .data_out (in_credit)
    );

    xb_clamp #(
        .WIDTH (34)
    ) u_clamp_cfg (
        .data_in  ({tile_cfg_ack, tile_idle, tile_cfg_rdata}),
        .enable   (clamp_enable),
        .data_out ({clamped_cfg_ack, clamped_idle, clamped_cfg_rdata})
    );

    // A tile chain can end on a flop that no reset clears, so the scan outputs stay at 0
    // outside test.
    xb_clamp #(
        .WIDTH (8)
    ) u_clamp_scan (
        .data_in  (tile_scan_out),
        .enable   (test_mode),
        .data_out (scan_out)
    );

    // REGISTER BUS FROM TILE
    reg        cfg_ack_q;
    reg        idle_q;
    reg [31:0] cfg_rdata_q;

    always @(posedge clk) begin
        if (rst) begin
            cfg_ack_q <= 1'b0;
            idle_q    <= 1'b0;
        end else begin
            cfg_ack_q <= clamped_cfg_ack;
            idle_q    <= clamped_idle;
        end
    end

    // The tile's read data is zero outside the cycle after a read, so the copy is clocked while
    // either side is non-zero, during the core reset so that it starts known, and while the tile
    // is clamped, so that a copy made unknown by a rail loss is cleared once the clamps close.
    wire rdata_clk;

    xb_clock_gate u_rdata_clock_gate (
        .clk         (clk),
        .enable      (rst | clamped | (|clamped_cfg_rdata) | (|cfg_rdata_q)),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        cfg_rdata_q <= clamped_cfg_rdata;
    end

    assign cfg_ack   = cfg_ack_q;
    assign idle      = idle_q;
    assign cfg_rdata = cfg_rdata_q;

endmodule
