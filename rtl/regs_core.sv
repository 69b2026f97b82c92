// Core side of the register block: configuration copy, status counters and table readback.
module regs_core (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_en,

    input  logic         fabric_rst,       // hclk domain

    input  logic         cfg_apply,
    output logic         cfg_ready,
    output logic [21:0]  cfg_threshold,
    output logic [3:0]   cfg_scale,

    input  logic         core_ready,
    input  logic         drop_valid,
    input  logic [7:0]   drop_count,

    output logic         rb0_req,
    output logic         rb1_req,
    output logic [5:0]   rb_row,
    input  logic         rb0_done,
    input  logic         rb1_done,
    input  logic [63:0]  rb0_data,
    input  logic [63:0]  rb1_data,

    input  logic         cfg_req,          // hclk domain
    input  logic [25:0]  cfg_hold,         // hclk domain, held
    output logic         cfg_ack,

    output logic         st_req,
    output logic [105:0] st_hold,
    input  logic         st_ack,           // hclk domain

    input  logic         rb_req,           // hclk domain
    input  logic         rb_link,          // hclk domain, held
    input  logic [5:0]   rb_row_hold,      // hclk domain, held
    output logic         rb_ack,
    output logic         rb_timeout,
    output logic [63:0]  rb_hold
);

    localparam logic [21:0] THRESHOLD_RESET = 22'd0;
    localparam logic [3:0]  SCALE_RESET = 4'd3;
    localparam logic [4:0]  READBACK_LAST = 5'd26;

    // SYNCHRONIZERS
    logic fabric_in_reset;
    logic cfg_req_sync;
    logic st_ack_sync;
    logic rb_req_sync;

    sync_cell u_fabric_rst_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (fabric_rst),
        .q   (fabric_in_reset)
    );

    sync_cell u_cfg_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (cfg_req),
        .q   (cfg_req_sync)
    );

    sync_cell u_st_ack_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (st_ack),
        .q   (st_ack_sync)
    );

    sync_cell u_rb_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (rb_req),
        .q   (rb_req_sync)
    );

    // CONFIGURATION
    // The first copy after a reset is applied at once, later ones at a crossing boundary.
    logic cfg_take;

    assign cfg_take = cfg_req_sync & ~cfg_ack & (~cfg_ready | cfg_apply);

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_ack <= 1'b0;
        end else if (cfg_take) begin
            cfg_ack <= 1'b1;
        end else if (!cfg_req_sync) begin
            cfg_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_ready <= 1'b0;
            cfg_threshold <= THRESHOLD_RESET;
            cfg_scale <= SCALE_RESET;
        end else if (cfg_take) begin
            cfg_ready <= 1'b1;
            cfg_threshold <= cfg_hold[25:4];
            cfg_scale <= cfg_hold[3:0];
        end
    end

    // STATUS COUNTERS
    logic        overflow;
    logic [7:0]  drops_last;
    logic [31:0] drops_total;
    logic [31:0] overflow_count;
    logic [31:0] crossings;

    always_ff @(posedge clk) begin
        if (rst) begin
            overflow <= 1'b0;
            drops_last <= 8'd0;
            drops_total <= 32'd0;
            overflow_count <= 32'd0;
            crossings <= 32'd0;
        end else if (drop_valid) begin
            overflow <= overflow | (drop_count != 8'd0);
            drops_last <= drop_count;
            drops_total <= drops_total + {24'd0, drop_count};
            overflow_count <= overflow_count + {31'd0, drop_count != 8'd0};
            crossings <= crossings + 32'd1;
        end
    end

    // STATUS SNAPSHOT
    // Sent again as soon as the last one is acknowledged. A send is dropped while
    // the fabric is in reset and started again after it.
    logic st_start;
    logic st_gclk;

    assign st_start = ~st_req & ~st_ack_sync & ~fabric_in_reset & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            st_req <= 1'b0;
        end else if (st_start) begin
            st_req <= 1'b1;
        end else if (st_ack_sync || fabric_in_reset) begin
            st_req <= 1'b0;
        end
    end

    clock_gate u_snap_gate (
        .clk     (clk),
        .en      (st_start),
        .test_en (test_en),
        .gclk    (st_gclk)
    );

    always_ff @(posedge st_gclk) begin
        st_hold <= {overflow, core_ready, drops_last, drops_total, overflow_count, crossings};
    end

    // READBACK
    // A request is given up when the fabric withdraws it (fabric reset). It
    // times out when none of the 25 cycles after it is taken is free on its
    // link. The row of a free cycle arrives two cycles later, so the last
    // count waited for is 26.
    logic       rb_busy;
    logic       rb_link_q;
    logic [4:0] rb_count;
    logic       rb_take;
    logic       rb_done;
    logic       rb_served;
    logic       rb_expired;
    logic       rb_gclk;
    logic [63:0] rb_data;

    assign rb_take = rb_req_sync & ~rb_ack & ~rb_busy;
    assign rb_done = rb_link_q ? rb1_done : rb0_done;
    assign rb_data = rb_link_q ? rb1_data : rb0_data;
    assign rb_served = rb_busy & rb_req_sync & rb_done;
    assign rb_expired = rb_busy & rb_req_sync & ~rb_done & (rb_count == READBACK_LAST);

    always_ff @(posedge clk) begin
        if (rst) begin
            rb_busy <= 1'b0;
            rb0_req <= 1'b0;
            rb1_req <= 1'b0;
        end else if (rb_take) begin
            rb_busy <= 1'b1;
            rb0_req <= ~rb_link;
            rb1_req <= rb_link;
        end else if (rb_served || rb_expired || !rb_req_sync) begin
            rb_busy <= 1'b0;
            rb0_req <= 1'b0;
            rb1_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rb_take) begin
            rb_count <= 5'd0;
        end else if (rb_busy) begin
            rb_count <= rb_count + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rb_take) begin
            rb_link_q <= rb_link;
        end
    end

    // The row goes to the table read address whenever a link is idle, so it is reset
    always_ff @(posedge clk) begin
        if (rst) begin
            rb_row <= 6'd0;
        end else if (rb_take) begin
            rb_row <= rb_row_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rb_ack <= 1'b0;
        end else if (rb_served || rb_expired) begin
            rb_ack <= 1'b1;
        end else if (!rb_req_sync) begin
            rb_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rb_served || rb_expired) begin
            rb_timeout <= rb_expired;
        end
    end

    clock_gate u_rb_gate (
        .clk     (clk),
        .en      (rb_served),
        .test_en (test_en),
        .gclk    (rb_gclk)
    );

    always_ff @(posedge rb_gclk) begin
        rb_hold <= rb_data;
    end

endmodule
