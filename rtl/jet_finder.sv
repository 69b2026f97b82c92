// Forward jet finder: tower links in, six jets per bunch crossing out, AHB-Lite for tables and status.
module jet_finder #(
    parameter int SPLITS = 3
) (
    // CORE CLOCK, RESET AND TEST
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,       // read by the scan chains stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    // TOWER LINKS
    input  logic        tower_bx,
    input  logic        tower0_valid,
    input  logic [31:0] tower0_data,
    input  logic        tower1_valid,
    input  logic [31:0] tower1_data,

    // JET LINK
    output logic        jet_valid,
    output logic [31:0] jet_data,

    // AHB-LITE
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata
);

    // RESETS
    logic rst;
    logic hrst;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    reset_sync u_fabric_reset (
        .clk       (hclk),
        .rst_n     (hresetn),
        .test_mode (test_mode),
        .rst       (hrst)
    );

    // SCAN
    assign scan_out = 8'd0;

    // CROSSING TIMER
    logic       cfg_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] in_cyc;                // no unit reads the crossing cycle
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0] in_epoch;
    logic       in_accept;
    logic       cfg_apply;
    logic       flush;
    logic [3:0] flush_epoch;
    logic       sweep_we;
    logic [4:0] sweep_addr;
    logic       stream_rd;
    logic [4:0] stream_addr;
    logic [3:0] stream_epoch;
    logic       tile_valid;
    logic [4:0] tile;
    logic [3:0] tile_epoch;
    logic       core_ready;

    bx_timer u_timer (
        .clk          (clk),
        .rst          (rst),
        .tower_bx     (tower_bx),
        .cfg_ready    (cfg_ready),
        .in_cyc       (in_cyc),
        .in_epoch     (in_epoch),
        .in_accept    (in_accept),
        .cfg_apply    (cfg_apply),
        .flush        (flush),
        .flush_epoch  (flush_epoch),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .tile_valid   (tile_valid),
        .tile         (tile),
        .tile_epoch   (tile_epoch),
        .ready        (core_ready)
    );

    // SPLIT TABLES
    logic [1:0]  tbl_we;
    logic [5:0]  tbl_waddr;
    logic [63:0] tbl_wdata;
    logic        rb0_req;
    logic        rb1_req;
    logic [5:0]  rb_row;
    logic        rb0_done;
    logic        rb1_done;
    logic [63:0] rb0_data;
    logic [63:0] rb1_data;
    logic                    l0_grp_valid;
    logic [3:0]              l0_grp_epoch;
    logic [SPLITS-1:0]       l0_share_valid;
    logic [SPLITS-1:0][2:0]  l0_share_bank;
    logic [SPLITS-1:0][4:0]  l0_share_addr;
    logic [SPLITS-1:0][12:0] l0_share_long;
    logic [SPLITS-1:0][12:0] l0_share_short;
    logic                    l1_grp_valid;
    logic [3:0]              l1_grp_epoch;
    logic [SPLITS-1:0]       l1_share_valid;
    logic [SPLITS-1:0][2:0]  l1_share_bank;
    logic [SPLITS-1:0][4:0]  l1_share_addr;
    logic [SPLITS-1:0][12:0] l1_share_long;
    logic [SPLITS-1:0][12:0] l1_share_short;

    split_unit #(
        .SPLITS (SPLITS)
    ) u_split0 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .tower_valid (tower0_valid),
        .tower_data  (tower0_data),
        .in_epoch    (in_epoch),
        .in_accept   (in_accept),
        .hclk        (hclk),
        .tbl_we      (tbl_we[0]),
        .tbl_waddr   (tbl_waddr),
        .tbl_wdata   (tbl_wdata),
        .rb_req      (rb0_req),
        .rb_row      (rb_row),
        .rb_done     (rb0_done),
        .rb_data     (rb0_data),
        .grp_valid   (l0_grp_valid),
        .grp_epoch   (l0_grp_epoch),
        .share_valid (l0_share_valid),
        .share_bank  (l0_share_bank),
        .share_addr  (l0_share_addr),
        .share_long  (l0_share_long),
        .share_short (l0_share_short)
    );

    split_unit #(
        .SPLITS (SPLITS)
    ) u_split1 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .tower_valid (tower1_valid),
        .tower_data  (tower1_data),
        .in_epoch    (in_epoch),
        .in_accept   (in_accept),
        .hclk        (hclk),
        .tbl_we      (tbl_we[1]),
        .tbl_waddr   (tbl_waddr),
        .tbl_wdata   (tbl_wdata),
        .rb_req      (rb1_req),
        .rb_row      (rb_row),
        .rb_done     (rb1_done),
        .rb_data     (rb1_data),
        .grp_valid   (l1_grp_valid),
        .grp_epoch   (l1_grp_epoch),
        .share_valid (l1_share_valid),
        .share_bank  (l1_share_bank),
        .share_addr  (l1_share_addr),
        .share_long  (l1_share_long),
        .share_short (l1_share_short)
    );

    // SCATTER CROSSBAR
    logic [7:0]       bank_valid;
    logic [7:0][4:0]  bank_addr;
    logic [7:0][3:0]  bank_epoch;
    logic [7:0][12:0] bank_long;
    logic [7:0][12:0] bank_short;
    logic             drop_valid;
    logic [7:0]       drop_count;

    share_xbar #(
        .SPLITS (SPLITS)
    ) u_xbar (
        .clk            (clk),
        .rst            (rst),
        .test_en        (scan_en),
        .l0_grp_valid   (l0_grp_valid),
        .l0_grp_epoch   (l0_grp_epoch),
        .l0_share_valid (l0_share_valid),
        .l0_share_bank  (l0_share_bank),
        .l0_share_addr  (l0_share_addr),
        .l0_share_long  (l0_share_long),
        .l0_share_short (l0_share_short),
        .l1_grp_valid   (l1_grp_valid),
        .l1_grp_epoch   (l1_grp_epoch),
        .l1_share_valid (l1_share_valid),
        .l1_share_bank  (l1_share_bank),
        .l1_share_addr  (l1_share_addr),
        .l1_share_long  (l1_share_long),
        .l1_share_short (l1_share_short),
        .flush          (flush),
        .flush_epoch    (flush_epoch),
        .bank_valid     (bank_valid),
        .bank_addr      (bank_addr),
        .bank_epoch     (bank_epoch),
        .bank_long      (bank_long),
        .bank_short     (bank_short),
        .drop_valid     (drop_valid),
        .drop_count     (drop_count)
    );

    // ACCUMULATE BANKS
    logic [7:0][20:0] cell_long;
    logic [7:0][20:0] cell_short;

    accum_bank u_bank0 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[0]),
        .share_addr   (bank_addr[0]),
        .share_epoch  (bank_epoch[0]),
        .share_long   (bank_long[0]),
        .share_short  (bank_short[0]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[0]),
        .stream_short (cell_short[0])
    );

    accum_bank u_bank1 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[1]),
        .share_addr   (bank_addr[1]),
        .share_epoch  (bank_epoch[1]),
        .share_long   (bank_long[1]),
        .share_short  (bank_short[1]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[1]),
        .stream_short (cell_short[1])
    );

    accum_bank u_bank2 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[2]),
        .share_addr   (bank_addr[2]),
        .share_epoch  (bank_epoch[2]),
        .share_long   (bank_long[2]),
        .share_short  (bank_short[2]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[2]),
        .stream_short (cell_short[2])
    );

    accum_bank u_bank3 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[3]),
        .share_addr   (bank_addr[3]),
        .share_epoch  (bank_epoch[3]),
        .share_long   (bank_long[3]),
        .share_short  (bank_short[3]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[3]),
        .stream_short (cell_short[3])
    );

    accum_bank u_bank4 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[4]),
        .share_addr   (bank_addr[4]),
        .share_epoch  (bank_epoch[4]),
        .share_long   (bank_long[4]),
        .share_short  (bank_short[4]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[4]),
        .stream_short (cell_short[4])
    );

    accum_bank u_bank5 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[5]),
        .share_addr   (bank_addr[5]),
        .share_epoch  (bank_epoch[5]),
        .share_long   (bank_long[5]),
        .share_short  (bank_short[5]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[5]),
        .stream_short (cell_short[5])
    );

    accum_bank u_bank6 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[6]),
        .share_addr   (bank_addr[6]),
        .share_epoch  (bank_epoch[6]),
        .share_long   (bank_long[6]),
        .share_short  (bank_short[6]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[6]),
        .stream_short (cell_short[6])
    );

    accum_bank u_bank7 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .share_valid  (bank_valid[7]),
        .share_addr   (bank_addr[7]),
        .share_epoch  (bank_epoch[7]),
        .share_long   (bank_long[7]),
        .share_short  (bank_short[7]),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (cell_long[7]),
        .stream_short (cell_short[7])
    );

    // BOX SUM, LOCAL MAXIMUM AND JET SELECT
    logic [21:0]           cfg_threshold;
    logic [3:0]            cfg_scale;
    logic                  box_valid;
    logic [2:0]            box_band;
    logic [1:0]            box_pair;
    logic [3:0]            box_epoch;
    logic [21:0]           box_threshold;
    logic [3:0]            box_scale;
    logic [5:0][1:0][20:0] box_long;
    logic [5:0][1:0][20:0] box_short;
    logic [5:0][1:0][21:0] box_total;
    logic                  peak_valid;
    logic                  peak_last;
    logic [3:0]            peak_epoch;
    logic [21:0]           peak_threshold;
    logic [3:0]            peak_scale;
    logic [3:0]            peak_found;
    logic [3:0][21:0]      peak_total;
    logic [3:0][20:0]      peak_long;
    logic [3:0][20:0]      peak_short;
    logic [3:0][4:0]       peak_eta;
    logic [3:0][2:0]       peak_phi;

    box_sum u_box (
        .clk           (clk),
        .rst           (rst),
        .test_en       (scan_en),
        .tile_valid    (tile_valid),
        .tile          (tile),
        .tile_epoch    (tile_epoch),
        .cell_long     (cell_long),
        .cell_short    (cell_short),
        .cfg_threshold (cfg_threshold),
        .cfg_scale     (cfg_scale),
        .box_valid     (box_valid),
        .box_band      (box_band),
        .box_pair      (box_pair),
        .box_epoch     (box_epoch),
        .box_threshold (box_threshold),
        .box_scale     (box_scale),
        .box_long      (box_long),
        .box_short     (box_short),
        .box_total     (box_total)
    );

    local_max u_max (
        .clk            (clk),
        .rst            (rst),
        .test_en        (scan_en),
        .box_valid      (box_valid),
        .box_band       (box_band),
        .box_pair       (box_pair),
        .box_epoch      (box_epoch),
        .box_threshold  (box_threshold),
        .box_scale      (box_scale),
        .box_long       (box_long),
        .box_short      (box_short),
        .box_total      (box_total),
        .peak_valid     (peak_valid),
        .peak_last      (peak_last),
        .peak_epoch     (peak_epoch),
        .peak_threshold (peak_threshold),
        .peak_scale     (peak_scale),
        .peak_found     (peak_found),
        .peak_total     (peak_total),
        .peak_long      (peak_long),
        .peak_short     (peak_short),
        .peak_eta       (peak_eta),
        .peak_phi       (peak_phi)
    );

    jet_select u_select (
        .clk            (clk),
        .rst            (rst),
        .test_en        (scan_en),
        .peak_valid     (peak_valid),
        .peak_last      (peak_last),
        .peak_epoch     (peak_epoch),
        .peak_threshold (peak_threshold),
        .peak_scale     (peak_scale),
        .peak_found     (peak_found),
        .peak_total     (peak_total),
        .peak_long      (peak_long),
        .peak_short     (peak_short),
        .peak_eta       (peak_eta),
        .peak_phi       (peak_phi),
        .jet_valid      (jet_valid),
        .jet_data       (jet_data)
    );

    // REGISTERS AND CROSSINGS
    ahb_regs u_regs (
        .hclk          (hclk),
        .hrst          (hrst),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .tbl_we        (tbl_we),
        .tbl_waddr     (tbl_waddr),
        .tbl_wdata     (tbl_wdata),
        .clk           (clk),
        .rst           (rst),
        .cfg_apply     (cfg_apply),
        .cfg_ready     (cfg_ready),
        .cfg_threshold (cfg_threshold),
        .cfg_scale     (cfg_scale),
        .core_ready    (core_ready),
        .drop_valid    (drop_valid),
        .drop_count    (drop_count),
        .rb0_req       (rb0_req),
        .rb1_req       (rb1_req),
        .rb_row        (rb_row),
        .rb0_done      (rb0_done),
        .rb1_done      (rb1_done),
        .rb0_data      (rb0_data),
        .rb1_data      (rb1_data),
        .test_en       (scan_en)
    );

endmodule
