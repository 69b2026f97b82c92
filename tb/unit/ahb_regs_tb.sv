// Unit testbench of the register block, its crossings and the reset synchronizers.
module ahb_regs_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [2:0]  SIZE_WORD = 3'b010;
    localparam logic [1:0]  TRANS_IDLE = 2'b00;
    localparam logic [1:0]  TRANS_BUSY = 2'b01;
    localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
    localparam logic [1:0]  TRANS_SEQ = 2'b11;

    localparam logic [11:0] A_ID = 12'h000;
    localparam logic [11:0] A_STATUS = 12'h004;
    localparam logic [11:0] A_THRESHOLD = 12'h008;
    localparam logic [11:0] A_SCALE = 12'h00C;
    localparam logic [11:0] A_DROPS_LAST = 12'h010;
    localparam logic [11:0] A_DROPS_TOTAL = 12'h014;
    localparam logic [11:0] A_OVERFLOW_COUNT = 12'h018;
    localparam logic [11:0] A_CROSSINGS = 12'h01C;

    localparam logic [31:0] ID_VALUE = 32'h4A46_0003;
    localparam real CLK_PERIOD = 0.998;
    localparam real HCLK_PERIOD = 4.0;

    // CLOCKS
    // Both periods are the real ones. 4 ns is not a multiple of 998 ps, so the
    // phase between the clocks drifts by 8 ps every hclk cycle.
    logic clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        #0.31;
        forever begin
            clk = 1'b1;
            #(CLK_PERIOD / 2.0);
            clk = 1'b0;
            #(CLK_PERIOD / 2.0);
        end
    end

    initial begin
        #1.77;
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2.0);
        end
    end

    // DESIGN
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        rst;
    logic        hrst;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = TRANS_IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = SIZE_WORD;
    logic [31:0] hwdata = 32'd0;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic [1:0]  tbl_we;
    logic [5:0]  tbl_waddr;
    logic [63:0] tbl_wdata;
    logic        cfg_apply = 1'b0;
    logic        cfg_ready;
    logic [21:0] cfg_threshold;
    logic [3:0]  cfg_scale;
    logic        core_ready = 1'b0;
    logic        drop_valid = 1'b0;
    logic [7:0]  drop_count = 8'd0;
    logic        rb0_req;
    logic        rb1_req;
    logic [5:0]  rb_row;
    logic        rb0_done = 1'b0;
    logic        rb1_done = 1'b0;
    logic [63:0] rb0_data = 64'd0;
    logic [63:0] rb1_data = 64'd0;

    assign hready = hreadyout;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .rst       (rst)
    );

    reset_sync u_fabric_reset (
        .clk       (hclk),
        .rst_n     (hresetn),
        .test_mode (1'b0),
        .rst       (hrst)
    );

    // A third synchronizer, for its own latency and test bypass
    logic probe_rst_n = 1'b0;
    logic probe_test_mode = 1'b0;
    logic probe_rst;

    reset_sync u_probe_reset (
        .clk       (clk),
        .rst_n     (probe_rst_n),
        .test_mode (probe_test_mode),
        .rst       (probe_rst)
    );

    ahb_regs u_dut (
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
        .test_en       (1'b0)
    );

    // CHECKING
    int errors = 0;
    int checks = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("FAIL %t: %s", $realtime, what);
        end
    endtask

    // RANDOM NUMBERS
    logic [31:0] random_state = 32'h1234_5678;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random32() % limit);
    endfunction

    // CORE ENVIRONMENT
    // cfg_apply every 25 cycles, ready one cycle after the configuration, and
    // one drop count per crossing while drops are enabled.
    int apply_phase = 0;
    bit drops_on = 1'b0;
    int forced_drops = -1;                // drop count of the next crossing, once

    always @(posedge clk) begin
        apply_phase <= (apply_phase == 24) ? 0 : apply_phase + 1;
        cfg_apply <= (apply_phase == 24);
        core_ready <= cfg_ready & ~rst;
        drop_valid <= 1'b0;
        if (drops_on && core_ready && !rst && apply_phase == 12) begin
            drop_valid <= 1'b1;
            drop_count <= (random32() % 3 == 0) ? 8'(random32()) : 8'd0;
        end else if (forced_drops >= 0 && core_ready && !rst && apply_phase == 12) begin
            drop_valid <= 1'b1;
            drop_count <= 8'(forced_drops);
            forced_drops = -1;
        end
    end

    // Reference counters of the core
    logic        exp_overflow = 1'b0;
    logic [7:0]  exp_drops_last = 8'd0;
    logic [31:0] exp_drops_total = 32'd0;
    logic [31:0] exp_overflow_count = 32'd0;
    logic [31:0] exp_crossings = 32'd0;

    always @(posedge clk) begin
        if (rst) begin
            exp_overflow <= 1'b0;
            exp_drops_last <= 8'd0;
            exp_drops_total <= 32'd0;
            exp_overflow_count <= 32'd0;
            exp_crossings <= 32'd0;
        end else if (drop_valid) begin
            exp_overflow <= exp_overflow | (drop_count != 8'd0);
            exp_drops_last <= drop_count;
            exp_drops_total <= exp_drops_total + 32'(drop_count);
            exp_overflow_count <= exp_overflow_count + 32'(drop_count != 8'd0);
            exp_crossings <= exp_crossings + 32'd1;
        end
    end

    // TABLES
    // Written at the hclk edge like the two-clock SRAM, read back by a model of
    // the split units that reads the row in the first cycle of the request and
    // answers a set number of cycles later.
    logic [63:0] table_mem [2][64];
    logic [63:0] rb_row_data [2];
    int          rb_delay [2] = '{3, 3};
    bit          rb_blocked [2] = '{1'b0, 1'b0};
    int          rb_wait [2] = '{0, 0};
    bit          rb_answered [2] = '{1'b0, 1'b0};
    int          table_writes = 0;

    initial begin
        for (int link = 0; link < 2; link++) begin
            for (int row = 0; row < 64; row++) begin
                table_mem[link][row] = 64'd0;
            end
        end
    end

    always @(posedge hclk) begin
        for (int link = 0; link < 2; link++) begin
            if (tbl_we[link]) begin
                table_mem[link][tbl_waddr] <= tbl_wdata;
            end
        end
    end

    always @(posedge clk) begin
        logic request [2];
        request[0] = rb0_req;
        request[1] = rb1_req;
        rb0_done <= 1'b0;
        rb1_done <= 1'b0;
        for (int link = 0; link < 2; link++) begin
            if (rst || !request[link]) begin
                rb_wait[link] = 0;
                rb_answered[link] = 1'b0;
            end else if (!rb_answered[link] && !rb_blocked[link]) begin
                if (rb_wait[link] == 0) begin
                    rb_row_data[link] = table_mem[link][rb_row];
                end
                if (rb_wait[link] >= rb_delay[link]) begin
                    rb_answered[link] = 1'b1;
                    if (link == 0) begin
                        rb0_done <= 1'b1;
                        rb0_data <= rb_row_data[0];
                    end else begin
                        rb1_done <= 1'b1;
                        rb1_data <= rb_row_data[1];
                    end
                end else begin
                    rb_wait[link]++;
                end
            end
        end
    end

    // AHB MASTER
    typedef struct packed {
        logic        sel;
        logic [1:0]  trans;
        logic        write;
        logic [2:0]  size;
        logic [11:0] addr;
        logic [31:0] wdata;
    } xfer_t;

    typedef struct packed {
        xfer_t       xfer;
        logic        error;
        logic        aborted;
        logic [31:0] rdata;
        logic [15:0] waits;
    } result_t;

    xfer_t       xfer_queue [$];
    result_t     result_queue [$];
    bit          address_busy = 1'b0;
    xfer_t       address_xfer;
    bit          data_busy = 1'b0;
    xfer_t       data_xfer;
    int          data_waits = 0;
    bit          ready_seen;
    bit          resp_seen;
    logic [31:0] rdata_seen;

    function automatic xfer_t make_xfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                        input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ,
                                        input logic sel = 1'b1);
        xfer_t x;
        x.sel = sel;
        x.trans = trans;
        x.write = write;
        x.size = size;
        x.addr = addr;
        x.wdata = wdata;
        return x;
    endfunction

    // The master normally leaves reset with the port. master_early lets it leave
    // reset while the port is still low, as a master whose own synchronizer
    // resolved a cycle earlier would.
    bit master_early = 1'b0;
    logic [11:0] idle_addr = 12'h3F0;    // haddr between transfers

    // One bus cycle per hclk: outputs are sampled mid-cycle, inputs change just after the edge
    initial begin
        forever begin
            @(negedge hclk);
            ready_seen = hreadyout;
            resp_seen = hresp;
            rdata_seen = hrdata;
            @(posedge hclk);
            if (!hresetn && !master_early) begin
                if (data_busy) begin
                    result_queue.push_back('{data_xfer, 1'b0, 1'b1, 32'd0, 16'(data_waits)});
                end
                if (address_busy) begin
                    result_queue.push_back('{address_xfer, 1'b0, 1'b1, 32'd0, 16'd0});
                end
                data_busy = 1'b0;
                address_busy = 1'b0;
            end else if (ready_seen) begin
                if (data_busy) begin
                    result_queue.push_back('{data_xfer, resp_seen, 1'b0, rdata_seen, 16'(data_waits)});
                end
                data_busy = address_busy;
                data_xfer = address_xfer;
                data_waits = 0;
                address_busy = 1'b0;
                if (xfer_queue.size() > 0) begin
                    address_xfer = xfer_queue.pop_front();
                    address_busy = 1'b1;
                end
            end else begin
                data_waits++;
            end
            #0.2;
            if (address_busy) begin
                hsel = address_xfer.sel;
                htrans = address_xfer.trans;
                hwrite = address_xfer.write;
                hsize = address_xfer.size;
                haddr = address_xfer.addr;
            end else begin
                hsel = 1'b0;
                htrans = TRANS_IDLE;
                hwrite = 1'b0;
                haddr = idle_addr;
            end
            if (data_busy && data_xfer.write) begin
                hwdata = data_xfer.wdata;
            end else if (!data_busy) begin
                hwdata = random32();
            end
        end
    end

    task automatic issue(input xfer_t x);
        xfer_queue.push_back(x);
    endtask

    task automatic collect(output result_t r);
        while (result_queue.size() == 0) begin
            @(posedge hclk);
        end
        r = result_queue.pop_front();
    endtask

    task automatic transfer(input xfer_t x, output result_t r);
        issue(x);
        collect(r);
    endtask

    // MONITORS
    // ERROR is exactly two cycles, hreadyout is high during a fabric reset, and
    // table writes are single pulses of the expected rows.
    bit          prev_ready = 1'b1;
    bit          prev_resp = 1'b0;
    bit          prev_hrst = 1'b1;
    bit          prev_table_write = 1'b0;
    realtime     hresetn_fell = 0.0;
    realtime     last_request = -100.0;
    bit          fabric_reset_seen = 1'b0;
    bit          prev_hrst_seen = 1'b0;
    logic [71:0] expected_table_writes [$];

    always @(negedge hresetn) begin
        hresetn_fell = $realtime;
    end

    always @(negedge hclk) begin
        if (!hrst && !prev_hrst) begin
            if (prev_resp && !prev_ready) begin
                check(hresp && hreadyout, "second cycle of ERROR");
            end
            if (hresp && hreadyout) begin
                check(prev_resp && !prev_ready, "ERROR without its first cycle");
            end
        end
        // hreadyout is high from the fourth cycle of a fabric reset, and four cycles
        // after a transfer that a master presented during it
        if (hsel && htrans[1]) begin
            last_request = $realtime;
        end
        if (!hresetn && $realtime - hresetn_fell > 4 * HCLK_PERIOD && $realtime - last_request > 4 * HCLK_PERIOD) begin
            check(hreadyout == 1'b1, "hreadyout high during fabric reset");
        end
        if (!hresetn && $realtime - hresetn_fell > 3 * HCLK_PERIOD) begin
            check(hrdata === 32'd0, $sformatf("hrdata %h during fabric reset, haddr %h", hrdata, haddr));
        end
        // From a random start state the table may be written before the first reset arrives
        if (prev_hrst_seen) begin
            fabric_reset_seen = 1'b1;
        end
        prev_hrst_seen = hrst;
        if (tbl_we != 2'b00 && fabric_reset_seen) begin
            table_writes++;
            check(tbl_we != 2'b11, "one table written at a time");
            check(!prev_table_write, "table write enable is a single pulse");
            if (expected_table_writes.size() == 0) begin
                check(1'b0, $sformatf("unexpected table write link %0d row %0d", tbl_we[1], tbl_waddr));
            end else begin
                logic [71:0] expected;
                expected = expected_table_writes.pop_front();
                check({tbl_we[1], 1'b0, tbl_waddr, tbl_wdata} == expected,
                      $sformatf("table write link %0d row %0d data %h", tbl_we[1], tbl_waddr, tbl_wdata));
            end
        end
        prev_table_write = (tbl_we != 2'b00);
        prev_ready = hreadyout;
        prev_resp = hresp;
        prev_hrst = hrst;
    end

    // The configuration changes only at cfg_apply once the core is configured,
    // and only to a value that the fabric registers held.
    logic [25:0] known_configs [$];
    logic [25:0] prev_config;
    bit          prev_cfg_apply = 1'b0;
    bit          prev_cfg_ready = 1'b0;
    bit          prev_rst = 1'b1;
    bit          prev_rb_req = 1'b0;
    logic [5:0]  prev_rb_row;
    int          config_changes = 0;

    function automatic bit config_known(input logic [25:0] value);
        foreach (known_configs[i]) begin
            if (known_configs[i] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    always @(negedge clk) begin
        if (!rst && !prev_rst && cfg_ready && {cfg_threshold, cfg_scale} != prev_config) begin
            config_changes++;
            check(config_known({cfg_threshold, cfg_scale}), $sformatf("applied configuration %h was never written", {cfg_threshold, cfg_scale}));
            if (prev_cfg_ready) begin
                check(prev_cfg_apply, "configuration changed outside cfg_apply");
            end
        end
        check(!(rb0_req && rb1_req), "one readback request at a time");
        if (prev_rb_req && (rb0_req || rb1_req)) begin
            check(rb_row == prev_rb_row, "readback row held with the request");
        end
        prev_config = {cfg_threshold, cfg_scale};
        prev_cfg_apply = cfg_apply;
        prev_cfg_ready = cfg_ready;
        prev_rst = rst;
        prev_rb_req = rb0_req | rb1_req;
        prev_rb_row = rb_row;
    end

    // HANDSHAKE PHASES HIT BY RESETS
    // The phase {req, ack} of each crossing when a reset takes effect, per reset
    // domain. The reset sweeps must reach all four phases of each crossing.
    bit phase_hit [2][3][4];

    function automatic int handshake_phase(input logic request, input logic acknowledge);
        return int'({request, acknowledge});
    endfunction

    task automatic record_phases(input int domain);
        phase_hit[domain][0][handshake_phase(u_dut.cfg_req, u_dut.cfg_ack)] = 1'b1;
        phase_hit[domain][1][handshake_phase(u_dut.st_req, u_dut.st_ack)] = 1'b1;
        phase_hit[domain][2][handshake_phase(u_dut.rb_req, u_dut.rb_ack)] = 1'b1;
    endtask

    always @(posedge rst) begin
        record_phases(0);
    end

    always @(posedge hrst) begin
        record_phases(1);
    end

    task automatic check_phases();
        string names [3];
        names = '{"configuration", "status", "readback"};
        for (int domain = 0; domain < 2; domain++) begin
            for (int crossing = 0; crossing < 3; crossing++) begin
                for (int phase = 0; phase < 4; phase++) begin
                    check(phase_hit[domain][crossing][phase],
                          $sformatf("%s reset in %s phase req %0d ack %0d", domain == 0 ? "core" : "fabric", names[crossing], phase / 2, phase % 2));
                end
            end
        end
    endtask

    // REGISTER MODEL
    logic [21:0] exp_threshold = 22'd0;
    logic [3:0]  exp_scale = 4'd3;
    bit          exp_bus_error = 1'b0;
    bit          exp_readback_error = 1'b0;
    bit          stage_valid = 1'b0;
    bit          stage_link;
    logic [5:0]  stage_row;
    logic [31:0] stage_data;
    logic [63:0] exp_table [2][64];

    function automatic logic [11:0] table_address(input int link, input int row, input int high);
        return 12'h400 + 12'(link * 'h200) + 12'(row * 8) + 12'(high * 4);
    endfunction

    task automatic fabric_model_reset();
        exp_threshold = 22'd0;
        exp_scale = 4'd3;
        exp_bus_error = 1'b0;
        exp_readback_error = 1'b0;
        stage_valid = 1'b0;
        known_configs.push_back({22'd0, 4'd3});
    endtask

    // Model of one transfer that completed on the bus
    task automatic model_transfer(input xfer_t x, input result_t r, input string what);
        bit expect_error;
        bit is_table;
        int link;
        int row;
        expect_error = 1'b0;
        is_table = (x.addr[11:10] == 2'b01);
        link = int'(x.addr[9]);
        row = int'(x.addr[8:3]);
        check(!r.aborted, {what, ": not aborted"});
        if (!x.sel || !x.trans[1]) begin
            check(!r.error && r.waits == 0, $sformatf("%s: idle or busy gives a zero-wait OKAY (error %0d waits %0d)", what, r.error, r.waits));
            return;
        end
        if (x.size != SIZE_WORD || x.addr[1:0] != 2'b00) begin
            expect_error = 1'b1;
        end else if (!is_table && x.addr[11:5] != 0) begin
            expect_error = 1'b1;
        end else if (!is_table && x.write && (x.addr[4:2] == 0 || x.addr[4:2] >= 4)) begin
            expect_error = 1'b1;
        end else if (is_table && x.write && x.addr[2] && !(stage_valid && stage_link == x.addr[9] && stage_row == x.addr[8:3])) begin
            expect_error = 1'b1;
        end
        if (expect_error) begin
            check(r.error && r.waits == 1, $sformatf("%s: two-cycle ERROR (error %0d waits %0d)", what, r.error, r.waits));
            exp_bus_error = 1'b1;
            return;
        end
        if (is_table && !x.write) begin
            // Readback: the caller knows whether the core can serve it
            return;
        end
        check(!r.error && r.waits == 0, $sformatf("%s: zero-wait OKAY (error %0d waits %0d)", what, r.error, r.waits));
        if (x.write) begin
            if (is_table && !x.addr[2]) begin
                stage_valid = 1'b1;
                stage_link = x.addr[9];
                stage_row = x.addr[8:3];
                stage_data = x.wdata;
            end else if (is_table) begin
                exp_table[link][row] = {x.wdata, stage_data};
                stage_valid = 1'b0;
            end else begin
                case (x.addr[4:2])
                    3'd1: begin
                        exp_bus_error = exp_bus_error & ~x.wdata[8];
                        exp_readback_error = exp_readback_error & ~x.wdata[9];
                    end
                    3'd2: begin
                        exp_threshold = x.wdata[21:0];
                        known_configs.push_back({exp_threshold, exp_scale});
                    end
                    3'd3: begin
                        exp_scale = x.wdata[3:0];
                        known_configs.push_back({exp_threshold, exp_scale});
                    end
                    default: ;
                endcase
            end
        end else begin
            case (x.addr[4:2])
                3'd0: check(r.rdata == ID_VALUE, $sformatf("%s: ID %h", what, r.rdata));
                3'd1: check(r.rdata[31:5] == {22'd0, exp_readback_error, exp_bus_error, 3'd0},
                            $sformatf("%s: STATUS %h, sticky bits %b%b", what, r.rdata, exp_readback_error, exp_bus_error));
                3'd2: check(r.rdata == {10'd0, exp_threshold}, $sformatf("%s: THRESHOLD %h, expected %h", what, r.rdata, exp_threshold));
                3'd3: check(r.rdata == {28'd0, exp_scale}, $sformatf("%s: SCALE %h, expected %h", what, r.rdata, exp_scale));
                default: ;
            endcase
        end
    endtask

    // A table write that the monitor must see
    task automatic expect_table_write(input int link, input int row, input logic [63:0] data);
        expected_table_writes.push_back({1'(link), 1'b0, 6'(row), data});
    endtask

    task automatic run(input xfer_t x, input string what);
        result_t r;
        transfer(x, r);
        model_transfer(x, r, what);
    endtask

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input string what);
        run(make_xfer(1'b1, addr, data), what);
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
        result_t r;
        transfer(make_xfer(1'b0, addr, 32'd0), r);
        model_transfer(r.xfer, r, $sformatf("read %h", addr));
        data = r.rdata;
    endtask

    task automatic write_row(input int link, input int row, input logic [63:0] data);
        expect_table_write(link, row, data);
        write_reg(table_address(link, row, 0), data[31:0], "table low word");
        write_reg(table_address(link, row, 1), data[63:32], "table high word");
    endtask

    // A readback that must end with OKAY and the written word
    task automatic read_table_ok(input int link, input int row, input int high, input string what);
        result_t     r;
        logic [63:0] row_data;
        transfer(make_xfer(1'b0, table_address(link, row, high), 32'd0), r);
        row_data = exp_table[link][row];
        check(!r.aborted && !r.error && r.waits >= 1, $sformatf("%s: readback OKAY with wait states (error %0d waits %0d)", what, r.error, r.waits));
        check(r.rdata == (high != 0 ? row_data[63:32] : row_data[31:0]), $sformatf("%s: readback data %h of row %h", what, r.rdata, row_data));
    endtask

    task automatic expect_readback_error(input result_t r, input string what);
        check(!r.aborted && r.error, $sformatf("%s: readback ERROR (error %0d waits %0d)", what, r.error, r.waits));
        exp_bus_error = 1'b1;
        exp_readback_error = 1'b1;
    endtask

    task automatic clear_sticky();
        write_reg(A_STATUS, 32'h0000_0300, "clear sticky bits");
    endtask

    // RESETS
    task automatic core_reset(input int cycles);
        rst_n = 1'b0;
        #(cycles * CLK_PERIOD);
        rst_n = 1'b1;
    endtask

    task automatic fabric_reset(input int cycles);
        hresetn = 1'b0;
        #(cycles * HCLK_PERIOD);
        hresetn = 1'b1;
        fabric_model_reset();
    endtask

    task automatic wait_hclk(input int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // The core must hold the fabric's configuration within 40 hclk cycles and two crossings
    task automatic expect_core_config(input string what);
        int waited;
        waited = 0;
        while (({cfg_threshold, cfg_scale} != {exp_threshold, exp_scale} || !cfg_ready) && waited <= 40 * 4 + 50) begin
            @(posedge clk);
            waited++;
        end
        check(cfg_ready && {cfg_threshold, cfg_scale} == {exp_threshold, exp_scale},
              $sformatf("%s: core configuration %h, expected %h", what, {cfg_threshold, cfg_scale}, {exp_threshold, exp_scale}));
    endtask

    // STATUS with the core ready, configured and its snapshot settled
    function automatic logic [31:0] settled_status();
        return {22'd0, exp_readback_error, exp_bus_error, 3'd0, exp_drops_last != 8'd0, 3'b001, exp_overflow};
    endfunction

    // One crossing with this drop count, then time for the snapshot to settle
    task automatic crossing_drops(input int count);
        forced_drops = count;
        while (forced_drops >= 0) begin
            @(posedge clk);
        end
        wait_hclk(30);
    endtask

    // STATUS, counters and the sticky bits once every crossing has settled
    task automatic expect_settled_status(input string what);
        logic [31:0] value;
        bit          saved_drops;
        saved_drops = drops_on;
        drops_on = 1'b0;
        wait_hclk(60);
        read_reg(A_STATUS, value);
        check(value == settled_status(), $sformatf("%s: STATUS %h, expected %h", what, value, settled_status()));
        read_reg(A_DROPS_LAST, value);
        check(value == {24'd0, exp_drops_last}, $sformatf("%s: DROPS_LAST %h, expected %h", what, value, exp_drops_last));
        read_reg(A_DROPS_TOTAL, value);
        check(value == exp_drops_total, $sformatf("%s: DROPS_TOTAL %h, expected %h", what, value, exp_drops_total));
        read_reg(A_OVERFLOW_COUNT, value);
        check(value == exp_overflow_count, $sformatf("%s: OVERFLOW_COUNT %h, expected %h", what, value, exp_overflow_count));
        read_reg(A_CROSSINGS, value);
        check(value == exp_crossings, $sformatf("%s: CROSSINGS %h, expected %h", what, value, exp_crossings));
        drops_on = saved_drops;
    endtask

    // TESTS
    task automatic test_registers();
        logic [31:0] value;
        run(make_xfer(1'b0, A_ID, 0), "read ID");
        run(make_xfer(1'b0, A_STATUS, 0), "read STATUS");
        run(make_xfer(1'b0, A_THRESHOLD, 0), "read THRESHOLD after reset");
        run(make_xfer(1'b0, A_SCALE, 0), "read SCALE after reset");
        write_reg(A_THRESHOLD, 32'hFFFF_FFFF, "write THRESHOLD with every bit");
        run(make_xfer(1'b0, A_THRESHOLD, 0), "THRESHOLD keeps bits 21:0");
        write_reg(A_SCALE, 32'hFFFF_FFF5, "write SCALE with every bit");
        run(make_xfer(1'b0, A_SCALE, 0), "SCALE keeps bits 3:0");
        expect_core_config("all-ones configuration");
        write_reg(A_THRESHOLD, 32'd1234, "write THRESHOLD");
        write_reg(A_SCALE, 32'd2, "write SCALE");
        expect_core_config("second configuration");
        read_reg(A_STATUS, value);
        check(value[2] == 1'b0, "cfg_pending low once the copy is acknowledged");
        drops_on = 1'b1;
        wait_clk(300);
        expect_settled_status("after register writes");
    endtask

    task automatic test_errors();
        logic [31:0] unused_value;
        int          writes_before;
        writes_before = table_writes;
        for (int size = 0; size < 8; size++) begin
            if (size != int'(SIZE_WORD)) begin
                run(make_xfer(1'b0, A_THRESHOLD, 0, 3'(size)), $sformatf("read with hsize %0d", size));
                run(make_xfer(1'b1, A_THRESHOLD, 32'h77, 3'(size)), $sformatf("write with hsize %0d", size));
                run(make_xfer(1'b1, table_address(0, 1, 0), 32'h77, 3'(size)), $sformatf("table write with hsize %0d", size));
                run(make_xfer(1'b0, table_address(0, 1, 0), 32'h77, 3'(size)), $sformatf("table read with hsize %0d", size));
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            run(make_xfer(1'b0, A_ID + 12'(offset), 0), "unaligned read");
            run(make_xfer(1'b1, A_THRESHOLD + 12'(offset), 32'h55), "unaligned write");
            run(make_xfer(1'b0, table_address(1, 2, 1) + 12'(offset), 0), "unaligned table read");
            run(make_xfer(1'b1, table_address(1, 2, 0) + 12'(offset), 0), "unaligned table write");
        end
        for (int i = 0; i < 7; i++) begin
            logic [11:0] unmapped;
            case (i)
                0: unmapped = 12'h020;
                1: unmapped = 12'h024;
                2: unmapped = 12'h100;
                3: unmapped = 12'h3FC;
                4: unmapped = 12'h800;
                5: unmapped = 12'hA04;
                default: unmapped = 12'hFFC;
            endcase
            run(make_xfer(1'b0, unmapped, 0), $sformatf("read of unmapped %h", unmapped));
            run(make_xfer(1'b1, unmapped, 32'h1), $sformatf("write of unmapped %h", unmapped));
        end
        run(make_xfer(1'b1, A_ID, 32'h0), "write of ID");
        run(make_xfer(1'b1, A_DROPS_LAST, 32'h0), "write of DROPS_LAST");
        run(make_xfer(1'b1, A_DROPS_TOTAL, 32'h0), "write of DROPS_TOTAL");
        run(make_xfer(1'b1, A_OVERFLOW_COUNT, 32'h0), "write of OVERFLOW_COUNT");
        run(make_xfer(1'b1, A_CROSSINGS, 32'h0), "write of CROSSINGS");
        run(make_xfer(1'b0, A_ID, 0), "ID unchanged");
        run(make_xfer(1'b0, A_THRESHOLD, 0), "THRESHOLD unchanged by errors");
        run(make_xfer(1'b0, A_SCALE, 0), "SCALE unchanged by errors");
        run(make_xfer(1'b0, A_STATUS, 0), "bus_error set");
        read_reg(A_STATUS, unused_value);
        check(table_writes == writes_before, "no table write from an ERROR");
        expect_settled_status("after errors");
    endtask

    task automatic test_sticky_bits();
        result_t r;
        run(make_xfer(1'b0, 12'h020, 0), "error to set bus_error");
        write_reg(A_STATUS, 32'hFFFF_FCFF, "STATUS write of zeros in the W1C bits");
        run(make_xfer(1'b0, A_STATUS, 0), "bus_error kept");
        write_reg(A_STATUS, 32'h0000_0100, "W1C bus_error");
        run(make_xfer(1'b0, A_STATUS, 0), "bus_error cleared");
        rb_blocked[0] = 1'b1;
        transfer(make_xfer(1'b0, table_address(0, 3, 0), 0), r);
        expect_readback_error(r, "readback to set readback_error");
        rb_blocked[0] = 1'b0;
        run(make_xfer(1'b0, A_STATUS, 0), "both sticky bits set");
        write_reg(A_STATUS, 32'h0000_0200, "W1C readback_error alone");
        run(make_xfer(1'b0, A_STATUS, 0), "readback_error cleared, bus_error kept");
        write_reg(A_STATUS, 32'h0000_0100, "W1C bus_error alone");
        run(make_xfer(1'b0, A_STATUS, 0), "both sticky bits clear");
    endtask

    task automatic test_idle_busy();
        logic [21:0] previous;
        previous = exp_threshold;
        run(make_xfer(1'b1, A_THRESHOLD, 32'h3333, SIZE_WORD, TRANS_IDLE), "IDLE write");
        run(make_xfer(1'b1, A_THRESHOLD, 32'h4444, SIZE_WORD, TRANS_BUSY), "BUSY write");
        run(make_xfer(1'b1, 12'h020, 32'h4444, SIZE_WORD, TRANS_IDLE), "IDLE to an unmapped address");
        run(make_xfer(1'b1, A_THRESHOLD, 32'h5555, SIZE_WORD, TRANS_NONSEQ, 1'b0), "write with hsel low");
        run(make_xfer(1'b0, A_THRESHOLD, 0), "THRESHOLD unchanged by IDLE, BUSY and hsel low");
        check(exp_threshold == previous, "model unchanged");
        run(make_xfer(1'b1, A_THRESHOLD, 32'h0ABC, SIZE_WORD, TRANS_SEQ), "SEQ write");
        run(make_xfer(1'b0, A_THRESHOLD, 0, SIZE_WORD, TRANS_SEQ), "SEQ read");
    endtask

    task automatic test_tables();
        logic [63:0] row_data;
        int          writes_before;
        result_t     r;
        // A low word alone changes nothing in the table
        writes_before = table_writes;
        write_reg(table_address(0, 5, 0), 32'h1111_0005, "low word row 5");
        wait_hclk(4);
        check(table_writes == writes_before, "low word does not write the table");
        // A high word of another row or link is refused, and the stage is kept
        run(make_xfer(1'b1, table_address(0, 6, 1), 32'h2222_0006), "high word of another row");
        run(make_xfer(1'b1, table_address(1, 5, 1), 32'h2222_1005), "high word of the other link");
        check(table_writes == writes_before, "refused high word writes nothing");
        expect_table_write(0, 5, {32'h3333_0005, 32'h1111_0005});
        write_reg(table_address(0, 5, 1), 32'h3333_0005, "high word after refused ones");
        // A second high word finds the stage empty
        run(make_xfer(1'b1, table_address(0, 5, 1), 32'h4444_0005), "high word with the stage emptied");
        // A new low word replaces the staged one
        write_reg(table_address(1, 7, 0), 32'h5555_1007, "low word row 7");
        write_reg(table_address(1, 8, 0), 32'h6666_1008, "low word row 8 replaces it");
        run(make_xfer(1'b1, table_address(1, 7, 1), 32'h7777_1007), "high word of the replaced row");
        expect_table_write(1, 8, {32'h8888_1008, 32'h6666_1008});
        write_reg(table_address(1, 8, 1), 32'h8888_1008, "high word of the staged row");
        // Every row of both tables
        for (int link = 0; link < 2; link++) begin
            for (int row = 0; row < 64; row++) begin
                row_data = {random32(), random32()};
                write_row(link, row, row_data);
            end
        end
        wait_hclk(4);
        check(expected_table_writes.size() == 0, "every expected table write seen");
        for (int link = 0; link < 2; link++) begin
            for (int row = 0; row < 64; row++) begin
                check(table_mem[link][row] == exp_table[link][row], $sformatf("table %0d row %0d content", link, row));
            end
        end
        // Readback of both words with several answer delays
        for (int delay = 0; delay < 24; delay += 3) begin
            rb_delay[0] = delay;
            rb_delay[1] = delay;
            read_table_ok(0, random_below(64), 0, $sformatf("readback link 0 delay %0d", delay));
            read_table_ok(1, random_below(64), 1, $sformatf("readback link 1 delay %0d", delay));
        end
        rb_delay[0] = 3;
        rb_delay[1] = 3;
        // A readback right after the high word sees the new row
        row_data = {random32(), random32()};
        expect_table_write(1, 9, row_data);
        issue(make_xfer(1'b1, table_address(1, 9, 0), row_data[31:0]));
        issue(make_xfer(1'b1, table_address(1, 9, 1), row_data[63:32]));
        issue(make_xfer(1'b0, table_address(1, 9, 1), 0));
        for (int i = 0; i < 3; i++) begin
            collect(r);
            model_transfer(r.xfer, r, "write then readback");
        end
        check(!r.error && r.rdata == row_data[63:32], $sformatf("readback right after the write: %h", r.rdata));
    endtask

    task automatic test_back_to_back();
        result_t     r;
        xfer_t       run_xfers [$];
        logic [63:0] row_data;
        int          row;
        // Random runs of zero-wait transfers with no idle cycle between them
        for (int run_index = 0; run_index < 40; run_index++) begin
            int length;
            length = 2 + random_below(6);
            run_xfers.delete();
            for (int i = 0; i < length; i++) begin
                case (random_below(9))
                    0: run_xfers.push_back(make_xfer(1'b1, A_THRESHOLD, random32()));
                    1: run_xfers.push_back(make_xfer(1'b0, A_THRESHOLD, 0));
                    2: run_xfers.push_back(make_xfer(1'b1, A_SCALE, random32()));
                    3: run_xfers.push_back(make_xfer(1'b0, A_SCALE, 0));
                    4: run_xfers.push_back(make_xfer(1'b1, A_STATUS, random32() & 32'h300));
                    5: run_xfers.push_back(make_xfer(1'b0, A_STATUS, 0));
                    6: run_xfers.push_back(make_xfer(1'b0, 12'h040, 0));
                    7: run_xfers.push_back(make_xfer(1'b0, A_ID, 0));
                    default: run_xfers.push_back(make_xfer(1'b1, A_ID, 0));
                endcase
            end
            foreach (run_xfers[i]) begin
                issue(run_xfers[i]);
            end
            foreach (run_xfers[i]) begin
                collect(r);
                model_transfer(r.xfer, r, $sformatf("back-to-back run %0d item %0d", run_index, i));
            end
        end
        // Low word, high word and readback of both words, back to back
        row = 33;
        row_data = {random32(), random32()};
        expect_table_write(0, row, row_data);
        issue(make_xfer(1'b1, table_address(0, row, 0), row_data[31:0]));
        issue(make_xfer(1'b1, table_address(0, row, 1), row_data[63:32]));
        issue(make_xfer(1'b0, table_address(0, row, 0), 0));
        issue(make_xfer(1'b0, table_address(0, row, 1), 0));
        issue(make_xfer(1'b0, A_THRESHOLD, 0));
        for (int i = 0; i < 5; i++) begin
            collect(r);
            model_transfer(r.xfer, r, "table back to back");
            if (i == 2) begin
                check(!r.error && r.rdata == row_data[31:0], "back-to-back readback low word");
            end
            if (i == 3) begin
                check(!r.error && r.rdata == row_data[63:32], "back-to-back readback high word");
            end
        end
        expect_core_config("after back-to-back writes");
        // Three writes while a copy is in flight
        issue(make_xfer(1'b1, A_THRESHOLD, 32'h1_0001));
        issue(make_xfer(1'b1, A_THRESHOLD, 32'h1_0002));
        issue(make_xfer(1'b1, A_THRESHOLD, 32'h1_0003));
        for (int i = 0; i < 3; i++) begin
            collect(r);
            model_transfer(r.xfer, r, "configuration writes in flight");
        end
        expect_core_config("last of three configuration writes");
        clear_sticky();
    endtask

    task automatic test_timeout();
        result_t r;
        for (int link = 0; link < 2; link++) begin
            rb_blocked[link] = 1'b1;
            transfer(make_xfer(1'b0, table_address(link, 12, link), 0), r);
            expect_readback_error(r, $sformatf("readback timeout link %0d", link));
            // 25 core cycles plus the crossings in both directions
            check(r.waits >= 8 && r.waits <= 14, $sformatf("timeout after %0d wait states", r.waits));
            $display("readback timeout on link %0d after %0d wait states", link, r.waits);
            rb_blocked[link] = 1'b0;
            read_table_ok(link, 12, link, "readback after a timeout");
        end
        // The longest delay still served, and one that is not
        rb_delay[0] = 23;
        read_table_ok(0, 20, 0, "readback served late");
        rb_delay[0] = 26;
        transfer(make_xfer(1'b0, table_address(0, 21, 0), 0), r);
        expect_readback_error(r, "readback served too late");
        rb_delay[0] = 3;
        read_table_ok(0, 21, 0, "readback after a late answer");
        run(make_xfer(1'b0, A_STATUS, 0), "sticky bits after timeouts");
        clear_sticky();
    endtask

    // Releases hresetn. With first_edge set, the master leaves reset one edge
    // before the port, so its address phase is on the bus at the first hclk edge
    // after hresetn rises, while the internal reset is still on.
    task automatic release_fabric_reset(input bit first_edge, input int phase);
        if (first_edge) begin
            master_early = 1'b1;
            @(posedge hclk);
            #(0.3 + 0.15 * phase);
            master_early = 1'b0;
            check(hsel && htrans[1] && hreadyout, "address phase on the bus before the first edge after hresetn rises");
        end
        hresetn = 1'b1;
    endtask

    // Transfers in the first cycles after a fabric reset are held and then
    // carried out, taken at the second hclk edge after hresetn rises, then at
    // the first
    task automatic test_first_cycle_after_fabric_reset();
        result_t     r;
        logic [63:0] row_data;
        for (int trial = 0; trial < 48; trial++) begin
            bit first_edge;
            first_edge = (trial >= 24);
            @(posedge hclk);
            #(0.1 + 0.16 * (trial % 24));
            hresetn = 1'b0;
            #(4 * HCLK_PERIOD);
            fabric_model_reset();
            case (trial % 6)
                0: begin
                    issue(make_xfer(1'b1, A_THRESHOLD, 32'(trial + 100)));
                    release_fabric_reset(first_edge, trial % 24);
                    collect(r);
                    check(!r.aborted && !r.error && r.waits >= 1, $sformatf("held write after reset (waits %0d)", r.waits));
                    r.waits = 0;
                    model_transfer(r.xfer, r, "held write after reset");
                    run(make_xfer(1'b0, A_THRESHOLD, 0), "THRESHOLD written in the first cycle");
                end
                1: begin
                    issue(make_xfer(1'b0, A_SCALE, 0));
                    release_fabric_reset(first_edge, trial % 24);
                    collect(r);
                    check(!r.aborted && !r.error && r.waits >= 1 && r.rdata == 32'd3, $sformatf("held read after reset (waits %0d data %h)", r.waits, r.rdata));
                end
                2: begin
                    issue(make_xfer(1'b0, 12'h024, 0));
                    release_fabric_reset(first_edge, trial % 24);
                    collect(r);
                    check(!r.aborted && r.error && r.waits >= 2, $sformatf("held ERROR after reset (waits %0d)", r.waits));
                    exp_bus_error = 1'b1;
                end
                3: begin
                    row_data = {random32(), random32()};
                    expect_table_write(1, 40 + trial % 24, row_data);
                    issue(make_xfer(1'b1, table_address(1, 40 + trial % 24, 0), row_data[31:0]));
                    issue(make_xfer(1'b1, table_address(1, 40 + trial % 24, 1), row_data[63:32]));
                    release_fabric_reset(first_edge, trial % 24);
                    collect(r);
                    check(!r.aborted && !r.error && r.waits >= 1, "held low word after reset");
                    r.waits = 0;
                    model_transfer(r.xfer, r, "held low word");
                    collect(r);
                    model_transfer(r.xfer, r, "high word after a held low word");
                end
                4: begin
                    issue(make_xfer(1'b0, table_address(0, 5, 1), 0));
                    release_fabric_reset(first_edge, trial % 24);
                    collect(r);
                    check(!r.aborted && !r.error && r.rdata == exp_table[0][5][63:32], $sformatf("held readback after reset (error %0d data %h)", r.error, r.rdata));
                end
                default: begin
                    issue(make_xfer(1'b0, A_ID, 0));
                    issue(make_xfer(1'b1, A_SCALE, 32'd7));
                    issue(make_xfer(1'b0, A_SCALE, 0));
                    release_fabric_reset(first_edge, trial % 24);
                    collect(r);
                    check(!r.aborted && !r.error && r.waits >= 1 && r.rdata == ID_VALUE, "held ID read after reset");
                    collect(r);
                    model_transfer(r.xfer, r, "write after a held read");
                    collect(r);
                    model_transfer(r.xfer, r, "read back to back after a held read");
                end
            endcase
            expect_core_config("configuration after a fabric reset");
        end
        // The reset comes back while a transfer is held, or a master presents one
        // during the reset: the hold is dropped after two cycles of internal
        // reset, so hreadyout is high for the rest of the reset, and the bus works
        // afterwards
        for (int trial = 0; trial < 16; trial++) begin
            hresetn = 1'b0;
            #(4 * HCLK_PERIOD);
            fabric_model_reset();
            issue(make_xfer(1'b1, A_THRESHOLD, 32'h3_0000 + 32'(trial)));
            @(posedge hclk);
            #(0.25 * (trial % 8));
            if (trial < 8) begin
                hresetn = 1'b1;
                wait_hclk(1);
                #(0.2);
                hresetn = 1'b0;
            end else begin
                master_early = 1'b1;
                wait_hclk(1);
                #(0.2);
                master_early = 1'b0;
            end
            #(10 * HCLK_PERIOD);
            hresetn = 1'b1;
            collect(r);
            if (!r.aborted) begin
                r.waits = 0;
                model_transfer(r.xfer, r, "transfer completed before the reset came back");
            end
            fabric_model_reset();
            wait_hclk(3);
            run(make_xfer(1'b0, A_THRESHOLD, 0), "THRESHOLD after a reset during a hold");
            expect_core_config("configuration after a reset during a hold");
        end
        expect_settled_status("after first-cycle transfers");
        clear_sticky();
    endtask

    // An address phase taken at the first or the second hclk edge after hresetn
    // falls, before the internal reset is on. hreadyout must be high from the
    // third edge to the end of the reset, also in the wait states of a readback.
    task automatic test_transfer_at_reset_entry();
        result_t r;
        xfer_t   x;
        int      taken_edge;
        for (int trial = 0; trial < 20; trial++) begin
            taken_edge = (trial < 10) ? 1 : 2;
            case (trial % 5)
                0: x = make_xfer(1'b0, A_SCALE, 0);
                1: x = make_xfer(1'b0, 12'h024, 0);
                2: x = make_xfer(1'b0, table_address(trial % 2, trial, 1), 0);
                3: x = make_xfer(1'b1, table_address(0, trial, 0), random32());
                default: x = make_xfer(1'b0, A_ID, 0);
            endcase

            // Edge 1 takes a phase presented before the fall. For edge 2 the
            // master enters reset one edge after the port.
            if (taken_edge == 1) begin
                #(0.1);
                issue(x);
                @(posedge hclk);
                #(0.3 + 0.17 * trial);
                hresetn = 1'b0;
                check(hsel && htrans[1] && hreadyout, $sformatf("address phase %h on the bus before edge 1", x.addr));
                repeat (2) @(posedge hclk);
            end else begin
                @(posedge hclk);
                #(0.3 + 0.17 * (trial - 10));
                hresetn = 1'b0;
                master_early = 1'b1;
                issue(x);
                @(posedge hclk);
                #(0.5);
                master_early = 1'b0;
                check(hsel && htrans[1] && hreadyout, $sformatf("address phase %h on the bus before edge 2", x.addr));
                @(posedge hclk);
            end

            // Edges 3 to 8
            @(posedge hclk);
            for (int edge_count = 3; edge_count <= 8; edge_count++) begin
                #(0.5);
                check(hreadyout === 1'b1, $sformatf("hreadyout %b at edge %0d after hresetn falls, address phase %h taken at edge %0d",
                                                    hreadyout, edge_count, x.addr, taken_edge));
                @(posedge hclk);
            end
            #(0.5);
            hresetn = 1'b1;
            fabric_model_reset();
            collect(r);

            // The bus works after the reset
            wait_hclk(3);
            run(make_xfer(1'b0, A_SCALE, 0), "SCALE after a transfer at reset entry");
            if (trial % 5 == 2) begin
                read_table_ok(trial % 2, trial, 1, "readback after one at reset entry");
            end
            expect_core_config("configuration after a transfer at reset entry");
            wait_hclk(8);
        end
        expect_settled_status("after transfers at reset entry");
    endtask

    // A core reset in every cycle of a configuration copy
    task automatic test_core_reset_config();
        logic [31:0] value;
        result_t     r;
        for (int offset = 0; offset < 48; offset++) begin
            transfer(make_xfer(1'b1, A_THRESHOLD, 32'(offset * 977 + 5)), r);
            model_transfer(r.xfer, r, "write before a core reset");
            wait_clk(offset);
            #(0.05 * (offset % 10));
            core_reset(16);
            expect_core_config($sformatf("core reset %0d cycles after a write", offset));
        end
        // Written during a long core reset, applied when it ends. The counters
        // are running before it, and read zero during it.
        drops_on = 1'b1;
        wait_clk(200);
        drops_on = 1'b0;
        rst_n = 1'b0;
        wait_hclk(10);
        read_reg(A_STATUS, value);
        check(value == {22'd0, exp_readback_error, exp_bus_error, 8'h0C}, $sformatf("STATUS during a core reset: %h", value));
        read_reg(A_CROSSINGS, value);
        check(value == 32'd0, $sformatf("CROSSINGS during a core reset: %h", value));
        write_reg(A_THRESHOLD, 32'h2_2222, "write during a core reset");
        wait_hclk(5);
        rst_n = 1'b1;
        expect_core_config("written during a core reset");
        expect_settled_status("after core resets");
    endtask

    // A fabric reset in every cycle of a configuration copy: the core ends with the reset values
    task automatic test_fabric_reset_config();
        result_t r;
        for (int offset = 0; offset < 40; offset++) begin
            transfer(make_xfer(1'b1, A_THRESHOLD, 32'(offset * 311 + 9)), r);
            model_transfer(r.xfer, r, "write before a fabric reset");
            #(0.3 + 0.7 * offset);
            fabric_reset(4);
            check(cfg_ready == 1'b1, "core stays configured through a fabric reset");
            wait_hclk(3);
            expect_core_config($sformatf("fabric reset %0.1f ns after a write", 0.3 + 0.7 * offset));
        end
        expect_settled_status("after fabric resets");
    endtask

    // Status snapshot with a core reset or a fabric reset at every phase
    task automatic test_status_resets();
        logic [31:0] value;
        logic [31:0] previous;
        int          polls;
        result_t     r;
        drops_on = 1'b1;
        for (int offset = 0; offset < 30; offset++) begin
            wait_clk(20 + offset);
            #(0.03 * offset);
            if (offset % 2 == 0) begin
                core_reset(16);
            end else begin
                fabric_reset(4);
                // Held until the internal reset ends, then zero until the first snapshot
                transfer(make_xfer(1'b0, A_CROSSINGS, 0), r);
                check(!r.aborted && !r.error && r.waits >= 1, $sformatf("read held after a fabric reset (waits %0d)", r.waits));
                check(r.rdata == 32'd0, $sformatf("CROSSINGS right after a fabric reset: %h", r.rdata));
            end
            wait_clk(30);
        end
        expect_settled_status("status after resets");
        // Refresh within 20 hclk cycles of a change
        drops_on = 1'b0;
        wait_hclk(40);
        read_reg(A_CROSSINGS, previous);
        while (apply_phase != 11) begin
            @(posedge clk);
        end
        drops_on = 1'b1;
        @(posedge drop_valid);
        drops_on = 1'b0;
        polls = 0;
        do begin
            read_reg(A_CROSSINGS, value);
            polls++;
        end while (value == previous && polls < 40);
        check(value == previous + 1 && polls <= 20, $sformatf("status refreshed after %0d reads", polls));
        expect_settled_status("status after refresh check");
    endtask

    // Readback with a reset of either domain in every cycle of the handshake
    int readback_outcomes [3][3];

    task automatic count_outcome(input int domain, input result_t r);
        readback_outcomes[domain][r.aborted ? 2 : (r.error ? 1 : 0)]++;
    endtask

    task automatic test_readback_resets();
        result_t r;
        int      row;
        rb_delay[0] = 6;
        rb_delay[1] = 6;
        for (int offset = 0; offset < 100; offset++) begin
            row = random_below(64);
            issue(make_xfer(1'b0, table_address(offset % 2, row, 1), 0));
            wait_hclk(1);
            #(CLK_PERIOD * offset / 2.0);
            core_reset(16);
            collect(r);
            count_outcome(0, r);
            check(!r.aborted, "readback not aborted by a core reset");
            if (r.error) begin
                exp_bus_error = 1'b1;
                exp_readback_error = 1'b1;
            end else begin
                check(r.rdata == exp_table[offset % 2][row][63:32], $sformatf("readback with a core reset at %0d: data %h", offset, r.rdata));
            end
            // The fabric sees the end of the core reset two or three hclk cycles late
            wait_hclk(4);
            read_table_ok(offset % 2, random_below(64), 0, "readback after a core reset");
        end
        for (int offset = 0; offset < 100; offset++) begin
            row = random_below(64);
            issue(make_xfer(1'b0, table_address(offset % 2, row, 0), 0));
            wait_hclk(1);
            #(CLK_PERIOD * offset / 2.0);
            fabric_reset(4);
            collect(r);
            count_outcome(1, r);
            if (!r.aborted) begin
                check(!r.error && r.rdata == exp_table[offset % 2][row][31:0], $sformatf("readback before a fabric reset at %0d: data %h", offset, r.rdata));
            end
            wait_hclk(offset % 3);
            read_table_ok(1 - offset % 2, random_below(64), 1, "readback after a fabric reset");
            read_table_ok(offset % 2, random_below(64), 0, "second readback after a fabric reset");
        end
        // A readback waiting when the core enters reset ends with ERROR, even if
        // the link is free again after the reset
        for (int trial = 0; trial < 8; trial++) begin
            rb_blocked[trial % 2] = 1'b1;
            issue(make_xfer(1'b0, table_address(trial % 2, trial, 0), 0));
            wait_hclk(3);
            #(0.4 * trial);
            rb_blocked[trial % 2] = 1'b0;
            core_reset(16);
            collect(r);
            expect_readback_error(r, "readback waiting when the core enters reset");
            wait_hclk(4);
        end
        // A readback started while the core is in reset
        rst_n = 1'b0;
        wait_hclk(4);
        transfer(make_xfer(1'b0, table_address(1, 1, 0), 0), r);
        expect_readback_error(r, "readback during a core reset");
        wait_hclk(2);
        rst_n = 1'b1;
        // A readback in the first cycles after a core reset
        for (int offset = 0; offset < 12; offset++) begin
            rst_n = 1'b0;
            #(16 * CLK_PERIOD);
            @(posedge hclk);
            #(0.33 * offset);
            rst_n = 1'b1;
            row = random_below(64);
            transfer(make_xfer(1'b0, table_address(0, row, 0), 0), r);
            if (r.error) begin
                exp_bus_error = 1'b1;
                exp_readback_error = 1'b1;
            end else begin
                check(r.rdata == exp_table[0][row][31:0], "readback right after a core reset");
            end
            read_table_ok(1, row, 1, "readback after the core reset settled");
        end
        rb_delay[0] = 3;
        rb_delay[1] = 3;
        expect_core_config("after readback resets");
        expect_settled_status("after readback resets");
        clear_sticky();
    endtask

    // STATUS bit 4 from each bit of the drop count, held read data next to
    // the ID and STATUS addresses, and bit 4 around both resets
    task automatic test_drops_last();
        logic [31:0] value;
        logic [31:0] held;
        logic [63:0] row_data;
        result_t     r;
        drops_on = 1'b0;
        wait_hclk(40);
        expect_core_config("before the drop counts");
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            crossing_drops(1 << bit_index);
            read_reg(A_STATUS, value);
            check(value == settled_status() && value[4], $sformatf("STATUS %h after %0d drops", value, 1 << bit_index));
            read_reg(A_DROPS_LAST, value);
            check(value == 32'(1 << bit_index), $sformatf("DROPS_LAST %h", value));
            crossing_drops(0);
            read_reg(A_STATUS, value);
            check(value == settled_status() && !value[4], $sformatf("STATUS %h after a crossing without drops", value));
        end

        // Back to back, and hrdata held through IDLE, BUSY and ERROR transfers
        write_reg(A_THRESHOLD, 32'h2AA, "threshold with bits 0 and 4 clear");
        expect_core_config("threshold with bits 0 and 4 clear");
        crossing_drops(8'h41);
        issue(make_xfer(1'b0, A_STATUS, 0));
        issue(make_xfer(1'b0, A_ID, 0));
        issue(make_xfer(1'b0, A_THRESHOLD, 0));
        issue(make_xfer(1'b0, A_STATUS, 0));
        issue(make_xfer(1'b0, A_DROPS_LAST, 0));
        issue(make_xfer(1'b0, A_ID, 0));
        issue(make_xfer(1'b0, A_SCALE, 0));
        for (int i = 0; i < 7; i++) begin
            collect(r);
            model_transfer(r.xfer, r, "back to back around STATUS and ID");
            case (r.xfer.addr)
                A_STATUS: check(r.rdata == settled_status(), $sformatf("back-to-back STATUS %h", r.rdata));
                A_THRESHOLD: check(r.rdata == 32'h2AA, $sformatf("back-to-back THRESHOLD %h", r.rdata));
                A_DROPS_LAST: check(r.rdata == 32'h41, $sformatf("back-to-back DROPS_LAST %h", r.rdata));
                default: ;
            endcase
        end
        for (int i = 0; i < 6; i++) begin
            read_reg(A_THRESHOLD, held);
            case (i)
                0: transfer(make_xfer(1'b0, A_ID, 0, SIZE_WORD, TRANS_IDLE), r);
                1: transfer(make_xfer(1'b0, A_STATUS, 0, SIZE_WORD, TRANS_IDLE), r);
                2: transfer(make_xfer(1'b0, A_ID, 0, SIZE_WORD, TRANS_BUSY), r);
                3: transfer(make_xfer(1'b0, A_ID, 0, 3'b000), r);
                4: transfer(make_xfer(1'b0, A_STATUS, 0, 3'b001), r);
                default: transfer(make_xfer(1'b0, A_STATUS + 12'd2, 0), r);
            endcase
            model_transfer(r.xfer, r, "transfer that loads no read data");
            check(r.rdata == held, $sformatf("hrdata %h after a transfer that loads nothing, held %h (case %0d)", r.rdata, held, i));
        end
        clear_sticky();

        // A readback that ends while a read of ID or STATUS waits
        row_data = 64'h5A5A_A5A0_3C3C_C3C2 & ~64'h0000_0011_0000_0011;
        write_row(0, 50, row_data);
        for (int high = 0; high < 2; high++) begin
            issue(make_xfer(1'b0, table_address(0, 50, high), 0));
            issue(make_xfer(1'b0, high != 0 ? A_STATUS : A_ID, 0));
            collect(r);
            check(!r.error && r.rdata == (high != 0 ? row_data[63:32] : row_data[31:0]),
                  $sformatf("readback %h before a waiting read of %h", r.rdata, r.xfer.addr));
            collect(r);
            model_transfer(r.xfer, r, "read that waited for a readback");
            if (high != 0) begin
                check(r.rdata == settled_status(), $sformatf("STATUS %h after a readback", r.rdata));
            end
        end

        // Zero from a fabric reset to the next snapshot: the first read is held through the reset
        fabric_reset(4);
        transfer(make_xfer(1'b0, A_STATUS, 0), r);
        check(!r.aborted && !r.error && r.waits >= 1 && r.rdata == 32'h0000_0004,
              $sformatf("STATUS held through a fabric reset: %h (waits %0d)", r.rdata, r.waits));
        expect_core_config("after a fabric reset with drops");
        wait_hclk(30);
        read_reg(A_STATUS, value);
        check(value == settled_status() && value[4], $sformatf("STATUS %h once the snapshot is back", value));

        // hrdata stays zero through a fabric reset with haddr parked at ID
        idle_addr = A_ID;
        wait_hclk(2);
        fabric_reset(4);
        wait_hclk(4);
        transfer(make_xfer(1'b0, A_CROSSINGS, 0, SIZE_WORD, TRANS_IDLE), r);
        check(r.rdata == 32'd0, $sformatf("hrdata %h after a fabric reset with haddr at ID", r.rdata));
        idle_addr = 12'h3F0;
        expect_core_config("after a fabric reset with haddr at ID");

        // Zero while the core is in reset, and after it until a crossing drops
        wait_hclk(30);
        rst_n = 1'b0;
        wait_hclk(10);
        read_reg(A_STATUS, value);
        check(value == {22'd0, exp_readback_error, exp_bus_error, 8'h0C}, $sformatf("STATUS %h during a core reset after drops", value));
        read_reg(A_DROPS_LAST, value);
        check(value == 32'd0, $sformatf("DROPS_LAST %h during a core reset", value));
        rst_n = 1'b1;
        expect_core_config("after a core reset with drops");
        wait_hclk(30);
        read_reg(A_STATUS, value);
        check(value == settled_status() && !value[4], $sformatf("STATUS %h after a core reset", value));
    endtask

    // Assertion and release each take two clocks, and test mode passes the port through
    task automatic test_reset_sync();
        int edges;
        for (int trial = 0; trial < 20; trial++) begin
            @(posedge clk);
            #(0.05 * trial);
            probe_rst_n = ~probe_rst_n;
            edges = 0;
            while (probe_rst != ~probe_rst_n && edges < 5) begin
                @(posedge clk);
                #0.01;
                edges++;
            end
            check(edges == 2, $sformatf("reset synchronizer took %0d clocks", edges));
        end
        probe_test_mode = 1'b1;
        for (int trial = 0; trial < 4; trial++) begin
            #0.37;
            probe_rst_n = ~probe_rst_n;
            #0.01;
            check(probe_rst == ~probe_rst_n, "test mode bypasses the reset synchronizer");
        end
        probe_test_mode = 1'b0;
    endtask

    // Both resets together at random phases, with traffic on both sides
    task automatic test_both_resets();
        result_t r;
        int      row;
        drops_on = 1'b1;
        for (int trial = 0; trial < 12; trial++) begin
            row = random_below(64);
            issue(make_xfer(1'b0, table_address(1, row, 0), 0));
            wait_clk(random_below(30));
            fork
                core_reset(16 + random_below(8));
                begin
                    #(random_below(3000) * 0.001);
                    fabric_reset(4 + random_below(3));
                end
            join
            collect(r);
            count_outcome(2, r);
            if (!r.aborted && !r.error) begin
                check(r.rdata == exp_table[1][row][31:0], "readback around both resets");
            end
            wait_clk(80);
            read_table_ok(0, 5, 1, "readback after both resets");
            write_reg(A_THRESHOLD, random32(), "write after both resets");
            expect_core_config("after both resets");
        end
        expect_settled_status("after both resets");
    endtask

    initial begin
        #2ms;
        $fatal(1, "ahb_regs_tb: time limit reached");
    end

    initial begin
        $timeformat(-9, 3, " ns", 12);
        for (int link = 0; link < 2; link++) begin
            for (int row = 0; row < 64; row++) begin
                exp_table[link][row] = 64'd0;
            end
        end
        fabric_model_reset();
        #20;
        rst_n = 1'b1;
        #7;
        hresetn = 1'b1;
        wait_hclk(40);
        expect_core_config("after power-up");
        test_registers();
        test_errors();
        test_sticky_bits();
        test_idle_busy();
        test_tables();
        test_back_to_back();
        test_timeout();
        test_first_cycle_after_fabric_reset();
        test_transfer_at_reset_entry();
        test_core_reset_config();
        test_fabric_reset_config();
        test_status_resets();
        test_readback_resets();
        test_both_resets();
        test_drops_last();
        test_reset_sync();
        wait_hclk(10);
        check(expected_table_writes.size() == 0, "no table write left expected");
        check_phases();
        for (int domain = 0; domain < 3; domain++) begin
            $display("readback around %s resets: %0d OKAY, %0d ERROR, %0d aborted", domain == 0 ? "core" : (domain == 1 ? "fabric" : "both"),
                     readback_outcomes[domain][0], readback_outcomes[domain][1], readback_outcomes[domain][2]);
        end
        $display("%0d checks, %0d configuration changes, %0d table writes", checks, config_changes, table_writes);
        if (errors != 0) begin
            $fatal(1, "ahb_regs_tb FAILED with %0d errors", errors);
        end
        $display("ahb_regs_tb PASSED");
        $finish;
    end

endmodule
