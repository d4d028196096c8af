// Pathein-XBAR memory crossbar between 16 shader clusters and 16 L2 slices.
module pathein_xbar (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          apb_clk,
    input  wire          apb_rst_n,

    input  wire [15:0]   cl_req_valid,
    input  wire [1151:0] cl_req_flit,
    output wire [15:0]   cl_req_credit,
    output wire [15:0]   cl_rsp_valid,
    output wire [1151:0] cl_rsp_flit,
    input  wire [15:0]   cl_rsp_credit,

    output wire [15:0]   sl_req_valid,
    output wire [1151:0] sl_req_flit,
    input  wire [15:0]   sl_req_credit,
    input  wire [15:0]   sl_rsp_valid,
    input  wire [1151:0] sl_rsp_flit,
    output wire [15:0]   sl_rsp_credit,

    input  wire          apb_psel,
    input  wire          apb_penable,
    input  wire          apb_pwrite,
    input  wire [11:0]   apb_paddr,
    input  wire [31:0]   apb_pwdata,
    output wire [31:0]   apb_prdata,
    output wire          apb_pready,
    output wire          apb_pslverr,

    input  wire          xb_power_good,
    output wire          xb_ready,
    output wire          xb_rsp_ready,
    output wire          xb_link_rst,
    output wire          xb_off_ready,

    input  wire          scan_en,
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [79:0]   scan_in,          // [79:64] are joined to the top chains after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [79:0]   scan_out
);

    // RESETS
    wire core_rst;
    wire apb_rst;

    xb_top_reset_sync u_core_reset_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (core_rst)
    );

    xb_top_reset_sync u_apb_reset_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .rst   (apb_rst)
    );

    // TILE BUSES
    // Tile n port k sits at bit 8n + k, tiles in the order of the instances below.
    wire [63:0]   tile_in_valid;
    wire [4607:0] tile_in_flit;
    wire [63:0]   tile_in_credit;
    wire [63:0]   tile_out_valid;
    wire [4607:0] tile_out_flit;
    wire [63:0]   tile_out_credit;

    wire [7:0]    tile_clk;
    wire [7:0]    tile_rst;
    wire [79:0]   tile_age_now;
    wire [7:0]    tile_cfg_req;
    wire [7:0]    tile_cfg_write;
    wire [47:0]   tile_cfg_addr;
    wire [255:0]  tile_cfg_wdata;

    wire [63:0]   raw_in_credit;
    wire [63:0]   raw_out_valid;
    wire [4607:0] raw_out_flit;
    wire [255:0]  raw_cfg_rdata;
    wire [7:0]    raw_cfg_ack;
    wire [7:0]    raw_idle;
    wire [63:0]   raw_scan_out;

    // CONTROL
    wire         power_good;
    wire [3:0]   fabric_state;
    wire         link_rst;
    wire         tile_clock_on;
    wire         tile_reset;
    wire [7:0]   clamps_open;
    wire         power_lost;
    wire         fabric_on;
    wire [7:0]   age_tick;
    wire         fabric_ready;
    wire         fabric_rsp_ready;
    wire [9:0]   age_count;
    wire [9:0]   request_stamp;
    wire [9:0]   reply_stamp;
    wire         cfg_busy;
    wire         request_quiet;
    wire         reply_quiet;

    wire [7:0]   bridge_cfg_req;
    wire         bridge_cfg_write;
    wire [5:0]   bridge_cfg_addr;
    wire [31:0]  bridge_cfg_wdata;
    wire [7:0]   port_cfg_ack;
    wire [255:0] port_cfg_rdata;
    wire [7:0]   port_idle;
    wire [7:0]   tile_clamped;

    // Valid and credit registers of every edge and link clear with the link reset.
    wire flush = core_rst | link_rst;

    // AGE COUNTER
    xb_top_age_counter u_age_counter (
        .clk           (core_clk),
        .rst           (core_rst),
        .tick_divider  (age_tick),
        .age_count     (age_count),
        .request_stamp (request_stamp),
        .reply_stamp   (reply_stamp)
    );

    // POWER CONTROLLER
    xb_top_power_ctrl u_power_ctrl (
        .clk           (core_clk),
        .rst           (core_rst),
        .xb_power_good (xb_power_good),
        .fabric_on     (fabric_on),
        .request_quiet (request_quiet),
        .reply_quiet   (reply_quiet),
        .cfg_busy      (cfg_busy),
        .power_good    (power_good),
        .state         (fabric_state),
        .ready         (fabric_ready),
        .rsp_ready     (fabric_rsp_ready),
        .off_ready     (xb_off_ready),
        .link_rst      (link_rst),
        .tile_clock_on (tile_clock_on),
        .tile_reset    (tile_reset),
        .clamps_open   (clamps_open),
        .power_lost    (power_lost)
    );

    assign xb_link_rst = flush;

    // The ready registers clear one cycle after the synchronized reset, so mask them at once
    assign xb_ready = fabric_ready & ~core_rst;
    assign xb_rsp_ready = fabric_rsp_ready & ~core_rst;

    // APB SLAVE AND REGISTER BRIDGE
    wire        handshake_request;
    wire        handshake_write;
    wire [11:0] handshake_addr;
    wire [31:0] handshake_wdata;
    wire        handshake_acknowledge;
    wire [31:0] handshake_rdata;
    wire        handshake_error;

    xb_top_apb_slave u_apb_slave (
        .clk            (apb_clk),
        .rst            (apb_rst),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .psel           (apb_psel),
        .penable        (apb_penable),
        .pwrite         (apb_pwrite),
        .paddr          (apb_paddr),
        .pwdata         (apb_pwdata),
        .prdata         (apb_prdata),
        .pready         (apb_pready),
        .pslverr        (apb_pslverr),
        .request        (handshake_request),
        .request_write  (handshake_write),
        .request_addr   (handshake_addr),
        .request_wdata  (handshake_wdata),
        .acknowledge    (handshake_acknowledge),
        .response_rdata (handshake_rdata),
        .response_error (handshake_error)
    );

    xb_top_cfg_bridge u_cfg_bridge (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .request        (handshake_request),
        .request_write  (handshake_write),
        .request_addr   (handshake_addr),
        .request_wdata  (handshake_wdata),
        .acknowledge    (handshake_acknowledge),
        .response_rdata (handshake_rdata),
        .response_error (handshake_error),
        .fabric_state   (fabric_state),
        .ready          (xb_ready),
        .rsp_ready      (xb_rsp_ready),
        .off_ready      (xb_off_ready),
        .power_good     (power_good),
        .power_lost     (power_lost),
        .age_count      (age_count),
        .fabric_on      (fabric_on),
        .age_tick       (age_tick),
        .tile_cfg_req   (bridge_cfg_req),
        .tile_cfg_write (bridge_cfg_write),
        .tile_cfg_addr  (bridge_cfg_addr),
        .tile_cfg_wdata (bridge_cfg_wdata),
        .tile_cfg_ack   (port_cfg_ack),
        .tile_cfg_rdata (port_cfg_rdata),
        .cfg_busy       (cfg_busy)
    );

    // TILE PORTS
    genvar n;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_tile_port
            xb_top_tile_port u_port (
                .clk            (core_clk),
                .rst            (core_rst),
                .scan_en        (scan_en),
                .test_mode      (test_mode),
                .clock_on       (tile_clock_on),
                .reset_request  (tile_reset),
                .clamps_open    (clamps_open[n]),
                .power_good     (power_good),
                .age_count      (age_count),
                .cfg_req        (bridge_cfg_req[n]),
                .cfg_write      (bridge_cfg_write),
                .cfg_addr       (bridge_cfg_addr),
                .cfg_wdata      (bridge_cfg_wdata),
                .cfg_rdata      (port_cfg_rdata[32 * n +: 32]),
                .cfg_ack        (port_cfg_ack[n]),
                .idle           (port_idle[n]),
                .clamped        (tile_clamped[n]),
                .tile_clk       (tile_clk[n]),
                .tile_rst       (tile_rst[n]),
                .tile_age_now   (tile_age_now[10 * n +: 10]),
                .tile_cfg_req   (tile_cfg_req[n]),
                .tile_cfg_write (tile_cfg_write[n]),
                .tile_cfg_addr  (tile_cfg_addr[6 * n +: 6]),
                .tile_cfg_wdata (tile_cfg_wdata[32 * n +: 32]),
                .tile_out_valid (raw_out_valid[8 * n +: 8]),
                .tile_out_flit  (raw_out_flit[576 * n +: 576]),
                .tile_in_credit (raw_in_credit[8 * n +: 8]),
                .tile_cfg_rdata (raw_cfg_rdata[32 * n +: 32]),
                .tile_cfg_ack   (raw_cfg_ack[n]),
                .tile_idle      (raw_idle[n]),
                .tile_scan_out  (raw_scan_out[8 * n +: 8]),
                .out_valid      (tile_out_valid[8 * n +: 8]),
                .out_flit       (tile_out_flit[576 * n +: 576]),
                .in_credit      (tile_in_credit[8 * n +: 8]),
                .scan_out       (scan_out[8 * n +: 8])
            );
        end
    endgenerate

    // Top chains are stitched after synthesis
    assign scan_out[79:64] = 16'd0;

    // TILES
    xb_tile u_req_s1_0 (
        .clk         (tile_clk[0]),
        .rst         (tile_rst[0]),
        .route_stage (1'b0),
        .age_now     (tile_age_now[9:0]),
        .in_valid    (tile_in_valid[7:0]),
        .in_flit     (tile_in_flit[575:0]),
        .in_credit   (raw_in_credit[7:0]),
        .out_valid   (raw_out_valid[7:0]),
        .out_flit    (raw_out_flit[575:0]),
        .out_credit  (tile_out_credit[7:0]),
        .cfg_req     (tile_cfg_req[0]),
        .cfg_write   (tile_cfg_write[0]),
        .cfg_addr    (tile_cfg_addr[5:0]),
        .cfg_wdata   (tile_cfg_wdata[31:0]),
        .cfg_rdata   (raw_cfg_rdata[31:0]),
        .cfg_ack     (raw_cfg_ack[0]),
        .idle        (raw_idle[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:0]),
        .scan_out    (raw_scan_out[7:0])
    );

    xb_tile u_req_s1_1 (
        .clk         (tile_clk[1]),
        .rst         (tile_rst[1]),
        .route_stage (1'b0),
        .age_now     (tile_age_now[19:10]),
        .in_valid    (tile_in_valid[15:8]),
        .in_flit     (tile_in_flit[1151:576]),
        .in_credit   (raw_in_credit[15:8]),
        .out_valid   (raw_out_valid[15:8]),
        .out_flit    (raw_out_flit[1151:576]),
        .out_credit  (tile_out_credit[15:8]),
        .cfg_req     (tile_cfg_req[1]),
        .cfg_write   (tile_cfg_write[1]),
        .cfg_addr    (tile_cfg_addr[11:6]),
        .cfg_wdata   (tile_cfg_wdata[63:32]),
        .cfg_rdata   (raw_cfg_rdata[63:32]),
        .cfg_ack     (raw_cfg_ack[1]),
        .idle        (raw_idle[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:8]),
        .scan_out    (raw_scan_out[15:8])
    );

    xb_tile u_req_s2_0 (
        .clk         (tile_clk[2]),
        .rst         (tile_rst[2]),
        .route_stage (1'b1),
        .age_now     (tile_age_now[29:20]),
        .in_valid    (tile_in_valid[23:16]),
        .in_flit     (tile_in_flit[1727:1152]),
        .in_credit   (raw_in_credit[23:16]),
        .out_valid   (raw_out_valid[23:16]),
        .out_flit    (raw_out_flit[1727:1152]),
        .out_credit  (tile_out_credit[23:16]),
        .cfg_req     (tile_cfg_req[2]),
        .cfg_write   (tile_cfg_write[2]),
        .cfg_addr    (tile_cfg_addr[17:12]),
        .cfg_wdata   (tile_cfg_wdata[95:64]),
        .cfg_rdata   (raw_cfg_rdata[95:64]),
        .cfg_ack     (raw_cfg_ack[2]),
        .idle        (raw_idle[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:16]),
        .scan_out    (raw_scan_out[23:16])
    );

    xb_tile u_req_s2_1 (
        .clk         (tile_clk[3]),
        .rst         (tile_rst[3]),
        .route_stage (1'b1),
        .age_now     (tile_age_now[39:30]),
        .in_valid    (tile_in_valid[31:24]),
        .in_flit     (tile_in_flit[2303:1728]),
        .in_credit   (raw_in_credit[31:24]),
        .out_valid   (raw_out_valid[31:24]),
        .out_flit    (raw_out_flit[2303:1728]),
        .out_credit  (tile_out_credit[31:24]),
        .cfg_req     (tile_cfg_req[3]),
        .cfg_write   (tile_cfg_write[3]),
        .cfg_addr    (tile_cfg_addr[23:18]),
        .cfg_wdata   (tile_cfg_wdata[127:96]),
        .cfg_rdata   (raw_cfg_rdata[127:96]),
        .cfg_ack     (raw_cfg_ack[3]),
        .idle        (raw_idle[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[31:24]),
        .scan_out    (raw_scan_out[31:24])
    );

    xb_tile u_rsp_s1_0 (
        .clk         (tile_clk[4]),
        .rst         (tile_rst[4]),
        .route_stage (1'b0),
        .age_now     (tile_age_now[49:40]),
        .in_valid    (tile_in_valid[39:32]),
        .in_flit     (tile_in_flit[2879:2304]),
        .in_credit   (raw_in_credit[39:32]),
        .out_valid   (raw_out_valid[39:32]),
        .out_flit    (raw_out_flit[2879:2304]),
        .out_credit  (tile_out_credit[39:32]),
        .cfg_req     (tile_cfg_req[4]),
        .cfg_write   (tile_cfg_write[4]),
        .cfg_addr    (tile_cfg_addr[29:24]),
        .cfg_wdata   (tile_cfg_wdata[159:128]),
        .cfg_rdata   (raw_cfg_rdata[159:128]),
        .cfg_ack     (raw_cfg_ack[4]),
        .idle        (raw_idle[4]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[39:32]),
        .scan_out    (raw_scan_out[39:32])
    );

    xb_tile u_rsp_s1_1 (
        .clk         (tile_clk[5]),
        .rst         (tile_rst[5]),
        .route_stage (1'b0),
        .age_now     (tile_age_now[59:50]),
        .in_valid    (tile_in_valid[47:40]),
        .in_flit     (tile_in_flit[3455:2880]),
        .in_credit   (raw_in_credit[47:40]),
        .out_valid   (raw_out_valid[47:40]),
        .out_flit    (raw_out_flit[3455:2880]),
        .out_credit  (tile_out_credit[47:40]),
        .cfg_req     (tile_cfg_req[5]),
        .cfg_write   (tile_cfg_write[5]),
        .cfg_addr    (tile_cfg_addr[35:30]),
        .cfg_wdata   (tile_cfg_wdata[191:160]),
        .cfg_rdata   (raw_cfg_rdata[191:160]),
        .cfg_ack     (raw_cfg_ack[5]),
        .idle        (raw_idle[5]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[47:40]),
        .scan_out    (raw_scan_out[47:40])
    );

    xb_tile u_rsp_s2_0 (
        .clk         (tile_clk[6]),
        .rst         (tile_rst[6]),
        .route_stage (1'b1),
        .age_now     (tile_age_now[69:60]),
        .in_valid    (tile_in_valid[55:48]),
        .in_flit     (tile_in_flit[4031:3456]),
        .in_credit   (raw_in_credit[55:48]),
        .out_valid   (raw_out_valid[55:48]),
        .out_flit    (raw_out_flit[4031:3456]),
        .out_credit  (tile_out_credit[55:48]),
        .cfg_req     (tile_cfg_req[6]),
        .cfg_write   (tile_cfg_write[6]),
        .cfg_addr    (tile_cfg_addr[41:36]),
        .cfg_wdata   (tile_cfg_wdata[223:192]),
        .cfg_rdata   (raw_cfg_rdata[223:192]),
        .cfg_ack     (raw_cfg_ack[6]),
        .idle        (raw_idle[6]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[55:48]),
        .scan_out    (raw_scan_out[55:48])
    );

    xb_tile u_rsp_s2_1 (
        .clk         (tile_clk[7]),
        .rst         (tile_rst[7]),
        .route_stage (1'b1),
        .age_now     (tile_age_now[79:70]),
        .in_valid    (tile_in_valid[63:56]),
        .in_flit     (tile_in_flit[4607:4032]),
        .in_credit   (raw_in_credit[63:56]),
        .out_valid   (raw_out_valid[63:56]),
        .out_flit    (raw_out_flit[4607:4032]),
        .out_credit  (tile_out_credit[63:56]),
        .cfg_req     (tile_cfg_req[7]),
        .cfg_write   (tile_cfg_write[7]),
        .cfg_addr    (tile_cfg_addr[47:42]),
        .cfg_wdata   (tile_cfg_wdata[255:224]),
        .cfg_rdata   (raw_cfg_rdata[255:224]),
        .cfg_ack     (raw_cfg_ack[7]),
        .idle        (raw_idle[7]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[63:56]),
        .scan_out    (raw_scan_out[63:56])
    );

    // EDGE REGISTERS
    // Endpoint i = {k, b} meets port k of the tile numbered b within its stage.
    wire [15:0] cl_req_between;
    wire [15:0] sl_rsp_between;
    wire [15:0] sl_req_empty;
    wire [15:0] cl_rsp_empty;

    genvar i;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_edge
            localparam integer HALF = i % 2;
            localparam integer PORT = i / 2;
            localparam integer REQ_S1 = 8 * (0 + HALF) + PORT;
            localparam integer REQ_S2 = 8 * (2 + HALF) + PORT;
            localparam integer RSP_S1 = 8 * (4 + HALF) + PORT;
            localparam integer RSP_S2 = 8 * (6 + HALF) + PORT;

            xb_top_ingress_edge u_cl_req (
                .clk             (core_clk),
                .flush           (flush),
                .scan_en         (scan_en),
                .age_stamp       (request_stamp),
                .port_valid      (cl_req_valid[i]),
                .port_flit       (cl_req_flit[72 * i +: 72]),
                .port_credit     (cl_req_credit[i]),
                .tile_valid      (tile_in_valid[REQ_S1]),
                .tile_flit       (tile_in_flit[72 * REQ_S1 +: 72]),
                .tile_credit     (tile_in_credit[REQ_S1]),
                .between_packets (cl_req_between[i])
            );

            xb_top_egress_edge u_sl_req (
                .clk            (core_clk),
                .flush          (flush),
                .scan_en        (scan_en),
                .source_clamped (tile_clamped[2 + HALF]),
                .tile_valid     (tile_out_valid[REQ_S2]),
                .tile_flit      (tile_out_flit[72 * REQ_S2 +: 72]),
                .tile_credit    (tile_out_credit[REQ_S2]),
                .port_valid     (sl_req_valid[i]),
                .port_flit      (sl_req_flit[72 * i +: 72]),
                .port_credit    (sl_req_credit[i]),
                .empty          (sl_req_empty[i])
            );

            xb_top_ingress_edge u_sl_rsp (
                .clk             (core_clk),
                .flush           (flush),
                .scan_en         (scan_en),
                .age_stamp       (reply_stamp),
                .port_valid      (sl_rsp_valid[i]),
                .port_flit       (sl_rsp_flit[72 * i +: 72]),
                .port_credit     (sl_rsp_credit[i]),
                .tile_valid      (tile_in_valid[RSP_S1]),
                .tile_flit       (tile_in_flit[72 * RSP_S1 +: 72]),
                .tile_credit     (tile_in_credit[RSP_S1]),
                .between_packets (sl_rsp_between[i])
            );

            xb_top_egress_edge u_cl_rsp (
                .clk            (core_clk),
                .flush          (flush),
                .scan_en        (scan_en),
                .source_clamped (tile_clamped[6 + HALF]),
                .tile_valid     (tile_out_valid[RSP_S2]),
                .tile_flit      (tile_out_flit[72 * RSP_S2 +: 72]),
                .tile_credit    (tile_out_credit[RSP_S2]),
                .port_valid     (cl_rsp_valid[i]),
                .port_flit      (cl_rsp_flit[72 * i +: 72]),
                .port_credit    (cl_rsp_credit[i]),
                .empty          (cl_rsp_empty[i])
            );
        end
    endgenerate

    // INTER-STAGE LINKS
    // Stage-1 tile t output p feeds stage-2 tile p[0] input {p[2:1], t}.
    wire [15:0] req_link_empty;
    wire [15:0] rsp_link_empty;

    genvar l;

    generate
        for (l = 0; l < 16; l = l + 1) begin : g_link
            localparam integer SOURCE_TILE = l / 8;
            localparam integer SOURCE_PORT = l % 8;
            localparam integer TARGET_TILE = SOURCE_PORT % 2;
            localparam integer TARGET_PORT = 2 * (SOURCE_PORT / 2) + SOURCE_TILE;
            localparam integer REQ_SOURCE  = 8 * (0 + SOURCE_TILE) + SOURCE_PORT;
            localparam integer REQ_TARGET  = 8 * (2 + TARGET_TILE) + TARGET_PORT;
            localparam integer RSP_SOURCE  = 8 * (4 + SOURCE_TILE) + SOURCE_PORT;
            localparam integer RSP_TARGET  = 8 * (6 + TARGET_TILE) + TARGET_PORT;

            xb_top_link_pipe u_req (
                .clk            (core_clk),
                .flush          (flush),
                .scan_en        (scan_en),
                .source_clamped (tile_clamped[SOURCE_TILE]),
                .source_valid   (tile_out_valid[REQ_SOURCE]),
                .source_flit    (tile_out_flit[72 * REQ_SOURCE +: 72]),
                .source_credit  (tile_out_credit[REQ_SOURCE]),
                .target_valid   (tile_in_valid[REQ_TARGET]),
                .target_flit    (tile_in_flit[72 * REQ_TARGET +: 72]),
                .target_credit  (tile_in_credit[REQ_TARGET]),
                .empty          (req_link_empty[l])
            );

            xb_top_link_pipe u_rsp (
                .clk            (core_clk),
                .flush          (flush),
                .scan_en        (scan_en),
                .source_clamped (tile_clamped[4 + SOURCE_TILE]),
                .source_valid   (tile_out_valid[RSP_SOURCE]),
                .source_flit    (tile_out_flit[72 * RSP_SOURCE +: 72]),
                .source_credit  (tile_out_credit[RSP_SOURCE]),
                .target_valid   (tile_in_valid[RSP_TARGET]),
                .target_flit    (tile_in_flit[72 * RSP_TARGET +: 72]),
                .target_credit  (tile_in_credit[RSP_TARGET]),
                .empty          (rsp_link_empty[l])
            );
        end
    endgenerate

    // DRAIN STATUS
    assign request_quiet = (&cl_req_between) & (&sl_req_empty) & (&req_link_empty) & (&port_idle[3:0]);
    assign reply_quiet   = (&sl_rsp_between) & (&cl_rsp_empty) & (&rsp_link_empty) & (&port_idle[7:4]);

endmodule
