// AHB-Lite register block, split into its fabric and core clock domains.
module ahb_regs (
    // FABRIC
    input  logic        hclk,
    input  logic        hrst,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic [1:0]  tbl_we,
    output logic [5:0]  tbl_waddr,
    output logic [63:0] tbl_wdata,

    // CORE
    input  logic        clk,
    input  logic        rst,
    input  logic        cfg_apply,
    output logic        cfg_ready,
    output logic [21:0] cfg_threshold,
    output logic [3:0]  cfg_scale,
    input  logic        core_ready,
    input  logic        drop_valid,
    input  logic [7:0]  drop_count,
    output logic        rb0_req,
    output logic        rb1_req,
    output logic [5:0]  rb_row,
    input  logic        rb0_done,
    input  logic        rb1_done,
    input  logic [63:0] rb0_data,
    input  logic [63:0] rb1_data,

    // TEST
    input  logic        test_en
);

    // CROSSINGS
    logic         cfg_req;
    logic [25:0]  cfg_hold;
    logic         cfg_ack;
    logic         st_req;
    logic [105:0] st_hold;
    logic         st_ack;
    logic         rb_req;
    logic         rb_link;
    logic [5:0]   rb_row_hold;
    logic         rb_ack;
    logic         rb_timeout;
    logic [63:0]  rb_hold;

    regs_fabric u_fabric (
        .hclk           (hclk),
        .hrst           (hrst),
        .test_en        (test_en),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .tbl_we         (tbl_we),
        .tbl_waddr      (tbl_waddr),
        .tbl_wdata      (tbl_wdata),
        .core_rst       (rst),
        .core_cfg_ready (cfg_ready),
        .cfg_req        (cfg_req),
        .cfg_hold       (cfg_hold),
        .cfg_ack        (cfg_ack),
        .st_req         (st_req),
        .st_hold        (st_hold),
        .st_ack         (st_ack),
        .rb_req         (rb_req),
        .rb_link        (rb_link),
        .rb_row         (rb_row_hold),
        .rb_ack         (rb_ack),
        .rb_timeout     (rb_timeout),
        .rb_hold        (rb_hold)
    );

    regs_core u_core (
        .clk            (clk),
        .rst            (rst),
        .test_en        (test_en),
        .fabric_rst     (hrst),
        .cfg_apply      (cfg_apply),
        .cfg_ready      (cfg_ready),
        .cfg_threshold  (cfg_threshold),
        .cfg_scale      (cfg_scale),
        .core_ready     (core_ready),
        .drop_valid     (drop_valid),
        .drop_count     (drop_count),
        .rb0_req        (rb0_req),
        .rb1_req        (rb1_req),
        .rb_row         (rb_row),
        .rb0_done       (rb0_done),
        .rb1_done       (rb1_done),
        .rb0_data       (rb0_data),
        .rb1_data       (rb1_data),
        .cfg_req        (cfg_req),
        .cfg_hold       (cfg_hold),
        .cfg_ack        (cfg_ack),
        .st_req         (st_req),
        .st_hold        (st_hold),
        .st_ack         (st_ack),
        .rb_req         (rb_req),
        .rb_link        (rb_link),
        .rb_row_hold    (rb_row_hold),
        .rb_ack         (rb_ack),
        .rb_timeout     (rb_timeout),
        .rb_hold        (rb_hold)
    );

endmodule
