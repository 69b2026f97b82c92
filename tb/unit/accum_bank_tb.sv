// Unit testbench of one accumulator bank with the crossing timer.
module accum_bank_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CYCLES = 5000;
    localparam int SPAN = CYCLES + 100;
    localparam int MAX_CROSSINGS = 208;
    localparam int FIRST_BX = 30;

    // Crossings that leave addresses 0 to 4 alone, longer than the epoch period
    localparam int AGE_FIRST = 66;
    localparam int AGE_LAST = 90;

    // Crossings that write left-over words, and their window cycle for it
    localparam int LEFTOVER_FIRST = 120;
    localparam int LEFTOVER_OFFSET = 20;

    logic        clk;
    logic        rst;
    logic        tower_bx;
    logic        cfg_ready;

    logic [4:0]  in_cyc;
    logic [3:0]  in_epoch;
    logic        in_accept;
    logic        cfg_apply;
    logic        flush;
    logic [3:0]  flush_epoch;
    logic        sweep_we;
    logic [4:0]  sweep_addr;
    logic        stream_rd;
    logic [4:0]  stream_addr;
    logic [3:0]  stream_epoch;
    logic        tile_valid;
    logic [4:0]  tile;
    logic [3:0]  tile_epoch;
    logic        ready;

    logic        share_valid;
    logic [4:0]  share_addr;
    logic [3:0]  share_epoch;
    logic [12:0] share_long;
    logic [12:0] share_short;
    logic [20:0] stream_long;
    logic [20:0] stream_short;

    always begin
        clk = 1'b0;
        #0.5;
        clk = 1'b1;
        #0.5;
    end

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
        .ready        (ready)
    );

    accum_bank u_bank (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .share_valid  (share_valid),
        .share_addr   (share_addr),
        .share_epoch  (share_epoch),
        .share_long   (share_long),
        .share_short  (share_short),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .stream_long  (stream_long),
        .stream_short (stream_short)
    );

    // CHECKS
    int passed = 0;
    int failed = 0;
    int now = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("cycle %0d: %s", now, what);
            end
        end
    endtask

    // REFERENCE
    bit       rst_at [SPAN];
    int       expect_crossing [SPAN];
    int       expect_addr [SPAN];

    int       crossing_start [MAX_CROSSINGS];
    bit [3:0] crossing_epoch [MAX_CROSSINGS];
    bit       crossing_live [MAX_CROSSINGS];
    int       model_long [MAX_CROSSINGS][25];
    int       model_short [MAX_CROSSINGS][25];
    int       crossings = 0;

    int       release_cycle = -1000;
    bit       accepting = 1'b0;
    bit [3:0] epoch = 4'd0;
    int       reset_cycle = -1;

    // Last three shares, newest first
    bit       history_valid [3];
    int       history_addr [3];
    bit [3:0] history_epoch [3];

    // HAZARD COVERAGE
    int same_cell [1:3];
    int hand_over = 0;
    int stream_forward [3];
    int scrub_overlap [3];
    int full_cell = 0;
    int checked_after_reset = 0;

    // LEFT-OVER WORDS
    // Crossing n writes one word of its set under the epoch of crossing n + 2
    // and keeps its other shares off that address. Such a word is what a run
    // of tower_bx at other spacings can leave in a set. Crossing n + 2 then
    // reads it with its first share while crossing n streams and scrubs the set.
    int       leftover_addr [MAX_CROSSINGS];  // -1 where the crossing writes none
    bit       leftover_written [MAX_CROSSINGS];
    bit [3:0] leftover_tag [MAX_CROSSINGS];
    int       leftover_long [MAX_CROSSINGS];
    int       leftover_short [MAX_CROSSINGS];
    int       first_addr [MAX_CROSSINGS];     // -1 where no left-over word waits
    int       first_offset [MAX_CROSSINGS];
    bit       first_live [MAX_CROSSINGS];
    int       first_long [MAX_CROSSINGS];
    int       first_short [MAX_CROSSINGS];
    int       first_kind [MAX_CROSSINGS];
    int       leftover_cases [3];             // address 23 and 24 in cycle 8, address 24 in cycle 9

    function automatic bit [45:0] bank_word(input bit set, input int addr);
        return set ? u_bank.u_set1.u_mem.memory[addr] : u_bank.u_set0.u_mem.memory[addr];
    endfunction

    // After a whole stream, no word of the set holds Et unless the next
    // window of the set has written it
    int scrub_checks = 0;

    task automatic check_scrubbed(input int index);
        bit [45:0] word;
        for (int a = 0; a < 25; a++) begin
            word = bank_word(crossing_epoch[index][0], a);
            check(word[41:0] == 42'd0 || word[45:42] == crossing_epoch[index + 2],
                  $sformatf("word %0d holds Et %0h under tag %0d after the stream of crossing %0d",
                            a, word[41:0], word[45:42], index));
        end
        scrub_checks++;
    endtask

    task automatic accept_crossing(input int start);
        if (accepting) begin
            epoch = epoch + 4'd1;
        end else begin
            accepting = 1'b1;
            epoch = 4'd0;
        end
        crossing_start[crossings] = start;
        crossing_epoch[crossings] = epoch;
        crossing_live[crossings] = 1'b1;
        for (int a = 0; a < 25; a++) begin
            model_long[crossings][a] = 0;
            model_short[crossings][a] = 0;
            expect_crossing[start + 35 + a] = crossings;
            expect_addr[start + 35 + a] = a;
        end

        // Left-over word of this crossing, first read of the one two crossings back
        leftover_addr[crossings] = -1;
        if (crossings >= LEFTOVER_FIRST) begin
            case (crossings % 7)
                0: leftover_addr[crossings] = 24;
                4: leftover_addr[crossings] = 23;
                6: leftover_addr[crossings] = 24;
                default: leftover_addr[crossings] = -1;
            endcase
        end
        leftover_written[crossings] = 1'b0;
        first_addr[crossings] = -1;
        first_live[crossings] = 1'b0;
        if (crossings >= 2 && leftover_addr[crossings - 2] >= 0) begin
            first_addr[crossings] = leftover_addr[crossings - 2];
            first_offset[crossings] = ((crossings - 2) % 7 == 0) ? 9 : 8;
            first_kind[crossings] = ((crossings - 2) % 7 == 0) ? 2 : (first_addr[crossings] == 23 ? 0 : 1);
        end
        crossings++;
    endtask

    task automatic abandon_after(input int cycle);
        for (int t = cycle + 1; t < SPAN; t++) begin
            expect_crossing[t] = -1;
        end
        for (int i = 0; i < crossings; i++) begin
            crossing_live[i] = 1'b0;
        end
        accepting = 1'b0;
    endtask

    function automatic int pick_address(input int index, input int offset);
        int roll;
        int mode;
        roll = int'($urandom_range(99));
        mode = index % 7;
        if (mode == 5) begin
            return history_addr[0];
        end
        if (offset == 8 && roll < 20 && index != AGE_FIRST) begin
            return history_addr[0];
        end
        if ((offset == 8 || offset == 9) && roll < 90) begin
            return 23 + int'($urandom_range(1));
        end
        if (index >= AGE_FIRST && index <= AGE_LAST) begin
            return 5 + int'($urandom_range(19));
        end
        if ((offset == 31 || offset == 32) && roll < 75) begin
            return int'($urandom_range(1));
        end
        if (roll < 30) begin
            return history_addr[0];
        end
        if (roll < 45) begin
            return history_addr[1];
        end
        if (roll < 55) begin
            return history_addr[2];
        end
        return int'($urandom_range(24));
    endfunction

    task automatic note_coverage(input int index, input int offset, input int addr);
        int previous;
        for (int d = 1; d <= 3; d++) begin
            if (history_valid[d - 1] && history_addr[d - 1] == addr) begin
                if (history_epoch[d - 1] == crossing_epoch[index]) begin
                    same_cell[d]++;
                end else if (d == 1) begin
                    hand_over++;
                end
            end
        end
        if (offset == 31 && addr == 0) begin
            stream_forward[0]++;
        end
        if (offset == 32 && addr == 0) begin
            stream_forward[1]++;
        end
        if (offset == 32 && addr == 1) begin
            stream_forward[2]++;
        end
        previous = index - 2;
        if (previous >= 0 && crossing_live[previous] && model_long[previous][addr] != 0) begin
            if (offset == 8 && addr == 23) begin
                scrub_overlap[0]++;
            end
            if (offset == 8 && addr == 24) begin
                scrub_overlap[1]++;
            end
            if (offset == 9 && addr == 24) begin
                scrub_overlap[2]++;
            end
        end
    endtask

    initial begin
        int seed;
        int window;
        int offset;
        int addr;
        int value_long;
        int value_short;
        int index;
        bit bx;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        for (int t = 0; t < SPAN; t++) begin
            expect_crossing[t] = -1;
            rst_at[t] = (t < 10);
        end
        for (int d = 0; d < 3; d++) begin
            history_valid[d] = 1'b0;
            history_addr[d] = 0;
            history_epoch[d] = 4'd0;
            stream_forward[d] = 0;
            scrub_overlap[d] = 0;
        end
        for (int d = 1; d <= 3; d++) begin
            same_cell[d] = 0;
        end
        for (int k = 0; k < 3; k++) begin
            leftover_cases[k] = 0;
        end

        rst = 1'b1;
        tower_bx = 1'b0;
        cfg_ready = 1'b0;
        share_valid = 1'b0;
        share_addr = 5'd0;
        share_epoch = 4'd0;
        share_long = 13'd0;
        share_short = 13'd0;

        // Start counting on a known clock edge
        @(posedge clk);

        for (now = 0; now < CYCLES; now++) begin
            @(negedge clk);

            // Reset edges
            if (now > 0 && rst_at[now] && !rst_at[now - 1]) begin
                abandon_after(now);
            end
            if (now > 0 && rst_at[now - 1] && !rst_at[now]) begin
                release_cycle = now;
            end

            // Crossing start, accepted when the sweep is done and cfg_ready is high
            bx = (now >= FIRST_BX) && ((now - FIRST_BX) % 25 == 0);
            if (bx && !rst_at[now + 1] && (accepting || (now - release_cycle >= 32 && now >= 40))) begin
                accept_crossing(now);

                // Core reset inside the window of a crossing with epoch 1
                if (reset_cycle < 0 && crossings > 40 && epoch == 4'd1) begin
                    reset_cycle = now + 20;
                    for (int t = reset_cycle; t < reset_cycle + 16; t++) begin
                        rst_at[t] = 1'b1;
                    end
                end
            end

            rst = rst_at[now];
            tower_bx = bx;
            cfg_ready = (now >= 40);

            // Share of the window in progress
            window = -1;
            for (int i = 0; i < crossings; i++) begin
                if (crossing_live[i] && now - crossing_start[i] >= 8 && now - crossing_start[i] <= 32) begin
                    window = i;
                end
            end
            share_valid = 1'b0;
            if (window >= 0 && !rst_at[now]) begin
                index = window;
                offset = now - crossing_start[index];
                if (offset == LEFTOVER_OFFSET && leftover_addr[index] >= 0) begin
                    leftover_written[index] = 1'b1;
                    leftover_tag[index] = crossing_epoch[index] + 4'd2;
                    leftover_long[index] = int'($urandom_range(8191, 1));
                    leftover_short[index] = int'($urandom_range(8191, 1));
                    share_valid = 1'b1;
                    share_addr = 5'(leftover_addr[index]);
                    share_epoch = leftover_tag[index];
                    share_long = 13'(leftover_long[index]);
                    share_short = 13'(leftover_short[index]);
                end else if (offset == first_offset[index] && first_addr[index] >= 0 && index >= 2
                             && crossing_live[index - 2] && leftover_written[index - 2]
                             && leftover_tag[index - 2] == crossing_epoch[index]) begin
                    addr = first_addr[index];
                    value_long = int'($urandom_range(8191));
                    value_short = int'($urandom_range(8191));
                    check(bank_word(crossing_epoch[index][0], addr)
                              == {leftover_tag[index - 2], 21'(leftover_long[index - 2]), 21'(leftover_short[index - 2])},
                          $sformatf("set %0d address %0d does not hold the left-over word of crossing %0d when crossing %0d reads it",
                                    crossing_epoch[index][0], addr, index - 2, index));
                    first_live[index] = 1'b1;
                    first_long[index] = value_long;
                    first_short[index] = value_short;
                    leftover_cases[first_kind[index]]++;
                    note_coverage(index, offset, addr);
                    model_long[index][addr] += value_long;
                    model_short[index][addr] += value_short;
                    share_valid = 1'b1;
                    share_addr = 5'(addr);
                    share_epoch = crossing_epoch[index];
                    share_long = 13'(value_long);
                    share_short = 13'(value_short);
                end else if (index % 7 != 3 && (index % 7 == 5 || $urandom_range(99) < 70)) begin
                    addr = pick_address(index, offset);
                    if (addr == leftover_addr[index] || addr == first_addr[index]) begin
                        addr = 5 + int'($urandom_range(17));
                    end
                    value_long = int'($urandom_range(8191));
                    value_short = int'($urandom_range(8191));
                    if (index % 7 == 5) begin
                        value_long = 8191;
                        value_short = 8191;
                        full_cell++;
                    end
                    note_coverage(index, offset, addr);
                    model_long[index][addr] += value_long;
                    model_short[index][addr] += value_short;
                    share_valid = 1'b1;
                    share_addr = 5'(addr);
                    share_epoch = crossing_epoch[index];
                    share_long = 13'(value_long);
                    share_short = 13'(value_short);
                end
            end
            for (int d = 2; d > 0; d--) begin
                history_valid[d] = history_valid[d - 1];
                history_addr[d] = history_addr[d - 1];
                history_epoch[d] = history_epoch[d - 1];
            end
            history_valid[0] = share_valid;
            history_addr[0] = share_valid ? int'(share_addr) : history_addr[0];
            history_epoch[0] = share_epoch;

            // Timer outputs seen by the other units
            if (crossings > 0 && crossing_live[crossings - 1] && crossing_start[crossings - 1] == now - 1) begin
                check(in_accept && cfg_apply && in_cyc == 5'd0, "crossing start");
                check(in_epoch == crossing_epoch[crossings - 1], "in_epoch");
            end
            index = -1;
            for (int i = 0; i < crossings; i++) begin
                if (crossing_live[i] && crossing_start[i] + 30 == now) begin
                    index = i;
                end
            end
            if (now > 0 && !rst_at[now - 1]) begin
                check(flush == (index >= 0), "flush");
                check(ready == (now - 1 - release_cycle >= 32 && now - 1 >= 40), "ready");
            end
            if (index >= 0) begin
                check(flush_epoch == crossing_epoch[index], "flush_epoch");
            end

            // Stream outputs
            index = expect_crossing[now];
            check(tile_valid == (index >= 0), "tile_valid");
            if (index >= 0) begin
                addr = expect_addr[now];
                check(tile == 5'(addr), "tile");
                check(tile_epoch == crossing_epoch[index], "tile_epoch");
                check(stream_long == 21'(model_long[index][addr]),
                      $sformatf("stream_long of crossing %0d address %0d: %0d, expected %0d",
                                index, addr, stream_long, model_long[index][addr]));
                check(stream_short == 21'(model_short[index][addr]),
                      $sformatf("stream_short of crossing %0d address %0d: %0d, expected %0d",
                                index, addr, stream_short, model_short[index][addr]));
                if (reset_cycle >= 0 && now > reset_cycle) begin
                    checked_after_reset++;
                end
                if (first_live[index] && crossing_live[index] && addr == first_addr[index]) begin
                    check(stream_long == 21'(first_long[index]) && stream_short == 21'(first_short[index]),
                          $sformatf("set %0d address %0d: crossing %0d streams %0d/%0d over a left-over word, expected its first share alone %0d/%0d",
                                    crossing_epoch[index][0], addr, index, stream_long, stream_short,
                                    first_long[index], first_short[index]));
                end
            end

            // Word written back by the first share over a left-over word
            for (int i = 0; i < crossings; i++) begin
                if (first_live[i] && crossing_live[i] && crossing_start[i] + first_offset[i] + 3 == now) begin
                    bit [45:0] word;
                    word = bank_word(crossing_epoch[i][0], first_addr[i]);
                    check(word == {crossing_epoch[i], 21'(first_long[i]), 21'(first_short[i])},
                          $sformatf("set %0d address %0d: the share of crossing %0d in its cycle %0d wrote tag %0d Et %0d/%0d, expected tag %0d and the share alone %0d/%0d",
                                    crossing_epoch[i][0], first_addr[i], i, first_offset[i],
                                    word[45:42], word[41:21], word[20:0],
                                    crossing_epoch[i], first_long[i], first_short[i]));
                end
            end

            // Scrubs of each whole stream have landed 63 cycles after its
            // crossing's cycle 0
            for (int i = 0; i + 2 < crossings; i++) begin
                if (crossing_live[i] && crossing_live[i + 2] && crossing_start[i] + 63 == now) begin
                    check_scrubbed(i);
                end
            end
        end

        // Hazard coverage
        for (int d = 1; d <= 3; d++) begin
            check(same_cell[d] >= 3, $sformatf("too few shares to one cell %0d cycles apart", d));
        end
        for (int i = 0; i < 3; i++) begin
            check(stream_forward[i] >= 3, $sformatf("stream forwarding case %0d not covered", i));
            check(scrub_overlap[i] >= 3, $sformatf("scrub overlap case %0d not covered", i));
        end
        check(hand_over >= 3, "too few shares to one cell across the set hand-over");
        check(full_cell >= 50, "no crossing with 25 full shares to one cell");
        check(checked_after_reset >= 250, "too few tiles checked after the core reset");
        check(crossings > AGE_LAST + 2, "the long pause of addresses 0 to 4 did not end");
        check(scrub_checks >= 100, "too few streams checked for their scrubs");
        check(leftover_cases[0] >= 8, "too few first reads of a left-over word at address 23 in cycle 8");
        check(leftover_cases[1] >= 8, "too few first reads of a left-over word at address 24 in cycle 8");
        check(leftover_cases[2] >= 8, "too few first reads of a left-over word at address 24 in cycle 9");

        $display("accum_bank: same cell 1/2/3 cycles apart %0d/%0d/%0d, hand-over %0d, stream forward %0d/%0d/%0d, scrub overlap %0d/%0d/%0d",
                 same_cell[1], same_cell[2], same_cell[3], hand_over,
                 stream_forward[0], stream_forward[1], stream_forward[2],
                 scrub_overlap[0], scrub_overlap[1], scrub_overlap[2]);
        $display("accum_bank: %0d streams checked for their scrubs", scrub_checks);
        $display("accum_bank: left-over words read first at address 23 cycle 8 / 24 cycle 8 / 24 cycle 9: %0d/%0d/%0d",
                 leftover_cases[0], leftover_cases[1], leftover_cases[2]);
        $display("accum_bank: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "accum_bank: FAIL");
        end
        $display("accum_bank: PASS");
        $finish;
    end

endmodule
