// Unit testbench of one accumulator bank and the crossing timer across tower_bx restarts.
module bank_restart_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int FIRST_BX = 60;
    localparam int WARM_CROSSINGS = 6;
    localparam int LEAD_CROSSINGS = 4;
    localparam int QUIET_CROSSINGS = 32;
    localparam int RESTART_CASES = 25;
    localparam int IN_FLIGHT_CASES = 3;
    localparam int CASES = RESTART_CASES + IN_FLIGHT_CASES;
    localparam int MAX_CROSSINGS = 1300;
    localparam int SPAN = 33000;
    localparam int QUIET_WORDS = 6;

    // Bank timing in cycles after a crossing's cycle 0, as the crossbar
    // delivers it: a tower's share reaches the bank eight cycles after the
    // tower, and stream word a leaves the bank 35 + a cycles after cycle 0
    localparam int SHARE_DELAY = 8;
    localparam int STREAM_DELAY = 35;

    // A crossing's scrubs have landed 63 cycles after its cycle 0, before the
    // next stream of its set starts
    localparam int SCRUB_DONE = 63;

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

    // SCHEDULE
    bit        bx_at [SPAN];
    bit        share_at [SPAN];
    bit [4:0]  share_addr_at [SPAN];
    bit [3:0]  share_epoch_at [SPAN];
    bit [12:0] share_long_at [SPAN];
    bit [12:0] share_short_at [SPAN];
    int        expect_crossing [SPAN];
    int        expect_addr [SPAN];
    bit        unchecked_at [SPAN];
    int        scrub_check_at [SPAN];
    int        stale_count_at [SPAN];

    int        crossing_start [MAX_CROSSINGS];
    int        crossing_length [MAX_CROSSINGS];
    bit        crossing_undefined [MAX_CROSSINGS];
    int        crossing_case [MAX_CROSSINGS];
    int        model_long [MAX_CROSSINGS][25];
    int        model_short [MAX_CROSSINGS][25];
    int        crossings = 0;
    int        next_start = FIRST_BX;

    // Quiet words of each case and set, written by one crossing only
    bit        quiet [CASES][2][25];
    int        quiet_writer [CASES][2];
    int        restart_cycle [CASES];

    // HAZARD COVERAGE
    int        stale_words [CASES];
    int        in_flight_words [CASES];
    int        scrub_checks = 0;
    int        quiet_reads = 0;

    // The epoch count starts again at the first crossing after the core reset
    int        reset_from = -1;
    int        reset_index = MAX_CROSSINGS;
    int        reset_stale_words = 0;

    function automatic bit [3:0] epoch_of(input int index);
        return (index >= reset_index) ? 4'(index - reset_index) : 4'(index);
    endfunction

    function automatic int set_of(input int index);
        return index % 2;
    endfunction

    // One share at the bank, from the crossing's tower in cycle t
    task automatic place_share(input int index, input int t, input int addr, input int value_long,
                               input int value_short);
        int cycle;
        cycle = crossing_start[index] + t + SHARE_DELAY;
        if (share_at[cycle]) begin
            $fatal(1, "two shares planned for cycle %0d", cycle);
        end
        share_at[cycle] = 1'b1;
        share_addr_at[cycle] = 5'(addr);
        share_epoch_at[cycle] = epoch_of(index);
        share_long_at[cycle] = 13'(value_long);
        share_short_at[cycle] = 13'(value_short);
        model_long[index][addr] += value_long;
        model_short[index][addr] += value_short;
    endtask

    // A quiet word gets Et in one field or both, never zero
    task automatic quiet_value(input int number, output int value_long, output int value_short);
        value_long = 1 + int'($urandom_range(8190));
        value_short = 1 + int'($urandom_range(8190));
        if (number % 3 == 0) begin
            value_short = 0;
        end else if (number % 3 == 1) begin
            value_long = 0;
        end
    endtask

    function automatic int busy_address(input int case_index, input int set, input int previous);
        int addr;
        if (previous >= 0 && (case_index < 0 || !quiet[case_index][set][previous]) && $urandom_range(99) < 30) begin
            return previous;
        end
        do begin
            addr = int'($urandom_range(24));
        end while (case_index >= 0 && quiet[case_index][set][addr]);
        return addr;
    endfunction

    // Crossing with its tower_bx, or started by the block itself
    function automatic int add_crossing(input int length, input bit with_bx, input int case_index);
        int index;
        index = crossings;
        crossings++;
        crossing_start[index] = next_start;
        crossing_length[index] = length;
        crossing_undefined[index] = 1'b0;
        crossing_case[index] = case_index;
        for (int a = 0; a < 25; a++) begin
            model_long[index][a] = 0;
            model_short[index][a] = 0;
        end
        bx_at[next_start] = with_bx;
        next_start += length;
        return index;
    endfunction

    // Shares of one crossing: the quiet words it owns at the tower cycles
    // given, the rest of its towers to busy words of its set
    task automatic add_traffic(input int index, input int case_index, input int percent,
                               input int quiet_cycle [25]);
        int set;
        int previous;
        int addr;
        int value_long;
        int value_short;
        bit taken [25];
        set = set_of(index);
        previous = -1;
        for (int t = 0; t < 25; t++) begin
            taken[t] = 1'b0;
        end
        for (int a = 0; a < 25; a++) begin
            if (quiet_cycle[a] >= 0) begin
                quiet_value(a + index, value_long, value_short);
                place_share(index, quiet_cycle[a], a, value_long, value_short);
                taken[quiet_cycle[a]] = 1'b1;
            end
        end
        for (int t = 0; t < crossing_length[index]; t++) begin
            if (!taken[t] && $urandom_range(99) < percent) begin
                addr = busy_address(case_index, set, previous);
                value_long = int'($urandom_range(8191));
                value_short = int'($urandom_range(8191));
                place_share(index, t, addr, value_long, value_short);
                previous = addr;
            end
        end
    endtask

    task automatic plain_crossing(input int case_index, input int percent);
        int index;
        int none [25];
        for (int a = 0; a < 25; a++) begin
            none[a] = -1;
        end
        index = add_crossing(25, 1'b1, case_index);
        add_traffic(index, case_index, percent, none);
    endtask

    // Quiet words of one set at distinct random tower cycles below the
    // crossing's length, with at least two at or above the restart cycle,
    // where the next window of the set steals the stream's reads and writes
    task automatic pick_quiet(input int case_index, input int set, input int length, input int restart,
                              output int quiet_cycle [25]);
        int count;
        int addr;
        int t;
        bit cycle_used [25];
        for (int a = 0; a < 25; a++) begin
            quiet_cycle[a] = -1;
            cycle_used[a] = 1'b0;
        end
        count = (length < QUIET_WORDS) ? length : QUIET_WORDS;
        for (int n = 0; n < count; n++) begin
            do begin
                if (n < 2 && restart > 0 && n <= 24 - restart) begin
                    addr = restart + int'($urandom_range(24 - restart));
                end else begin
                    addr = int'($urandom_range(24));
                end
            end while (quiet[case_index][set][addr]);
            do begin
                t = int'($urandom_range(length - 1));
            end while (cycle_used[t]);
            quiet[case_index][set][addr] = 1'b1;
            quiet_cycle[addr] = t;
            cycle_used[t] = 1'b1;
        end
    endtask

    // A case writes quiet words in crossings X - 1 and X. A restart case cuts
    // X short at cycle k with a tower_bx. The case for cycle 0 withholds
    // tower_bx at X and sends it again in phase, so it restarts nothing. The
    // in-flight cases give each quiet word its only write in tower cycle 23
    // or 24, still in flight when the stream reads the word.
    task automatic add_case(input int case_index);
        int k;
        int variant;
        int leading;
        int cut;
        int restarted;
        int set_leading;
        int set_cut;
        int quiet_leading [25];
        int quiet_cut [25];
        bit in_flight;
        bit is_restart;

        k = (case_index < RESTART_CASES) ? case_index : 0;
        is_restart = (k != 0);
        in_flight = !is_restart;
        variant = (case_index == 0) ? 0 : case_index - RESTART_CASES + 1;
        restart_cycle[case_index] = k;
        set_leading = (crossings + LEAD_CROSSINGS) % 2;
        set_cut = 1 - set_leading;

        // Quiet words
        if (in_flight) begin
            for (int a = 0; a < 25; a++) begin
                quiet_leading[a] = -1;
                quiet_cut[a] = -1;
            end
            case (variant)
                0: begin
                    quiet_leading[0] = 24;
                    quiet_cut[0] = 23;
                    quiet_cut[1] = 24;
                end
                1: begin
                    quiet_leading[0] = 23;
                    quiet_leading[1] = 24;
                    quiet_cut[0] = 24;
                end
                2: begin
                    quiet_leading[1] = 24;
                    quiet_cut[0] = 23;
                end
                default: begin
                    quiet_leading[0] = 24;
                    quiet_cut[1] = 24;
                end
            endcase
            for (int a = 0; a < 25; a++) begin
                quiet[case_index][set_leading][a] = (quiet_leading[a] >= 0);
                quiet[case_index][set_cut][a] = (quiet_cut[a] >= 0);
                if (a < 2) begin
                    in_flight_words[case_index] += int'(quiet_leading[a] >= 23) + int'(quiet_cut[a] >= 23);
                end
            end
        end else begin
            pick_quiet(case_index, set_leading, 25, k, quiet_leading);
            pick_quiet(case_index, set_cut, k, k, quiet_cut);
        end

        for (int n = 0; n < LEAD_CROSSINGS; n++) begin
            plain_crossing(case_index, 80);
        end

        leading = add_crossing(25, 1'b1, case_index);
        cut = add_crossing(is_restart ? k : 25, case_index != 0, case_index);
        quiet_writer[case_index][set_leading] = leading;
        quiet_writer[case_index][set_cut] = cut;
        add_traffic(leading, case_index, 90, quiet_leading);
        add_traffic(cut, case_index, 90, quiet_cut);

        // The next window of each set takes a share in every cycle
        restarted = crossings;
        plain_crossing(case_index, 100);
        plain_crossing(case_index, 100);

        // Undefined after a restart: the crossing before the one cut, the
        // one cut and the two after it
        if (is_restart) begin
            crossing_undefined[leading] = 1'b1;
            crossing_undefined[cut] = 1'b1;
            crossing_undefined[restarted] = 1'b1;
            crossing_undefined[restarted + 1] = 1'b1;
        end

        // Sixteen crossings of each set without a write to a quiet word
        for (int n = 0; n < QUIET_CROSSINGS; n++) begin
            plain_crossing(case_index, 80);
        end
    endtask

    // A core reset in the stream of a crossing of epoch 0 whose words all
    // hold Et. The sweep must clear them before the first crossing after the
    // reset, which has epoch 0 again.
    task automatic add_reset_case();
        int streamed;
        int following;
        while (epoch_of(crossings) != 4'd0) begin
            plain_crossing(-1, 80);
        end
        streamed = add_crossing(25, 1'b1, -1);
        for (int t = 0; t < 25; t++) begin
            place_share(streamed, t, t, 1 + int'($urandom_range(8190)), 1 + int'($urandom_range(8190)));
        end
        following = add_crossing(25, 1'b1, -1);
        crossing_undefined[streamed] = 1'b1;
        crossing_undefined[following] = 1'b1;
        reset_from = crossing_start[following] + 15;
        next_start = reset_from + 16 + 40;
        reset_index = crossings;
        for (int n = 0; n < 20; n++) begin
            plain_crossing(-1, 80);
        end
    endtask

    // Expected stream, the windows to leave alone and the check times
    task automatic plan_checks();
        int start;
        for (int index = 0; index < crossings; index++) begin
            start = crossing_start[index];
            if (crossing_undefined[index]) begin
                for (int t = start + 30; t < start + STREAM_DELAY + 30; t++) begin
                    unchecked_at[t] = 1'b1;
                end
            end else begin
                for (int a = 0; a < 25; a++) begin
                    expect_crossing[start + STREAM_DELAY + a] = index;
                    expect_addr[start + STREAM_DELAY + a] = a;
                end
                if (index + 2 < crossings) begin
                    scrub_check_at[start + SCRUB_DONE] = index;
                end
            end
        end
    endtask

    // Quiet words of one set that still hold Et under their writer's tag
    // when the next stream of the set begins
    task automatic count_stale(input int case_index, input int set);
        int writer;
        bit [45:0] word;
        writer = quiet_writer[case_index][set];
        for (int a = 0; a < 25; a++) begin
            if (quiet[case_index][set][a]) begin
                word = (set == 0) ? u_bank.u_set0.u_mem.memory[a] : u_bank.u_set1.u_mem.memory[a];
                if (word[45:42] == epoch_of(writer) && word[41:0] != 42'd0) begin
                    stale_words[case_index]++;
                end
            end
        end
    endtask

    // After a whole stream, no word of the set holds Et unless the next
    // window of the set has written it
    task automatic check_scrubbed(input int index);
        bit [45:0] word;
        int set;
        set = set_of(index);
        for (int a = 0; a < 25; a++) begin
            word = (set == 0) ? u_bank.u_set0.u_mem.memory[a] : u_bank.u_set1.u_mem.memory[a];
            check(word[41:0] == 42'd0 || word[45:42] == epoch_of(index + 2),
                  $sformatf("word %0d of set %0d holds Et %0h under tag %0d after the stream of crossing %0d (case %0d)",
                            a, set, word[41:0], word[45:42], index, crossing_case[index]));
        end
        scrub_checks++;
    endtask

    initial begin
        int seed;
        int index;
        int addr;
        int writer;
        bit outputs_only;
        bit hazard_short;

        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        outputs_only = $test$plusargs("outputs_only");

        for (int t = 0; t < SPAN; t++) begin
            bx_at[t] = 1'b0;
            share_at[t] = 1'b0;
            expect_crossing[t] = -1;
            unchecked_at[t] = 1'b0;
            scrub_check_at[t] = -1;
            stale_count_at[t] = -1;
        end
        for (int c = 0; c < CASES; c++) begin
            stale_words[c] = 0;
            in_flight_words[c] = 0;
            for (int set = 0; set < 2; set++) begin
                for (int a = 0; a < 25; a++) begin
                    quiet[c][set][a] = 1'b0;
                end
            end
        end

        // Warm-up crossings write every word of both sets
        for (int n = 0; n < WARM_CROSSINGS; n++) begin
            plain_crossing(-1, 90);
        end
        for (int c = 0; c < CASES; c++) begin
            add_case(c);
        end
        add_reset_case();
        plain_crossing(-1, 0);
        plain_crossing(-1, 0);
        plain_crossing(-1, 0);
        if (next_start + 100 > SPAN || crossings > MAX_CROSSINGS) begin
            $fatal(1, "schedule needs %0d cycles and %0d crossings", next_start + 100, crossings);
        end
        plan_checks();

        // The block goes on with crossings of its own after the last tower_bx
        for (int t = next_start + 30; t < SPAN; t++) begin
            unchecked_at[t] = 1'b1;
        end
        // Each set just before its first stream after the disturbed ones,
        // which starts reading 33 cycles after cycle 0
        for (int c = 0; c < CASES; c++) begin
            for (int set = 0; set < 2; set++) begin
                writer = quiet_writer[c][set];
                stale_count_at[crossing_start[writer + 2] + 34] = 2 * c + set;
            end
        end

        rst = 1'b1;
        tower_bx = 1'b0;
        cfg_ready = 1'b1;
        share_valid = 1'b0;
        share_addr = 5'd0;
        share_epoch = 4'd0;
        share_long = 13'd0;
        share_short = 13'd0;

        @(posedge clk);

        for (now = 0; now < next_start + 100; now++) begin
            @(negedge clk);

            rst = (now < 10) || (now >= reset_from && now < reset_from + 16);

            // Words of the cut stream that the sweep must clear
            if (now == reset_from + 16) begin
                for (int a = 0; a < 25; a++) begin
                    reset_stale_words += int'(u_bank.u_set0.u_mem.memory[a][41:0] != 42'd0);
                end
            end
            tower_bx = bx_at[now];
            share_valid = share_at[now];
            share_addr = share_addr_at[now];
            share_epoch = share_epoch_at[now];
            share_long = share_long_at[now];
            share_short = share_short_at[now];

            // Stream outputs
            index = expect_crossing[now];
            if (index >= 0) begin
                addr = expect_addr[now];
                check(tile_valid && tile == 5'(addr) && tile_epoch == epoch_of(index),
                      $sformatf("tile of crossing %0d address %0d", index, addr));
                check(stream_long == 21'(model_long[index][addr]) && stream_short == 21'(model_short[index][addr]),
                      $sformatf("crossing %0d (case %0d) address %0d set %0d: %0d/%0d, expected %0d/%0d",
                                index, crossing_case[index], addr, set_of(index), stream_long, stream_short,
                                model_long[index][addr], model_short[index][addr]));
                if (crossing_case[index] >= 0 && quiet[crossing_case[index]][set_of(index)][addr]
                    && index > quiet_writer[crossing_case[index]][set_of(index)]) begin
                    quiet_reads++;
                end
            end else if (!unchecked_at[now]) begin
                check(!tile_valid, "tile_valid outside a stream");
            end

            if (stale_count_at[now] >= 0) begin
                count_stale(stale_count_at[now] / 2, stale_count_at[now] % 2);
            end
            if (scrub_check_at[now] >= 0 && !outputs_only) begin
                check_scrubbed(scrub_check_at[now]);
            end
        end

        // Hazard coverage: every restart case left a quiet word with Et
        // under its writer's tag for a later stream to clear
        hazard_short = 1'b0;
        for (int c = 1; c < RESTART_CASES; c++) begin
            if (stale_words[c] == 0) begin
                hazard_short = 1'b1;
                $display("restart in cycle %0d left no quiet word with Et", restart_cycle[c]);
            end
        end
        check(!hazard_short, "a restart case did not disturb a stream");
        check(reset_stale_words >= 10, $sformatf("only %0d words held Et at the end of the core reset",
                                                 reset_stale_words));
        for (int c = 0; c < CASES; c++) begin
            if (restart_cycle[c] == 0) begin
                check(in_flight_words[c] >= 2, $sformatf("case %0d has no word written in flight", c));
            end
        end
        check(quiet_reads >= 2000, $sformatf("only %0d reads of quiet words", quiet_reads));

        $write("bank_restart: quiet words with Et left by the restart in cycle 1 to 24:");
        for (int c = 1; c < RESTART_CASES; c++) begin
            $write(" %0d", stale_words[c]);
        end
        $display("");
        $display("bank_restart: %0d crossings, %0d quiet word reads, %0d scrub checks, %0d words for the sweep",
                 crossings, quiet_reads, scrub_checks, reset_stale_words);
        if (outputs_only) begin
            $display("bank_restart: outputs only, the file words were not checked after each stream");
        end
        $display("bank_restart: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "bank_restart: FAIL");
        end
        $display("bank_restart: PASS");
        $finish;
    end

endmodule
