// Self-checking top-level testbench of the forward jet finder.
`timescale 1ns/1ps

module jet_finder_tb;

    // CASE FILE LAYOUT
    localparam int MEM_WORDS    = 1 << 18;
    localparam int MAGIC        = 32'h4A465442;
    localparam int RECORD_WORDS = 16;
    localparam int PATTERN_WORDS = 52;
    localparam int OP_WORDS     = 5;
    localparam int CYCLES       = 25;
    localparam int FIRST_JET    = 69;
    localparam int LAST_JET     = 74;

    // PROGRAM OPS
    localparam int OP_END          = 0;
    localparam int OP_WRITE        = 1;
    localparam int OP_READ         = 2;
    localparam int OP_IDLE         = 3;
    localparam int OP_WAIT         = 4;
    localparam int OP_POLL         = 5;
    localparam int OP_CORE_RESET   = 6;
    localparam int OP_FABRIC_RESET = 7;
    localparam int OP_WAIT_FABRIC  = 8;
    localparam int OP_DRAIN        = 9;
    localparam int OP_MARK         = 10;
    localparam int OP_SYNC         = 11;

    localparam int RESP_OKAY   = 0;
    localparam int RESP_ERROR  = 1;

    localparam int CHECK_EQUAL          = 1;
    localparam int CHECK_ONE_OF         = 2;
    localparam int CHECK_DROPS_LAST     = 3;
    localparam int CHECK_DROPS_TOTAL    = 4;
    localparam int CHECK_OVERFLOW_COUNT = 5;
    localparam int CHECK_OVERFLOW_FLAG  = 6;
    localparam int CHECK_CROSSINGS      = 7;

    // TIMING RULES, IN CORE CYCLES
    localparam int RESET_ACTS    = 3;     // two synchronizer stages, then one edge of reset
    localparam int FIRST_ACCEPT  = 33;    // synchronizer and 32-cycle sweep, less one cycle of phase
    localparam int READY_LIMIT   = 120;   // release to the last crossing that may be refused
    localparam int MAX_WAITS     = 60;    // hclk cycles of one transfer before it counts as hung
    localparam int MAX_ERRORS    = 10;
    localparam int MAX_RESETS    = 256;
    localparam int MAX_READS     = 1024;

    // CLOCKS AND RESETS
    real period_ns = 0.998;
    real hclk_ns = 4.0;
    real hclk_phase_ns = 0.0;
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    // PORTS
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    logic [7:0]  scan_out;
    logic        tower_bx = 1'b0;
    logic        tower0_valid = 1'b0;
    logic [31:0] tower0_data = 32'h0;
    logic        tower1_valid = 1'b0;
    logic [31:0] tower1_data = 32'h0;
    logic        jet_valid;
    logic [31:0] jet_data;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'h0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'h0;
    logic        hready_hold = 1'b0;     // another slave holds the bus in wait states
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    assign hready = hreadyout & ~hready_hold;

    jet_finder dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .tower_bx     (tower_bx),
        .tower0_valid (tower0_valid),
        .tower0_data  (tower0_data),
        .tower1_valid (tower1_valid),
        .tower1_data  (tower1_data),
        .jet_valid    (jet_valid),
        .jet_data     (jet_data),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata)
    );

    // CASE DATA
    logic [31:0] mem [0:MEM_WORDS-1];
    string test_name = "";
    string case_dir;
    int crossing_count = 0;
    int crossing_base = 0;
    int pattern_base = 0;
    int jet_base = 0;
    int program_base = 0;
    int workload = 0;
    int end_cycle = 0;
    int bx0 = 0;
    int stream_first = 0;    // table crossings of the sustained stream
    int stream_last = 0;
    real steady_from_ns = -1.0;
    real steady_to_ns = -1.0;
    int offset = 0;          // runtime crossing minus table crossing, set by the sync op
    bit synced = 1'b0;

    // BOOKKEEPING
    int errors = 0;
    int mark = 0;
    int cyc = 0;             // core cycle now in progress
    int hclk_count = 0;
    bit program_done = 1'b0;
    bit finishing = 1'b0;
    int groups_checked = 0;
    int transfers_checked = 0;

    // Core reset history, in core cycles
    int core_fall [MAX_RESETS];
    int core_rise [MAX_RESETS];
    int core_resets = 0;
    int fabric_fall_hclk = 0;
    int fabric_rise_cycle = -1000000;
    int fabric_busy = 0;

    task automatic fail(string text);
        errors++;
        if (errors <= MAX_ERRORS)
            $display("BENCH FAIL %s: %s (core cycle %0d, step %0d, time %0t)",
                     test_name, text, cyc, mark, $realtime);
        if (errors >= MAX_ERRORS)
            finish_run();
    endtask

    task automatic finish_run();
        if (!finishing) begin
            finishing = 1'b1;
            print_figures();
            check_crossing_reads();
            rate_verdict();
            $display("%s: %0d jet groups and %0d transfers checked", test_name, groups_checked,
                     transfers_checked);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %s: %0d errors", test_name, errors);
            $finish;
        end
    endtask

    // TABLE ACCESS
    function automatic int table_crossing(int runtime);
        int k;
        k = runtime - offset;
        if (!synced || k < 0)
            return 0;
        return k;
    endfunction

    function automatic logic [31:0] record(int k, int field);
        if (k >= crossing_count)
            k = crossing_count - 1;
        return mem[crossing_base + RECORD_WORDS * k + field];
    endfunction

    function automatic int pattern_of(int runtime);
        int k;
        k = table_crossing(runtime);
        if (!synced || k >= crossing_count)
            return 0;
        return int'(record(k, 0) & 32'hFFFF);
    endfunction

    function automatic bit no_bx_of(int runtime);
        int k;
        k = table_crossing(runtime);
        if (!synced || k >= crossing_count)
            return 1'b0;
        return record(k, 0)[16];
    endfunction

    function automatic int start_of(int runtime);
        return bx0 + CYCLES * runtime;
    endfunction

    // TOWER LINKS
    always @(posedge clk) begin
        int runtime;
        int phase;
        int pattern;
        int base;

        monitor_jets(cyc);
        cyc = cyc + 1;

        if (workload != 0 && synced) begin
            if (cyc == start_of(stream_first + offset))
                steady_from_ns = $realtime;
            if (cyc == start_of(stream_last + offset) + LAST_JET + 1)
                steady_to_ns = $realtime;
        end

        if (cyc >= bx0) begin
            runtime = (cyc - bx0) / CYCLES;
            phase = (cyc - bx0) % CYCLES;
            pattern = pattern_of(runtime);
            base = pattern_base + PATTERN_WORDS * pattern;
            tower_bx <= (phase == 0) && !no_bx_of(runtime);
            tower0_valid <= mem[base][phase];
            tower1_valid <= mem[base + 1][phase];
            tower0_data <= mem[base][phase] ? mem[base + 2 + 2 * phase] : 32'h9E3779B9 * cyc;
            tower1_data <= mem[base + 1][phase] ? mem[base + 3 + 2 * phase] : 32'h7F4A7C15 * cyc;
        end
    end

    // JET LINK
    bit group_on = 1'b0;
    bit [3:0] candidates = 4'b0;
    int config_floor = 0;
    bit epoch_accepted = 1'b0;
    int epoch = -1;
    int last_group_start = -1;
    int last_group_crossing = -1;
    int max_latency = -1;
    int max_spacing = -1;
    int accepted_start [MAX_RESETS][$];   // cycle 0 of every accepted crossing, per core reset

    function automatic int killing_fall(int start, int now);
        // The earliest core reset that falls before the crossing's last jet and
        // overlaps the crossing, among resets that have fallen by now.
        for (int r = 0; r < core_resets; r++) begin
            if (core_fall[r] <= now && core_fall[r] <= start + LAST_JET
                && (core_rise[r] < 0 || core_rise[r] + RESET_ACTS >= start))
                return core_fall[r];
        end
        return -1;
    endfunction

    function automatic int latest_rise(int start);
        int rise;
        rise = -1000000;
        for (int r = 0; r < core_resets; r++)
            if (core_rise[r] >= 0 && core_rise[r] < start)
                rise = core_rise[r];
        return rise;
    endfunction

    function automatic int epoch_of(int start);
        int e;
        e = -1;
        for (int r = 0; r < core_resets; r++)
            if (core_rise[r] >= 0 && core_rise[r] < start)
                e = r;
        return e;
    endfunction

    task automatic monitor_jets(int t);
        int runtime;
        int position;
        int start;
        int fall;
        int k;
        int alternatives;
        int rise;
        int limit;
        bit in_slot;

        if (t < RESET_ACTS + 2 || finishing)
            return;
        in_slot = 1'b0;
        if (t - bx0 >= FIRST_JET) begin
            position = (t - bx0 - FIRST_JET) % CYCLES;
            in_slot = position < 6;
        end
        if (!in_slot) begin
            if (jet_valid)
                fail($sformatf("jet_valid outside the six jet cycles of a crossing (phase %0d)",
                               (t - bx0) % CYCLES));
            return;
        end

        runtime = (t - bx0 - FIRST_JET) / CYCLES;
        start = start_of(runtime);
        k = table_crossing(runtime);
        fall = killing_fall(start, t);

        if (position == 0) begin
            group_on = 1'b0;
            alternatives = (k < crossing_count) ? int'(record(k, 1)) : 1;
            candidates = 4'b0;
            for (int a = 0; a < alternatives; a++)
                candidates[a] = 1'b1;
        end

        // A core reset cuts the crossing: words may stop within the reset's own latency
        if (fall >= 0 && t >= fall + RESET_ACTS) begin
            if (jet_valid)
                fail($sformatf("jet word of crossing %0d after the core reset acted", k));
            return;
        end
        if (fall >= 0 && t >= fall) begin
            if (jet_valid)
                check_word(k, position);
            return;
        end

        if (position == 0) begin
            rise = latest_rise(start);
            limit = rise + READY_LIMIT;
            if (fabric_rise_cycle > rise && fabric_rise_cycle < limit)
                limit = fabric_rise_cycle + READY_LIMIT;
            if (epoch_of(start) != epoch) begin
                epoch = epoch_of(start);
                epoch_accepted = 1'b0;
            end
            if (jet_valid) begin
                if (start < rise + FIRST_ACCEPT)
                    fail($sformatf("crossing %0d accepted %0d cycles after the core reset ended",
                                   k, start - rise));
                epoch_accepted = 1'b1;
                group_on = 1'b1;
            end else if (epoch_accepted) begin
                fail($sformatf("crossing %0d sent no jets after an earlier crossing was accepted", k));
            end else if (start >= limit) begin
                fail($sformatf("crossing %0d sent no jets %0d cycles after the core reset ended",
                               k, start - rise));
            end
        end

        if (jet_valid != group_on) begin
            fail($sformatf("jet_valid %0b in word %0d of crossing %0d", jet_valid, position, k));
            return;
        end
        if (!jet_valid)
            return;
        check_word(k, position);

        if (position == 5)
            close_group(runtime, k, t);
    endtask

    task automatic check_word(int k, int position);
        logic [31:0] expected;
        bit [3:0] left;
        left = 4'b0;
        if (candidates == 0)
            return;
        for (int a = 0; a < 4; a++)
            if (candidates[a] && word_of(k, a, position) == jet_data)
                left[a] = 1'b1;
        if (left == 0) begin
            expected = word_of(k, first_candidate(candidates), position);
            fail($sformatf("crossing %0d jet word %0d: expected %08h, seen %08h",
                           k, position, expected, jet_data));
            candidates = 4'b0;
            return;
        end
        candidates = left;
    endtask

    function automatic int first_candidate(bit [3:0] set);
        for (int a = 0; a < 4; a++)
            if (set[a])
                return a;
        return 0;
    endfunction

    function automatic logic [31:0] word_of(int k, int alternative, int position);
        int index;
        if (k >= crossing_count)
            return 32'h0;
        index = int'(record(k, 2 + alternative));
        return mem[jet_base + 6 * index + position];
    endfunction

    task automatic close_group(int runtime, int k, int t);
        int low;
        int high;
        int first_tower;
        bit matched;
        matched = 1'b0;
        if (candidates == 0)
            return;

        // The configuration never goes back to an older one
        for (int a = 0; a < 4; a++) begin
            if (candidates[a] && !matched && k < crossing_count) begin
                low = int'(record(k, 6 + a) >> 16);
                high = int'(record(k, 6 + a) & 32'hFFFF);
                if (high >= config_floor) begin
                    matched = 1'b1;
                    if (low > config_floor)
                        config_floor = low;
                end
            end
        end
        if (!matched && k < crossing_count)
            fail($sformatf("crossing %0d used a configuration older than one already seen", k));

        groups_checked++;
        epoch_record(runtime);
        first_tower = (k < crossing_count) ? int'(record(k, 13)) : CYCLES + 6;
        if (first_tower < CYCLES && t - (start_of(runtime) + first_tower) > max_latency)
            max_latency = t - (start_of(runtime) + first_tower);
        if (last_group_crossing == runtime - 1 && t - 5 - last_group_start > max_spacing)
            max_spacing = t - 5 - last_group_start;
        last_group_start = t - 5;
        last_group_crossing = runtime;
    endtask

    task automatic epoch_record(int runtime);
        int e;
        e = epoch_of(start_of(runtime));
        if (e >= 0)
            accepted_start[e].push_back(start_of(runtime));
    endtask

    // AHB MASTER
    int pc = 0;
    bit ap_valid = 1'b0;
    int ap_op = 0;
    bit ap_sel = 1'b0;
    int ap_hold = 0;
    bit dp_valid = 1'b0;
    int dp_op = 0;
    int dp_cycles = 0;
    bit dp_error_first = 1'b0;
    int idle_left = -1;
    bit wait_checked = 1'b0;
    bit poll_busy = 1'b0;
    int poll_tries = 0;
    bit park_on = 1'b0;                  // haddr held at park_addr between transfers
    logic [11:0] park_addr = 12'h0;

    function automatic logic [31:0] op_word(int index, int field);
        return mem[program_base + OP_WORDS * index + field];
    endfunction

    function automatic int op_code(int index);
        return int'(op_word(index, 0) & 32'hFF);
    endfunction

    function automatic string op_name(int index);
        if (op_code(index) == OP_WRITE)
            return $sformatf("write %03h (op %0d)", op_word(index, 1) & 32'hFFF, index);
        return $sformatf("read %03h (op %0d)", op_word(index, 1) & 32'hFFF, index);
    endfunction

    task automatic drive_idle();
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
        haddr <= park_on ? park_addr : 12'(32'h5A5 + hclk_count);
    endtask

    task automatic present(int index);
        logic [31:0] word;
        word = op_word(index, 0);
        park_on = 1'b0;
        hsel <= !word[13];
        haddr <= op_word(index, 1)[11:0];
        htrans <= word[12:11];
        hwrite <= (op_code(index) == OP_WRITE);
        hsize <= word[10:8];
        ap_valid = 1'b1;
        ap_op = index;
        ap_sel = !word[13];
        ap_hold = int'(word[27:24]);
        if (ap_hold > 0)
            hready_hold <= 1'b1;
    endtask

    always @(posedge hclk) begin
        bit ready;
        bit response;
        bit bus_ready;
        logic [31:0] read_data;
        bit blocked;
        int code;

        hclk_count++;
        ready = hreadyout;
        response = hresp;
        read_data = hrdata;
        bus_ready = hready;

        if (!hresetn) begin
            if (ap_valid && !op_word(ap_op, 0)[17])
                fail($sformatf("%s cut by the fabric reset", op_name(ap_op)));
            if (dp_valid && !op_word(dp_op, 0)[17])
                fail($sformatf("%s cut by the fabric reset", op_name(dp_op)));
            poll_busy = 1'b0;
            ap_valid = 1'b0;
            dp_valid = 1'b0;
            dp_error_first = 1'b0;
            hready_hold <= 1'b0;
            drive_idle();
            if (hclk_count - fabric_fall_hclk > RESET_ACTS && !ready)
                fail("hreadyout low during the fabric reset");
            if (hclk_count - fabric_fall_hclk > RESET_ACTS && read_data !== 32'h0)
                fail($sformatf("hrdata %08h during the fabric reset, expected 00000000%s", read_data,
                               park_on ? $sformatf(" (haddr parked at %03h)", park_addr) : ""));
        end else begin
            // DATA PHASE
            if (dp_valid) begin
                dp_cycles++;
                if (ready) begin
                    finish_transfer(dp_op, response, read_data);
                    dp_valid = 1'b0;
                    dp_error_first = 1'b0;
                end else if (response) begin
                    if (dp_error_first)
                        fail($sformatf("%s: ERROR response longer than two cycles", op_name(dp_op)));
                    dp_error_first = 1'b1;
                end else if (dp_error_first) begin
                    fail($sformatf("%s: hresp fell inside an ERROR response", op_name(dp_op)));
                end else if (dp_cycles > MAX_WAITS) begin
                    fail($sformatf("%s never ended", op_name(dp_op)));
                    dp_valid = 1'b0;
                end
            end else if (hclk_count - fabric_fall_hclk > RESET_ACTS && (!ready || response)) begin
                fail($sformatf("hreadyout %0b hresp %0b with no transfer in its data phase",
                               ready, response));
            end

            // ADDRESS PHASE
            if (ap_valid) begin
                if (ap_hold > 0) begin
                    ap_hold--;
                    if (ap_hold == 0)
                        hready_hold <= 1'b0;
                end else if (bus_ready) begin
                    if (ap_sel) begin
                        dp_valid = 1'b1;
                        dp_op = ap_op;
                        dp_cycles = 0;
                        dp_error_first = 1'b0;
                        hwdata <= (op_code(ap_op) == OP_WRITE) ? op_word(ap_op, 2)
                                                               : 32'hC3C3_0000 + hclk_count;
                    end
                    ap_valid = 1'b0;
                end
            end

            // NEXT OPS
            blocked = 1'b0;
            while (!ap_valid && !blocked && !program_done) begin
                code = op_code(pc);
                case (code)
                    OP_END: begin
                        if (!dp_valid)
                            program_done = 1'b1;
                        blocked = 1'b1;
                    end
                    OP_WRITE, OP_READ: begin
                        if (op_word(pc, 0)[27:24] != 0 && dp_valid) begin
                            blocked = 1'b1;
                        end else begin
                            present(pc);
                            pc++;
                        end
                    end
                    OP_POLL: begin
                        if (poll_busy) begin
                            blocked = 1'b1;
                        end else begin
                            park_on = 1'b0;
                            hsel <= 1'b1;
                            haddr <= op_word(pc, 1)[11:0];
                            htrans <= 2'b10;
                            hwrite <= 1'b0;
                            hsize <= 3'd2;
                            ap_valid = 1'b1;
                            ap_op = pc;
                            ap_sel = 1'b1;
                            ap_hold = 0;
                            poll_busy = 1'b1;
                        end
                    end
                    OP_IDLE: begin
                        if (idle_left < 0)
                            idle_left = int'(op_word(pc, 2));
                        if (idle_left == 0) begin
                            idle_left = -1;
                            pc++;
                        end else begin
                            idle_left--;
                            blocked = 1'b1;
                        end
                    end
                    OP_WAIT: begin
                        if (!wait_checked) begin
                            wait_checked = 1'b1;
                            if (cyc > int'(op_word(pc, 2)) + CYCLES * offset + 8)
                                fail($sformatf("program reached its wait for cycle %0d late",
                                               int'(op_word(pc, 2)) + CYCLES * offset));
                        end
                        if (cyc >= int'(op_word(pc, 2)) + CYCLES * offset) begin
                            wait_checked = 1'b0;
                            pc++;
                        end else begin
                            blocked = 1'b1;
                        end
                    end
                    OP_SYNC: begin
                        // The next crossing that starts becomes the given table crossing
                        if (!synced) begin
                            offset = (cyc - bx0 + CYCLES + 3) / CYCLES - int'(op_word(pc, 2));
                            synced = 1'b1;
                        end
                        if (cyc >= start_of(int'(op_word(pc, 2)) + offset))
                            pc++;
                        else
                            blocked = 1'b1;
                    end
                    OP_CORE_RESET: begin
                        core_reset(real'(op_word(pc, 2)) / 1000.0, int'(op_word(pc, 4)));
                        pc++;
                    end
                    OP_FABRIC_RESET: begin
                        // Bit 31 of the address word parks haddr through the reset
                        if (op_word(pc, 1)[31]) begin
                            park_on = 1'b1;
                            park_addr = op_word(pc, 1)[11:0];
                        end
                        fabric_reset(real'(op_word(pc, 2)) / 1000.0, int'(op_word(pc, 4)));
                        pc++;
                    end
                    OP_WAIT_FABRIC: begin
                        if (fabric_busy > 0 || !hresetn)
                            blocked = 1'b1;
                        else
                            pc++;
                    end
                    OP_DRAIN: begin
                        if (dp_valid)
                            blocked = 1'b1;
                        else
                            pc++;
                    end
                    OP_MARK: begin
                        mark = int'(op_word(pc, 2));
                        pc++;
                    end
                    default: begin
                        fail($sformatf("unknown op %0d at %0d", code, pc));
                        program_done = 1'b1;
                    end
                endcase
            end
            if (!ap_valid)
                drive_idle();
        end
    end

    task automatic finish_transfer(int index, bit response, logic [31:0] data);
        logic [31:0] word;
        int expected_response;
        bit exact;
        bit is_read;
        int check;
        int figure;
        logic [31:0] expected;
        logic [31:0] mask;

        transfers_checked++;
        word = op_word(index, 0);
        expected_response = int'(word[15:14]);
        exact = word[16];
        check = int'(word[20:18]);
        figure = int'(word[22:21]);
        expected = op_word(index, 2);
        mask = op_word(index, 3);
        is_read = op_code(index) != OP_WRITE;

        // IDLE and BUSY get a zero-wait OKAY, and hrdata keeps the word of the last load
        if (word[12:11] == 2'b00 || word[12:11] == 2'b01) begin
            if (response || dp_cycles != 1)
                fail($sformatf("%s with htrans %0d: not a zero-wait OKAY", op_name(index), word[12:11]));
            if (check == CHECK_EQUAL && data !== expected)
                fail($sformatf("%s with htrans %0d: hrdata %08h, expected the held word %08h",
                               op_name(index), word[12:11], data, expected));
            return;
        end

        if (op_code(index) == OP_POLL) begin
            poll_busy = 1'b0;
            if (response) begin
                fail($sformatf("poll of %03h: ERROR", op_word(index, 1) & 32'hFFF));
                pc++;
            end else if ((data & mask) == (expected & mask)) begin
                poll_tries = 0;
                pc++;
            end else if (++poll_tries >= int'(op_word(index, 4))) begin
                fail($sformatf("poll of %03h: %08h after %0d reads, waiting for %08h under %08h",
                               op_word(index, 1) & 32'hFFF, data, poll_tries, expected, mask));
                poll_tries = 0;
                pc++;
            end
            return;
        end

        if (response) begin
            if (!dp_error_first)
                fail($sformatf("%s: ERROR without its first cycle", op_name(index)));
            if (expected_response == RESP_OKAY)
                fail($sformatf("%s: ERROR, expected OKAY", op_name(index)));
            if (exact && dp_cycles != 2)
                fail($sformatf("%s: ERROR took %0d cycles", op_name(index), dp_cycles));
            if (expected_response == RESP_ERROR && check == CHECK_EQUAL && data !== expected)
                fail($sformatf("%s: ERROR with hrdata %08h, expected the held word %08h",
                               op_name(index), data, expected));
            return;
        end
        if (expected_response == RESP_ERROR)
            fail($sformatf("%s: OKAY, expected ERROR", op_name(index)));
        if (exact && dp_cycles != 1)
            fail($sformatf("%s: %0d wait states", op_name(index), dp_cycles - 1));
        if (!is_read)
            return;

        case (check)
            CHECK_EQUAL:
                if ((data & mask) != (expected & mask))
                    fail($sformatf("%s: read %08h, expected %08h under %08h",
                                   op_name(index), data, expected, mask));
            CHECK_ONE_OF:
                if ((data & mask) != (expected & mask) && (data & mask) != (op_word(index, 4) & mask))
                    fail($sformatf("%s: read %08h, expected %08h or %08h",
                                   op_name(index), data, expected, op_word(index, 4)));
            CHECK_DROPS_LAST, CHECK_DROPS_TOTAL, CHECK_OVERFLOW_COUNT, CHECK_OVERFLOW_FLAG:
                check_counter(index, check, data & mask);
            CHECK_CROSSINGS:
                save_crossing_read(data);
            default: ;
        endcase
        if (figure == 1)
            $display("FIGURE overflow_crossings %0d", data);
        if (word[23])
            check_rate(int'(op_word(index, 1) & 32'hFFF), data);
        if (figure == 2)
            $display("FIGURE dropped_shares %0d", data);
    endtask

    // RATE
    // A crossing within the rate must drop nothing, so only crossings over the
    // rate (record word 15, set by the case generator) may add to OVERFLOW_COUNT
    // and DROPS_TOTAL. A bank serves at most 25 - c shares from towers in
    // cycles c to 24. The generator places a rate read where no crossing with
    // towers is being counted, so it covers exactly the crossings whose window
    // has ended. Each read reports the crossings since the read before it, and
    // the run fails at its end. On the workload the excess is a figure that a
    // sign-off goal holds to zero instead, so that a miss there still leaves its
    // other checks, coverage, mutants and power to be judged.
    localparam int ADDR_DROPS_TOTAL    = 'h014;
    localparam int ADDR_OVERFLOW_COUNT = 'h018;
    int rate_crossings = 0;      // within-rate crossings that dropped, so far
    int rate_shares = 0;         // shares they dropped
    int rate_seen [2] = '{-1, -1};

    task automatic check_rate(int addr, logic [31:0] value);
        int newest;
        int over_rate;
        int over_drops;
        int excess;
        int kind;
        int first;
        int suspects;
        int suspect;
        string where;
        newest = table_crossing((cyc - bx0 - 32) / CYCLES);
        if (newest >= crossing_count)
            newest = crossing_count - 1;
        over_rate = 0;
        over_drops = 0;
        for (int k = 0; k <= newest; k++)
            if (record(k, 15) != 0) begin
                over_rate++;
                over_drops += int'(record(k, 10));
            end
        if (addr == ADDR_OVERFLOW_COUNT) begin
            kind = 0;
        end else if (addr == ADDR_DROPS_TOTAL) begin
            kind = 1;
        end else begin
            fail($sformatf("rate read of register %03h", addr));
            return;
        end
        if (kind == 0)
            excess = int'(value) - over_rate;
        else
            excess = int'(value) - over_drops;
        if (excess < 0)
            excess = 0;
        if (kind == 0 && workload != 0)
            $display("FIGURE overflows_within_rate %0d", excess);

        // Name the crossing when one alone within the rate has towers since the last read
        first = rate_seen[kind] + 1;
        rate_seen[kind] = newest;
        if (excess <= ((kind == 0) ? rate_crossings : rate_shares))
            return;
        suspects = 0;
        for (int k = first; k <= newest; k++)
            if (record(k, 15) == 0 && pattern_of(k + offset) != 0) begin
                suspects++;
                suspect = k;
            end
        if (suspects == 1)
            where = $sformatf("crossing %0d", suspect);
        else
            where = $sformatf("crossings %0d to %0d", first, newest);
        if (kind == 0) begin
            $display("RATE MISS %s: %0d more crossings within the rate dropped shares (OVERFLOW_COUNT %0d, %0d crossings over the rate)",
                     where, excess - rate_crossings, value, over_rate);
            rate_crossings = excess;
        end else begin
            $display("RATE MISS %s: %0d more shares dropped within the rate (DROPS_TOTAL %0d, %0d from crossings over the rate)",
                     where, excess - rate_shares, value, over_drops);
            rate_shares = excess;
        end
    endtask

    task automatic rate_verdict();
        if (workload == 0 && (rate_crossings != 0 || rate_shares != 0))
            fail($sformatf("%0d crossings within the rate dropped %0d shares", rate_crossings, rate_shares));
    endtask

    // COUNTERS
    // A counter read shows a snapshot that is at most 20 hclk cycles old, so
    // any crossing finished within that window may be the last one counted.
    function automatic int snapshot_age();
        return int'(24.0 * hclk_ns / period_ns) + 2;
    endfunction

    function automatic logic [31:0] counter_of(int k, int check);
        if (k < 0)
            return 32'h0;
        case (check)
            CHECK_DROPS_LAST:     return (k < crossing_count) ? record(k, 10) : 32'h0;
            CHECK_DROPS_TOTAL:    return record(k, 11);
            CHECK_OVERFLOW_COUNT: return record(k, 12);
            default:              return (record(k, 12) != 0) ? 32'h1 : 32'h0;
        endcase
    endfunction

    task automatic check_counter(int index, int check, logic [31:0] value);
        int newest;
        int oldest;
        bit found;
        newest = table_crossing((cyc - bx0 - 32) / CYCLES);
        oldest = table_crossing((cyc - snapshot_age() - bx0 - 36) / CYCLES);
        if (cyc - snapshot_age() - bx0 - 36 < 0)
            oldest = -1;
        found = 1'b0;
        for (int k = oldest; k <= newest; k++)
            if (counter_of(k, check) == value)
                found = 1'b1;
        if (!found)
            fail($sformatf("%s: read %0d, expected %0d (one of crossings %0d to %0d)",
                           op_name(index), value, counter_of(newest, check), oldest, newest));
    endtask

    int crossing_read_cycle [MAX_READS];
    int crossing_read_value [MAX_READS];
    int crossing_reads = 0;

    task automatic save_crossing_read(logic [31:0] value);
        if (crossing_reads < MAX_READS) begin
            crossing_read_cycle[crossing_reads] = cyc;
            crossing_read_value[crossing_reads] = int'(value);
            crossing_reads++;
        end
    endtask

    // CROSSINGS counts accepted crossings since the core reset: at least those
    // whose jets had left a snapshot age before the read, at most those whose
    // window had ended by the read.
    task automatic check_crossing_reads();
        int t;
        int e;
        int low;
        int high;
        bit near_reset;
        for (int n = 0; n < crossing_reads; n++) begin
            t = crossing_read_cycle[n];
            near_reset = 1'b0;
            for (int r = 0; r < core_resets; r++)
                if (core_fall[r] <= t && core_fall[r] >= t - snapshot_age() - READY_LIMIT - 40)
                    near_reset = 1'b1;
            if (near_reset)
                continue;
            e = epoch_of(t);
            low = 0;
            high = 0;
            if (e >= 0) begin
                foreach (accepted_start[e][i]) begin
                    if (accepted_start[e][i] + LAST_JET + 1 <= t - snapshot_age())
                        low++;
                    if (accepted_start[e][i] + 32 <= t)
                        high++;
                end
            end
            if (crossing_read_value[n] < low || crossing_read_value[n] > high)
                fail($sformatf("CROSSINGS read %0d in cycle %0d, expected %0d to %0d",
                               crossing_read_value[n], t, low, high));
        end
    endtask

    // RESETS
    task automatic core_reset(real delay_ns, int length);
        fork
            begin
                int index;
                #(delay_ns);
                index = core_resets;
                if (index < MAX_RESETS) begin
                    core_fall[index] = cyc;
                    core_rise[index] = -1;
                    core_resets++;
                end
                rst_n = 1'b0;
                #(length * period_ns);
                rst_n = 1'b1;
                if (index < MAX_RESETS)
                    core_rise[index] = cyc;
            end
        join_none
    endtask

    task automatic fabric_reset(real delay_ns, int length);
        fabric_busy++;
        fork
            begin
                #(delay_ns);
                hresetn = 1'b0;
                fabric_fall_hclk = hclk_count;
                #(length * hclk_ns);
                hresetn = 1'b1;
                fabric_rise_cycle = cyc;
                fabric_busy--;
            end
        join_none
    endtask

    // FIGURES
    task automatic print_figures();
        if (max_latency >= 0)
            $display("FIGURE latency_cycles %0d", max_latency);
        if (workload != 0 && max_spacing >= 0)
            $display("FIGURE cycles_per_crossing %0d", max_spacing);
        if (workload != 0 && steady_to_ns > 0.0) begin
            $display("FIGURE steady_from_ns %0d", int'(steady_from_ns));
            $display("FIGURE steady_to_ns %0d", int'(steady_to_ns));
        end
    endtask

    // START
    initial begin
        int watchdog_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test= given");
            $finish;
        end
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases/";
        $readmemh({case_dir, test_name, ".hex"}, mem);
        if (mem[0] !== MAGIC) begin
            $display("BENCH FAIL %s: %s%s.hex missing or unreadable", test_name, case_dir, test_name);
            $finish;
        end
        crossing_count = int'(mem[1]);
        crossing_base = int'(mem[2]);
        pattern_base = int'(mem[3]);
        jet_base = int'(mem[4]);
        program_base = int'(mem[5]);
        hclk_phase_ns = real'(mem[6]) / 1000.0;
        workload = int'(mem[7]);
        watchdog_ns = int'(mem[8]);
        end_cycle = int'(mem[9]);
        bx0 = int'(mem[10]);
        stream_first = int'(mem[11]);
        stream_last = int'(mem[12]);

        // Power-up: both resets at their minimum length from whatever state
        core_fall[0] = 0;
        core_rise[0] = -1;
        core_resets = 1;
        fabric_busy = 1;
        fork
            begin
                #(16 * period_ns + 0.3);
                rst_n = 1'b1;
                core_rise[0] = cyc;
            end
            begin
                #(4 * hclk_ns + 0.7);
                hresetn = 1'b1;
                fabric_rise_cycle = cyc;
                fabric_busy = 0;
            end
            begin
                #(hclk_phase_ns);
                forever begin
                    #(hclk_ns / 2.0);
                    hclk = ~hclk;
                end
            end
            begin
                forever begin
                    #(period_ns / 2.0);
                    clk = ~clk;
                end
            end
            begin
                #(real'(watchdog_ns));
                fail("watchdog");
                finish_run();
            end
        join_none
    end

    // END OF RUN
    always @(posedge clk) begin
        if (program_done && synced && cyc >= end_cycle + CYCLES * offset)
            finish_run();
    end

endmodule
