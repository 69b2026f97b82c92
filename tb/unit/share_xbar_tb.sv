// Unit testbench of the share crossbar against a cycle model of the share path rule.
module share_xbar_tb;

    parameter int SPLITS = 3;

    localparam int LANES = 2 * SPLITS;
    localparam int DEPTH = 24;
    localparam int FIRST_CROSSING = 20;

    // TRAFFIC KINDS
    localparam int RANDOM = 1;
    localparam int HEAVY = 2;
    localparam int HOT = 3;
    localparam int CONFLICT = 4;
    localparam int BALANCED_SAME = 5;
    localparam int BALANCED_SPLIT = 6;
    localparam int BALANCED_SHUFFLED = 7;
    localparam int LATE = 8;
    localparam int ONE_BANK = 9;
    localparam int EARLY_DROP = 10;
    localparam int LINK_FLOOD = 11;
    localparam int BANK_FILL = 12;
    localparam int FOLLOW = 13;
    localparam int ROW_TOWERS = 14;
    localparam int WINDOW_END = 15;
    localparam int ALL_LANES = 16;
    localparam int FULL_REFUSE = 17;
    localparam int WRAP = 18;
    localparam int BACKLOG = 19;
    localparam int NO_SPARE = 20;
    localparam int KINDS = 21;

    // Drops of the kinds with fixed banks, counted by hand from the rule. The
    // reference model's SharePath gives the same for one crossing of each
    // kind, alone and after a flood. A bank that is busy in every cycle 7 to
    // 31 of a crossing serves 25 of its shares and drops the others, whether
    // refused or flushed.
    localparam int ONE_BANK_DROPS = (SPLITS == 4) ? 175 : 125;    // 50 towers
    localparam int LINK_FLOOD_DROPS = (SPLITS == 4) ? 75 : 50;    // 25 towers
    localparam int BANK_FILL_DROPS = (SPLITS == 4) ? 79 : 53;     // 26 towers
    localparam int FULL_REFUSE_DROPS = (SPLITS == 4) ? 55 : 35;   // 10 cycles of all lanes
    localparam int WRAP_DROPS = 18;                               // 43 shares
    // Every bank of ALL_LANES takes 2 x SPLITS shares every eight cycles and
    // drains them before the next burst. Its last burst, in tower cycle 24 down
    // to 17, has 1 to 8 service cycles left: 5 + 0 + 0 + 0 + 1 + 2 + 3 + 4
    // shares lost at SPLITS 3, and 7 + 0 + 1 + 2 + 3 + 4 + 5 + 6 at SPLITS 4.
    localparam int ALL_LANES_DROPS = (SPLITS == 4) ? 28 : 15;
    // Link 0's cycle 24 tower leaves two shares for its bank with one service
    // cycle, and link 1 leaves four shares for one bank with two.
    localparam int WINDOW_END_DROPS = 3;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic test_en = 1'b0;

    always #5 clk = ~clk;

    // DEVICE UNDER TEST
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
    logic                    flush;
    logic [3:0]              flush_epoch;
    logic [7:0]              bank_valid;
    logic [7:0][4:0]         bank_addr;
    logic [7:0][3:0]         bank_epoch;
    logic [7:0][12:0]        bank_long;
    logic [7:0][12:0]        bank_short;
    logic                    drop_valid;
    logic [7:0]              drop_count;

    share_xbar #(
        .SPLITS (SPLITS)
    ) dut (
        .clk            (clk),
        .rst            (rst),
        .test_en        (test_en),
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

    // MODEL STATE
    typedef struct packed {
        logic        valid;
        logic [2:0]  bank;
        logic [4:0]  addr;
        logic [12:0] long_et;
        logic [12:0] short_et;
    } share_t;

    typedef struct packed {
        logic [15:0]         crossing;
        logic [4:0]          tower_cycle;
        logic [3:0]          epoch;
        share_t [SPLITS-1:0] share;
    } group_t;

    typedef struct packed {
        logic [15:0] crossing;
        logic [4:0]  tower_cycle;
        logic [3:0]  epoch;
        logic [4:0]  addr;
        logic [12:0] long_et;
        logic [12:0] short_et;
    } entry_t;

    entry_t bank_queue [8][$];
    int     tail [8];      // writes taken since the reset, modulo DEPTH
    int     drops [int];
    int     kind_of [int];
    int     load [int];    // shares by crossing, bank and tower cycle
    int     deepest [int]; // longest queue of a crossing after its writes

    bit     expect_valid [8];
    entry_t expect_entry [8];
    bit     expect_drop_valid;
    int     expect_drop_count;
    int     expect_drop_crossing;

    // COVERAGE OF THE RULE
    int refused_shares = 0;
    int flushed_shares = 0;
    int partial_refusals [LANES];  // cycles that take this many writes and refuse the rest
    int all_lanes_cycles = 0;
    int column_wraps = 0;
    int position_wraps = 0;
    int flush_writes = 0;
    int flush_room = 0;
    int last_cycle_served = 0;
    int three_for_one_bank = 0;
    int deep_within_rate = 0;
    int after_overflow = 0;
    int within_rate_crossings = 0;
    int zero_drop_crossings = 0;
    int kind_checked [KINDS];
    int served_shares = 0;
    int checked_drops = 0;
    int max_crossing_drops = 0;
    int errors = 0;

    // TIMELINE
    // A tower at crossing cycle c reaches the crossbar input in cycle c + 6.
    // The timer's flush comes in cycle 30, the bank flush in cycle 31 and the
    // drop count in cycle 32.
    int run_start;
    int run_first;
    int run_count;
    int run_stop;
    int cycle;

    function automatic int crossing_at(input int at);
        if (at < run_start || at >= run_start + 25 * run_count) begin
            return -1;
        end
        return run_first + (at - run_start) / 25;
    endfunction

    function automatic int crossing_start(input int n);
        return run_start + 25 * (n - run_first);
    endfunction

    // TRAFFIC
    int order [2][20];

    function automatic void shuffle_orders();
        for (int l = 0; l < 2; l++) begin
            for (int j = 0; j < 20; j++) begin
                order[l][j] = j;
            end
            for (int j = 19; j > 0; j--) begin
                int r;
                int swap;
                r = int'($urandom_range(j, 0));
                swap = order[l][j];
                order[l][j] = order[l][r];
                order[l][r] = swap;
            end
        end
    endfunction

    // Banks of a tower spread over a 2 x 2 block of cells at eta row e
    function automatic logic [2:0] block_bank(input int eta, input int split);
        int eta_row;
        int phi_col;
        eta_row = (eta + split / 2) % 4;
        phi_col = split % 2;
        return 3'(2 * eta_row + phi_col);
    endfunction

    // Kinds aimed at the bank queues, lane by lane in write order
    function automatic bit lane_share(input int kind, input int n, input int c, input int lane,
                                      output logic [2:0] bank);
        int base;
        int spread;
        int own;
        int other;
        bit valid;
        valid = 1'b0;
        bank = 3'(n);
        case (kind)
            ALL_LANES: begin
                valid = 1'b1;
                bank = 3'(n + 3 * c);
            end
            FULL_REFUSE: begin
                // Full after cycle 4, then gaps of 0 to 4 cycles, so that the
                // bursts find room for 1 to 5 shares
                valid = c inside {0, 1, 2, 3, 4, 5, 7, 10, 14, 19};
            end
            WRAP: begin
                // 18 shares fill the queue to 16, then bursts of five every
                // five cycles keep it between 15 and 20 and move the tail by
                // five positions, so the bursts start in every column
                valid = (c < 3 && lane < 6) || (c % 5 == 3 && lane < 5);
            end
            BACKLOG: begin
                // Cycles 0 to 3 name the bank that the crossing before used
                // three times per tower (24 shares, a backlog of 21). Then each
                // other bank takes one share per cycle, exactly the rate.
                base = n + 7;
                spread = (LANES < 7) ? LANES : 7;
                if (c < 4) begin
                    valid = lane % SPLITS < 3;
                    bank = 3'(base);
                end else begin
                    valid = lane < spread;
                    bank = 3'(base + 1 + (lane + c) % spread);
                end
            end
            NO_SPARE: begin
                // Bank 3 takes every lane in cycle 0 and one lane from cycle
                // 2 x SPLITS on, so it serves in every cycle 7 to 31 and the
                // cycle 24 share in cycle 31. The other lanes give each other
                // bank at most one share per cycle.
                own = (c >= LANES) ? c % LANES : -1;
                if (c == 0 || lane == own) begin
                    valid = 1'b1;
                    bank = 3'd3;
                end else begin
                    other = (own >= 0 && lane > own) ? lane - 1 : lane;
                    valid = other < 7;
                    bank = 3'(4 + (other + c) % 7);
                end
            end
            default: begin
                valid = 1'b0;
            end
        endcase
        return valid;
    endfunction

    function automatic bit make_group(input int kind, input int n, input int c, input int link,
                                      output group_t group);
        bit made;
        int hot_bank;
        int row_bank;
        logic [2:0] lane_bank;
        made = 1'b0;
        group.crossing = 16'(n);
        group.tower_cycle = 5'(c);
        group.epoch = 4'(n % 16);
        hot_bank = n % 8;
        for (int i = 0; i < SPLITS; i++) begin
            group.share[i].addr = 5'($urandom_range(24, 0));
            group.share[i].long_et = 13'($urandom);
            group.share[i].short_et = 13'($urandom);
            group.share[i].bank = 3'($urandom);
            group.share[i].valid = 1'b1;
        end
        case (kind)
            RANDOM: begin
                made = $urandom_range(99, 0) < 60;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].valid = $urandom_range(99, 0) < 80;
                end
            end
            HEAVY: begin
                made = 1'b1;
            end
            HOT: begin
                made = $urandom_range(99, 0) < 90;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(hot_bank + int'($urandom_range(1, 0)));
                end
            end
            CONFLICT: begin
                made = $urandom_range(99, 0) < 85;
                group.share[1].bank = group.share[0].bank;
                if (c % 2 == 1) begin
                    group.share[SPLITS-1].bank = group.share[0].bank;
                end
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(group.share[i].bank & 3'b011);
                end
            end
            BALANCED_SAME: begin
                made = c < 20;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = block_bank(c, i);
                end
            end
            BALANCED_SPLIT: begin
                made = 1'b1;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(4 * link + i);
                end
            end
            BALANCED_SHUFFLED: begin
                if (c == 0 && link == 0) begin
                    shuffle_orders();
                end
                made = c < 20;
                if (made) begin
                    for (int i = 0; i < SPLITS; i++) begin
                        group.share[i].bank = block_bank(order[link][c], i);
                    end
                end
            end
            LATE: begin
                made = c >= 12 || $urandom_range(99, 0) < 30;
            end
            ONE_BANK: begin
                made = 1'b1;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(hot_bank);
                end
            end
            EARLY_DROP: begin
                // Link 1 stops at a cycle set by the crossing while link 0
                // floods bank 5, which still holds leftovers at the flush
                made = link == 0 || c < 10 + n % 7;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'd5;
                    group.share[i].valid = link == 0 || i == 0;
                end
            end
            LINK_FLOOD: begin
                made = link == 0;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(hot_bank);
                end
            end
            BANK_FILL: begin
                made = (link == 0 && c < 20) || (link == 1 && c < 6);
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(hot_bank);
                end
            end
            FOLLOW: begin
                // The flooded bank of the crossing before, in cycles 0 and 1
                made = c < 2;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'((n + 7) % 8);
                end
            end
            ROW_TOWERS: begin
                // One-row towers over three columns: splits 0 and 2 in one
                // bank, split 1 in its phi neighbour
                made = c < 20;
                row_bank = 2 * ((c + 2 * link + n) % 4) + (c / 4 + link + n) % 2;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].valid = i < 3;
                    group.share[i].bank = 3'((i == 1) ? row_bank ^ 1 : row_bank);
                end
            end
            WINDOW_END: begin
                // Towers in cycles 23 and 24 that name one bank twice
                made = c >= 23;
                if (link == 0) begin
                    row_bank = (c == 23) ? hot_bank + 2 : hot_bank;
                end else begin
                    row_bank = hot_bank + 4;
                end
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].valid = i < 3;
                    group.share[i].bank = 3'((i == 1) ? row_bank + 1 : row_bank);
                end
            end
            ALL_LANES, FULL_REFUSE, WRAP, BACKLOG, NO_SPARE: begin
                made = 1'b1;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].valid = lane_share(kind, n, c, link * SPLITS + i, lane_bank);
                    group.share[i].bank = group.share[i].valid ? lane_bank : group.share[i].bank;
                end
            end
            default: begin
                made = 1'b0;
            end
        endcase

        // A tower without a share makes no group
        if (made) begin
            made = 1'b0;
            for (int i = 0; i < SPLITS; i++) begin
                made = made | group.share[i].valid;
            end
        end
        if (!made) begin
            for (int i = 0; i < SPLITS; i++) begin
                group.share[i].valid = 1'b0;
            end
        end
        return made;
    endfunction

    // INPUT DRIVE
    // Fields that carry no share (a group epoch without a group, the bank and
    // data of an invalid split, the flush epoch outside the flush) are random.
    bit     arrive_valid [2];
    group_t arrive_group [2];

    task automatic drive_inputs();
        for (int l = 0; l < 2; l++) begin
            int n;
            int c;
            arrive_valid[l] = 1'b0;
            n = crossing_at(cycle - 6);
            c = (cycle - 6 - run_start) % 25;
            if (n >= 0 && !rst && cycle < run_stop) begin
                arrive_valid[l] = make_group(kind_of[n], n, c, l, arrive_group[l]);
            end else begin
                void'(make_group(0, 0, 0, l, arrive_group[l]));
            end
            if (!arrive_valid[l]) begin
                arrive_group[l].epoch = 4'($urandom);
            end else begin
                for (int i = 0; i < SPLITS; i++) begin
                    if (arrive_group[l].share[i].valid) begin
                        int key;
                        key = n * 200 + 25 * int'(arrive_group[l].share[i].bank) + c;
                        load[key] = load.exists(key) ? load[key] + 1 : 1;
                    end
                end
            end
        end
        l0_grp_valid = arrive_valid[0];
        l1_grp_valid = arrive_valid[1];
        l0_grp_epoch = arrive_group[0].epoch;
        l1_grp_epoch = arrive_group[1].epoch;
        for (int i = 0; i < SPLITS; i++) begin
            l0_share_valid[i] = arrive_group[0].share[i].valid;
            l0_share_bank[i] = arrive_group[0].share[i].bank;
            l0_share_addr[i] = arrive_group[0].share[i].addr;
            l0_share_long[i] = arrive_group[0].share[i].long_et;
            l0_share_short[i] = arrive_group[0].share[i].short_et;
            l1_share_valid[i] = arrive_group[1].share[i].valid;
            l1_share_bank[i] = arrive_group[1].share[i].bank;
            l1_share_addr[i] = arrive_group[1].share[i].addr;
            l1_share_long[i] = arrive_group[1].share[i].long_et;
            l1_share_short[i] = arrive_group[1].share[i].short_et;
        end
        flush = 1'b0;
        flush_epoch = 4'($urandom);
        if (!rst && cycle < run_stop && crossing_at(cycle - 30) >= 0 && (cycle - 30 - run_start) % 25 == 0) begin
            flush = 1'b1;
            flush_epoch = 4'(crossing_at(cycle - 30) % 16);
        end
    endtask

    // RATE
    // For every bank and every tower cycle c, the towers of cycles c to 24
    // send at most 25 - c shares.
    function automatic bit within_rate(input int n);
        for (int k = 0; k < 8; k++) begin
            int sum;
            sum = 0;
            for (int c = 24; c >= 0; c--) begin
                int key;
                key = n * 200 + 25 * k + c;
                if (load.exists(key)) begin
                    sum += load[key];
                end
                if (sum > 25 - c) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // RULE MODEL
    // One call per cycle, with this cycle's crossbar input: service, then the
    // bank flush, then the writes in lane order.
    function automatic void count_drop(input int n);
        if (!drops.exists(n)) begin
            drops[n] = 0;
        end
        drops[n] = drops[n] + 1;
    endfunction

    task automatic model_step();
        int n;
        int left [8];
        bit flushed [8];
        int writes [8];
        int taken [8];
        int start [8];

        // a. service
        for (int k = 0; k < 8; k++) begin
            expect_valid[k] = bank_queue[k].size() > 0;
            if (expect_valid[k]) begin
                int offset;
                expect_entry[k] = bank_queue[k].pop_front();
                offset = cycle - crossing_start(int'(expect_entry[k].crossing));
                if (offset < 7 || offset > 31) begin
                    $display("ERROR cycle %0d model serves a share of crossing %0d in its cycle %0d", cycle,
                             expect_entry[k].crossing, offset);
                    errors++;
                end
                if (offset == 31 && expect_entry[k].tower_cycle == 5'd24) begin
                    last_cycle_served++;
                end
            end
            left[k] = bank_queue[k].size();
            flushed[k] = 1'b0;
        end

        // b. bank flush
        n = crossing_at(cycle - 31);
        expect_drop_valid = n >= 0 && (cycle - 31 - run_start) % 25 == 0;
        if (expect_drop_valid) begin
            for (int k = 0; k < 8; k++) begin
                for (int j = 0; j < bank_queue[k].size(); j++) begin
                    if (int'(bank_queue[k][j].crossing) != n) begin
                        $display("ERROR cycle %0d model queue %0d holds crossing %0d at the flush of %0d", cycle, k,
                                 bank_queue[k][j].crossing, n);
                        errors++;
                    end
                    count_drop(n);
                    flushed_shares++;
                    flushed[k] = 1'b1;
                end
                bank_queue[k].delete();
            end
            expect_drop_count = drops.exists(n) ? drops[n] : 0;
            expect_drop_crossing = n;
        end

        // c. write, link 0 then link 1, each in split order
        for (int k = 0; k < 8; k++) begin
            writes[k] = 0;
            taken[k] = 0;
            start[k] = tail[k];
        end
        for (int l = 0; l < 2; l++) begin
            int per_bank [8];
            per_bank = '{default: 0};
            if (arrive_valid[l]) begin
                for (int i = 0; i < SPLITS; i++) begin
                    if (arrive_group[l].share[i].valid) begin
                        entry_t entry;
                        int k;
                        k = int'(arrive_group[l].share[i].bank);
                        per_bank[k]++;
                        if (per_bank[k] == 3) begin
                            three_for_one_bank++;
                        end
                        entry.crossing = arrive_group[l].crossing;
                        entry.tower_cycle = arrive_group[l].tower_cycle;
                        entry.epoch = arrive_group[l].epoch;
                        entry.addr = arrive_group[l].share[i].addr;
                        entry.long_et = arrive_group[l].share[i].long_et;
                        entry.short_et = arrive_group[l].share[i].short_et;
                        writes[k]++;
                        if (bank_queue[k].size() < DEPTH) begin
                            bank_queue[k].push_back(entry);
                            taken[k]++;
                        end else begin
                            count_drop(int'(entry.crossing));
                            refused_shares++;
                        end
                    end
                end
            end
        end

        // Positions of the writes, for coverage of the write columns
        for (int k = 0; k < 8; k++) begin
            if (taken[k] > 0 && taken[k] < writes[k]) begin
                partial_refusals[taken[k]]++;
            end
            if (taken[k] == LANES) begin
                all_lanes_cycles++;
            end
            if (taken[k] >= 2 && start[k] % LANES + taken[k] > LANES) begin
                column_wraps++;
            end
            if (taken[k] >= 2 && start[k] + taken[k] > DEPTH) begin
                position_wraps++;
            end
            if (flushed[k] && taken[k] > 0) begin
                flush_writes++;
                if (left[k] + writes[k] > DEPTH) begin
                    flush_room++;
                end
            end
            tail[k] = (tail[k] + taken[k]) % DEPTH;
            if (bank_queue[k].size() > 0) begin
                int m;
                m = int'(bank_queue[k][0].crossing);
                if (!deepest.exists(m) || deepest[m] < bank_queue[k].size()) begin
                    deepest[m] = bank_queue[k].size();
                end
            end
        end
    endtask

    task automatic model_reset();
        for (int k = 0; k < 8; k++) begin
            bank_queue[k].delete();
            expect_valid[k] = 1'b0;
            tail[k] = 0;
        end
        expect_drop_valid = 1'b0;
    endtask

    // OUTPUT CHECK
    // Crossings are independent under the rule, so these kinds drop the same
    // number of shares whatever comes before them.
    function automatic int fixed_drops(input int kind);
        case (kind)
            BALANCED_SAME, BALANCED_SPLIT, FOLLOW, ROW_TOWERS, BACKLOG, NO_SPARE: return 0;
            ONE_BANK: return ONE_BANK_DROPS;
            LINK_FLOOD: return LINK_FLOOD_DROPS;
            BANK_FILL: return BANK_FILL_DROPS;
            WINDOW_END: return WINDOW_END_DROPS;
            ALL_LANES: return ALL_LANES_DROPS;
            FULL_REFUSE: return FULL_REFUSE_DROPS;
            WRAP: return WRAP_DROPS;
            default: return -1;
        endcase
    endfunction

    task automatic check_drops();
        int n;
        int kind;
        bit rate_met;
        n = expect_drop_crossing;
        kind = kind_of[n];
        rate_met = within_rate(n);
        checked_drops++;
        kind_checked[kind]++;
        if (expect_drop_count > max_crossing_drops) begin
            max_crossing_drops = expect_drop_count;
        end
        if (int'(drop_count) !== expect_drop_count) begin
            $display("ERROR crossing %0d of kind %0d drop count %0d, expected %0d", n, kind, drop_count,
                     expect_drop_count);
            errors++;
        end

        // Fixed figures
        if (fixed_drops(kind) >= 0 && (expect_drop_count != fixed_drops(kind) || int'(drop_count) != fixed_drops(kind))) begin
            $display("ERROR crossing %0d of kind %0d dropped %0d shares (model %0d), expected %0d", n, kind,
                     drop_count, expect_drop_count, fixed_drops(kind));
            errors++;
        end
        if (fixed_drops(kind) == 0 && !rate_met) begin
            $display("ERROR crossing %0d of kind %0d is over the rate", n, kind);
            errors++;
        end

        // Within the rate nothing is dropped
        if (rate_met) begin
            within_rate_crossings++;
            if (expect_drop_count != 0 || drop_count != 8'd0) begin
                $display("ERROR crossing %0d of kind %0d is within the rate and dropped %0d shares (model %0d)", n,
                         kind, drop_count, expect_drop_count);
                errors++;
            end
            if (deepest.exists(n) && deepest[n] >= 21) begin
                deep_within_rate++;
            end
            if (n > run_first && drops.exists(n - 1) && drops[n - 1] > 0) begin
                after_overflow++;
            end
        end
        if (expect_drop_count == 0) begin
            zero_drop_crossings++;
        end
    endtask

    task automatic check_outputs();
        for (int k = 0; k < 8; k++) begin
            if (bank_valid[k] !== expect_valid[k]) begin
                $display("ERROR cycle %0d bank %0d valid %b, expected %b", cycle, k, bank_valid[k], expect_valid[k]);
                errors++;
            end else if (expect_valid[k]) begin
                served_shares++;
                if (bank_addr[k] !== expect_entry[k].addr || bank_epoch[k] !== expect_entry[k].epoch
                    || bank_long[k] !== expect_entry[k].long_et || bank_short[k] !== expect_entry[k].short_et) begin
                    $display("ERROR cycle %0d bank %0d share %h/%h/%h/%h, expected %h/%h/%h/%h", cycle, k,
                             bank_epoch[k], bank_addr[k], bank_long[k], bank_short[k], expect_entry[k].epoch,
                             expect_entry[k].addr, expect_entry[k].long_et, expect_entry[k].short_et);
                    errors++;
                end
            end
        end
        if (drop_valid !== expect_drop_valid) begin
            $display("ERROR cycle %0d drop_valid %b, expected %b", cycle, drop_valid, expect_drop_valid);
            errors++;
        end else if (expect_drop_valid) begin
            check_drops();
        end
    endtask

    // SCHEDULE
    // Crossing kinds in slots of eight. A crossing of FOLLOW or BACKLOG needs
    // the bank that the flood before it left full, in the flush cycle.
    int mixed_kind [20] = '{RANDOM, HEAVY, HOT, CONFLICT, BALANCED_SAME, BALANCED_SPLIT, BALANCED_SHUFFLED, LATE,
                            ONE_BANK, EARLY_DROP, LINK_FLOOD, BANK_FILL, FOLLOW, ROW_TOWERS, WINDOW_END, ALL_LANES,
                            FULL_REFUSE, WRAP, BACKLOG, NO_SPARE};
    int flood_kind [6] = '{ONE_BANK, LINK_FLOOD, BANK_FILL, ALL_LANES, FULL_REFUSE, WRAP};
    int queue_kind [4] = '{ALL_LANES, FULL_REFUSE, WRAP, NO_SPARE};

    task automatic plan_run(input int first, input int count, input int offset);
        for (int n = first; n < first + count; n++) begin
            bit odd;
            odd = (n - first) % 2 == 1;
            case (((n - first) / 8 + offset) % 21)
                0: kind_of[n] = RANDOM;
                1: kind_of[n] = BALANCED_SAME;
                2: kind_of[n] = HEAVY;
                3: kind_of[n] = BALANCED_SPLIT;
                4: kind_of[n] = HOT;
                5: kind_of[n] = CONFLICT;
                6: kind_of[n] = BALANCED_SHUFFLED;
                7: kind_of[n] = LATE;
                8: kind_of[n] = mixed_kind[$urandom_range(19, 0)];
                9: kind_of[n] = ONE_BANK;
                10: kind_of[n] = EARLY_DROP;
                11: kind_of[n] = ((n % 2) == 0) ? HEAVY : RANDOM;
                12: kind_of[n] = odd ? FOLLOW : flood_kind[$urandom_range(5, 0)];
                13: kind_of[n] = ROW_TOWERS;
                14: kind_of[n] = odd ? FOLLOW : WINDOW_END;
                15: kind_of[n] = ALL_LANES;
                16: kind_of[n] = odd ? BACKLOG : FULL_REFUSE;
                17: kind_of[n] = odd ? BACKLOG : flood_kind[$urandom_range(5, 0)];
                18: kind_of[n] = NO_SPARE;
                19: kind_of[n] = WRAP;
                default: kind_of[n] = odd ? FOLLOW : queue_kind[$urandom_range(3, 0)];
            endcase
        end
    endtask

    int reset_from;
    int reset_to;

    task automatic run_cycles(input int last);
        while (cycle < last) begin
            @(negedge clk);
            cycle++;
            check_outputs();
            rst = cycle >= reset_from && cycle < reset_to;
            drive_inputs();
            if (rst) begin
                model_reset();
            end else begin
                model_step();
            end
        end
    endtask

    initial begin
        int seed;
        int reset_cycle;
        bit missed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        partial_refusals = '{default: 0};
        kind_checked = '{default: 0};
        cycle = 0;
        model_reset();
        l0_grp_valid = 1'b0;
        l1_grp_valid = 1'b0;
        l0_share_valid = '0;
        l1_share_valid = '0;
        flush = 1'b0;

        // First run, cut by a core reset in the middle of a crossing
        run_start = FIRST_CROSSING;
        run_first = 0;
        run_count = 200;
        plan_run(run_first, run_count, 0);
        reset_cycle = run_start + 25 * 190 + 13;
        reset_from = reset_cycle;
        reset_to = reset_cycle + 16;
        run_stop = reset_cycle;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        run_cycles(reset_to);

        // Second run after the reset
        run_start = reset_cycle + 16 + 3;
        run_first = 1000;
        run_count = 180;
        run_stop = run_start + 25 * run_count + 40;
        plan_run(run_first, run_count, seed % 21);
        run_cycles(run_stop + 5);

        $display("crossings checked %0d, within the rate %0d, with no drop %0d, largest drop count %0d", checked_drops,
                 within_rate_crossings, zero_drop_crossings, max_crossing_drops);
        $display("shares served %0d, refused %0d, flushed %0d", served_shares, refused_shares, flushed_shares);
        $display("writes over the last column %0d, over position 23 %0d, all lanes to one bank %0d", column_wraps,
                 position_wraps, all_lanes_cycles);
        $write("cycles that take 1 to %0d writes and refuse the rest:", LANES - 1);
        for (int m = 1; m < LANES; m++) begin
            $write(" %0d", partial_refusals[m]);
        end
        $display("");
        $display("flush cycles with writes to the flushed queue %0d, of them refused without the flush %0d",
                 flush_writes, flush_room);
        $display("cycle 24 shares served in cycle 31 %0d, backlogs of 21 within the rate %0d", last_cycle_served,
                 deep_within_rate);
        $display("crossings within the rate after an overflow %0d, a link with three shares for one bank %0d",
                 after_overflow, three_for_one_bank);

        missed = refused_shares == 0 || flushed_shares == 0 || column_wraps == 0 || position_wraps == 0
                 || all_lanes_cycles == 0 || flush_writes == 0 || flush_room == 0 || last_cycle_served == 0
                 || deep_within_rate == 0 || after_overflow < 4 || zero_drop_crossings < 10
                 || three_for_one_bank == 0;
        for (int m = 1; m < 6; m++) begin
            missed = missed || partial_refusals[m] == 0;
        end
        for (int kind = 1; kind < KINDS; kind++) begin
            if (kind_checked[kind] == 0) begin
                $display("ERROR no crossing of kind %0d was checked", kind);
                missed = 1'b1;
            end
        end
        if (missed) begin
            $display("ERROR traffic did not reach every case of the rule");
            errors++;
        end
        if (errors != 0) begin
            $display("FAIL share_xbar_tb SPLITS=%0d seed=%0d: %0d errors", SPLITS, seed, errors);
            $fatal(1);
        end
        $display("PASS share_xbar_tb SPLITS=%0d seed=%0d", SPLITS, seed);
        $finish;
    end

endmodule
