// Fabric side of the register block: AHB-Lite slave, registers and the fabric ends of the crossings.
module regs_fabric (
    input  logic         hclk,
    input  logic         hrst,
    input  logic         test_en,

    input  logic         hsel,
    input  logic [11:0]  haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   htrans,           // SEQ and NONSEQ are handled alike
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    output logic [1:0]   tbl_we,
    output logic [5:0]   tbl_waddr,
    output logic [63:0]  tbl_wdata,

    input  logic         core_rst,         // clk domain
    input  logic         core_cfg_ready,   // clk domain

    output logic         cfg_req,
    output logic [25:0]  cfg_hold,         // {threshold, scale}
    input  logic         cfg_ack,          // clk domain

    input  logic         st_req,           // clk domain
    input  logic [105:0] st_hold,          // clk domain, held
    output logic         st_ack,

    output logic         rb_req,
    output logic         rb_link,
    output logic [5:0]   rb_row,
    input  logic         rb_ack,           // clk domain
    input  logic         rb_timeout,       // clk domain, held
    input  logic [63:0]  rb_hold           // clk domain, held
);

    localparam logic [31:0] ID_VALUE = 32'h4A46_0003;
    localparam logic [21:0] THRESHOLD_RESET = 22'd0;
    localparam logic [3:0]  SCALE_RESET = 4'd3;

    typedef enum logic [2:0] {
        S_IDLE,
        S_ERROR1,
        S_ERROR2,
        S_READBACK,
        S_HOLD
    } state_t;

    typedef enum logic [2:0] {
        A_READ_REG,
        A_WRITE_STATUS,
        A_WRITE_THRESHOLD,
        A_WRITE_SCALE,
        A_WRITE_LOW,
        A_WRITE_HIGH,
        A_READ_TABLE,
        A_ERROR
    } access_t;

    // SYNCHRONIZERS
    logic core_in_reset;
    logic core_cfg_ready_sync;
    logic cfg_ack_sync;
    logic st_req_sync;
    logic rb_ack_sync;

    sync_cell u_core_rst_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (core_rst),
        .q   (core_in_reset)
    );

    sync_cell u_cfg_ready_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (core_cfg_ready),
        .q   (core_cfg_ready_sync)
    );

    sync_cell u_cfg_ack_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    sync_cell u_st_req_sync (
        .clk (hclk),
        .rst (hrst),
        .d   (st_req),
        .q   (st_req_sync)
    );

    sync_cell u_rb_ack_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (rb_ack),
        .q   (rb_ack_sync)
    );

    // ADDRESS PHASE
    state_t      state;
    state_t      state_next;
    logic        hold_taken;
    logic        accept;
    logic        release_hold;
    logic        phase_valid;
    logic        held_write;
    logic [2:0]  held_size;
    logic [11:0] held_addr;
    logic        phase_write;
    logic [2:0]  phase_size;
    logic [11:0] phase_addr;
    access_t     access;

    assign accept = hsel & hready & htrans[1] & hreadyout;
    assign release_hold = (state == S_HOLD) & ~hrst;
    assign phase_valid = accept | release_hold;
    assign phase_write = release_hold ? held_write : hwrite;
    assign phase_size = release_hold ? held_size : hsize;
    assign phase_addr = release_hold ? held_addr : haddr;

    // Captured without reset, so that a transfer taken while the internal reset
    // is still on can be carried out when it ends.
    always_ff @(posedge hclk) begin
        if (accept) begin
            held_write <= hwrite;
            held_size <= hsize;
            held_addr <= haddr;
        end
    end

    always_comb begin
        access = A_ERROR;
        if (phase_size == 3'b010 && phase_addr[1:0] == 2'b00) begin
            if (phase_addr[11:10] == 2'b01) begin
                if (!phase_write) begin
                    access = A_READ_TABLE;
                end else if (phase_addr[2]) begin
                    access = A_WRITE_HIGH;
                end else begin
                    access = A_WRITE_LOW;
                end
            end else if (phase_addr[11:5] == 7'd0) begin
                if (!phase_write) begin
                    access = A_READ_REG;
                end else begin
                    case (phase_addr[4:2])
                        3'd1: access = A_WRITE_STATUS;
                        3'd2: access = A_WRITE_THRESHOLD;
                        3'd3: access = A_WRITE_SCALE;
                        default: access = A_ERROR;
                    endcase
                end
            end
        end
    end

    // STAGED LOW WORD
    logic        stage_valid;
    logic        stage_link;
    logic [5:0]  stage_row;
    logic        stage_hit;

    assign stage_hit = stage_valid & (stage_link == phase_addr[9]) & (stage_row == phase_addr[8:3]);

    // RESPONSE
    logic ok_accept;
    logic error_accept;
    logic readback_accept;
    logic readback_error_accept;
    logic readback_done;
    logic readback_fail;

    always_comb begin
        ok_accept = 1'b0;
        error_accept = 1'b0;
        readback_accept = 1'b0;
        readback_error_accept = 1'b0;
        if (phase_valid && !hrst) begin
            case (access)
                A_ERROR: error_accept = 1'b1;
                A_WRITE_HIGH: begin
                    ok_accept = stage_hit;
                    error_accept = ~stage_hit;
                end
                A_READ_TABLE: begin
                    readback_accept = ~core_in_reset;
                    readback_error_accept = core_in_reset;
                end
                default: ok_accept = 1'b1;
            endcase
        end
    end

    assign readback_done = (state == S_READBACK) & rb_req & rb_ack_sync;
    assign readback_fail = (state == S_READBACK) & ~rb_ack_sync & core_in_reset;

    // During the internal reset the next state depends on no state bit, so
    // that an unknown start state leaves it. A transfer taken then is held,
    // and the hold is dropped after one more cycle of internal reset, which
    // only a reset asserted again can give.
    always_comb begin
        state_next = state;
        if (hrst) begin
            state_next = (accept || hold_taken) ? S_HOLD : S_IDLE;
        end else if (phase_valid) begin
            if (error_accept || readback_error_accept) begin
                state_next = S_ERROR1;
            end else if (readback_accept) begin
                state_next = S_READBACK;
            end else begin
                state_next = S_IDLE;
            end
        end else begin
            case (state)
                S_ERROR1: state_next = S_ERROR2;
                S_ERROR2: state_next = S_IDLE;
                S_READBACK: begin
                    if (readback_done) begin
                        state_next = rb_timeout ? S_ERROR1 : S_IDLE;
                    end else if (readback_fail) begin
                        state_next = S_ERROR1;
                    end
                end
                default: state_next = state;
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        state <= state_next;
        hreadyout <= (state_next == S_IDLE) | (state_next == S_ERROR2);
        hresp <= (state_next == S_ERROR1) | (state_next == S_ERROR2);
        hold_taken <= accept & hrst;
    end

    // Kind of the error in progress, for the sticky bits
    logic error_readback;

    always_ff @(posedge hclk) begin
        if (state_next == S_ERROR1) begin
            error_readback <= readback_error_accept | (state == S_READBACK);
        end
    end

    // WRITE DATA PHASE
    // Writes complete with no wait state, so hwdata is taken at the edge after
    // the address phase.
    logic write_status;
    logic write_threshold;
    logic write_scale;
    logic write_low;
    logic write_high;

    always_ff @(posedge hclk) begin
        write_status <= ok_accept & (access == A_WRITE_STATUS);
        write_threshold <= ok_accept & (access == A_WRITE_THRESHOLD);
        write_scale <= ok_accept & (access == A_WRITE_SCALE);
        write_low <= ok_accept & (access == A_WRITE_LOW);
        write_high <= ok_accept & (access == A_WRITE_HIGH);
    end

    // CONFIGURATION REGISTERS
    logic [21:0] threshold;
    logic [3:0]  scale;
    logic [21:0] threshold_next;
    logic [3:0]  scale_next;

    assign threshold_next = write_threshold ? hwdata[21:0] : threshold;
    assign scale_next = write_scale ? hwdata[3:0] : scale;

    always_ff @(posedge hclk) begin
        if (hrst) begin
            threshold <= THRESHOLD_RESET;
            scale <= SCALE_RESET;
        end else begin
            threshold <= threshold_next;
            scale <= scale_next;
        end
    end

    // STICKY STATUS BITS
    logic bus_error;
    logic readback_error;
    logic bus_error_next;
    logic readback_error_next;

    assign bus_error_next = (bus_error & ~(write_status & hwdata[8])) | (state == S_ERROR1);
    assign readback_error_next = (readback_error & ~(write_status & hwdata[9])) | ((state == S_ERROR1) & error_readback);

    always_ff @(posedge hclk) begin
        if (hrst) begin
            bus_error <= 1'b0;
            readback_error <= 1'b0;
        end else begin
            bus_error <= bus_error_next;
            readback_error <= readback_error_next;
        end
    end

    // TABLE STAGE AND WRITE
    logic        stage_gclk;
    logic [31:0] stage_data;
    logic        table_gclk;

    always_ff @(posedge hclk) begin
        if (hrst) begin
            stage_valid <= 1'b0;
        end else if (ok_accept && access == A_WRITE_LOW) begin
            stage_valid <= 1'b1;
        end else if (ok_accept && access == A_WRITE_HIGH) begin
            stage_valid <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (ok_accept && access == A_WRITE_LOW) begin
            stage_link <= phase_addr[9];
            stage_row <= phase_addr[8:3];
        end
    end

    clock_gate u_stage_gate (
        .clk     (hclk),
        .en      (write_low),
        .test_en (test_en),
        .gclk    (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
        stage_data <= hwdata;
    end

    // The whole row goes to the table in one write, one cycle after the high word.
    always_ff @(posedge hclk) begin
        if (hrst) begin
            tbl_we <= 2'b00;
        end else begin
            tbl_we[0] <= write_high & ~held_addr[9];
            tbl_we[1] <= write_high & held_addr[9];
        end
    end

    always_ff @(posedge hclk) begin
        if (write_high) begin
            tbl_waddr <= held_addr[8:3];
        end
    end

    clock_gate u_table_gate (
        .clk     (hclk),
        .en      (write_high),
        .test_en (test_en),
        .gclk    (table_gclk)
    );

    always_ff @(posedge table_gclk) begin
        tbl_wdata <= {hwdata, stage_data};
    end

    // CONFIGURATION COPY
    // A copy is started after a write, after a fabric reset (dirty comes out of
    // reset set) and while the core has no configuration. It is held back while
    // the core is in reset, so a copy never starts under a stale request.
    logic cfg_dirty;
    logic cfg_dirty_next;
    logic cfg_start;
    logic cfg_req_next;
    logic cfg_gclk;

    assign cfg_start = ~cfg_req & ~cfg_ack_sync & ~core_in_reset & (cfg_dirty | ~core_cfg_ready_sync) & ~hrst;
    assign cfg_dirty_next = write_threshold | write_scale | (cfg_dirty & ~cfg_start);
    assign cfg_req_next = cfg_start | (cfg_req & ~cfg_ack_sync & ~core_in_reset);

    always_ff @(posedge hclk) begin
        if (hrst) begin
            cfg_dirty <= 1'b1;
            cfg_req <= 1'b0;
        end else begin
            cfg_dirty <= cfg_dirty_next;
            cfg_req <= cfg_req_next;
        end
    end

    clock_gate u_cfg_gate (
        .clk     (hclk),
        .en      (cfg_start),
        .test_en (test_en),
        .gclk    (cfg_gclk)
    );

    always_ff @(posedge cfg_gclk) begin
        cfg_hold <= {threshold, scale};
    end

    // STATUS SNAPSHOT
    // The copy has no reset. It reads as zero until a snapshot arrives after a
    // fabric reset, and while the core is in reset, whose counters are then zero.
    logic        st_take;
    logic        snap_valid;
    logic        snap_gclk;
    logic        snap_overflow;
    logic        snap_ready;
    logic [7:0]  snap_drops_last;
    logic [31:0] snap_drops_total;
    logic [31:0] snap_overflow_count;
    logic [31:0] snap_crossings;

    assign st_take = st_req_sync & ~st_ack & ~hrst;

    always_ff @(posedge hclk) begin
        if (hrst) begin
            st_ack <= 1'b0;
        end else if (st_take) begin
            st_ack <= 1'b1;
        end else if (!st_req_sync) begin
            st_ack <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (hrst || core_in_reset) begin
            snap_valid <= 1'b0;
        end else if (st_take) begin
            snap_valid <= 1'b1;
        end
    end

    clock_gate u_snap_gate (
        .clk     (hclk),
        .en      (st_take),
        .test_en (test_en),
        .gclk    (snap_gclk)
    );

    always_ff @(posedge snap_gclk) begin
        {snap_overflow, snap_ready, snap_drops_last, snap_drops_total, snap_overflow_count, snap_crossings} <= st_hold;
    end

    // READBACK
    // The request rises no earlier than the cycle after the address phase, when
    // a table write of the previous transfer has reached the table.
    logic rb_word;
    logic rb_start;

    assign rb_start = (state == S_READBACK) & ~rb_req & ~rb_ack_sync & ~core_in_reset & ~hrst;

    always_ff @(posedge hclk) begin
        if (hrst) begin
            rb_req <= 1'b0;
        end else if (rb_start) begin
            rb_req <= 1'b1;
        end else if (state_next != S_READBACK) begin
            rb_req <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (readback_accept) begin
            rb_link <= phase_addr[9];
            rb_row <= phase_addr[8:3];
            rb_word <= phase_addr[2];
        end
    end

    // READ DATA
    // Register reads see the value after a write whose data phase ends at the
    // same edge, so a read right after a write returns the new value.
    logic [31:0] status_next;
    logic        cfg_pending_next;
    logic        drops_last_next;
    logic [31:0] read_value;

    assign cfg_pending_next = cfg_dirty_next | cfg_req_next | ~core_cfg_ready_sync;
    assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);
    assign status_next = {22'd0, readback_error_next, bus_error_next, 3'd0, drops_last_next, core_in_reset, cfg_pending_next,
                          snap_valid & snap_ready, snap_valid & snap_overflow};

    always_comb begin
        case (phase_addr[4:2])
            3'd0: read_value = ID_VALUE;
            3'd1: read_value = status_next;
            3'd2: read_value = {10'd0, threshold_next};
            3'd3: read_value = {28'd0, scale_next};
            3'd4: read_value = snap_valid ? {24'd0, snap_drops_last} : 32'd0;
            3'd5: read_value = snap_valid ? snap_drops_total : 32'd0;
            3'd6: read_value = snap_valid ? snap_overflow_count : 32'd0;
            default: read_value = snap_valid ? snap_crossings : 32'd0;
        endcase
    end

    always_ff @(posedge hclk) begin
        if (hrst) begin
            hrdata <= 32'd0;
        end else if (ok_accept && access == A_READ_REG) begin
            hrdata <= read_value;
        end else if (readback_done && !rb_timeout) begin
            hrdata <= rb_word ? rb_hold[63:32] : rb_hold[31:0];
        end
    end

endmodule
