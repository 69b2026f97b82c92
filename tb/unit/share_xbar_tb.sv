// Unit testbench of the share crossbar against a cycle model of the share path rule.
module share_xbar_tb;

    parameter int SPLITS = 4;

    localparam int TOWER_DEPTH = 20;
    localparam int BANK_DEPTH = 16;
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

    // Drops of the kinds with fixed banks, from the reference model's
    // run_crossings on one crossing of the same towers and banks at SPLITS 3
    // and 4. Under the earlier crossbar rule, without the held share, the
    // model gave the same first three and 44 and 6 for the last two.
    localparam int ONE_BANK_DROPS = (SPLITS == 4) ? 175 : 125;
    localparam int LINK_FLOOD_DROPS = (SPLITS == 4) ? 75 : 50;
    localparam int BANK_FILL_DROPS = (SPLITS == 4) ? 79 : 53;
    localparam int ROW_TOWERS_DROPS = 0;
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
        logic        pending;
        logic [2:0]  bank;
        logic [4:0]  addr;
        logic [12:0] long_et;
        logic [12:0] short_et;
    } model_share_t;

    typedef struct packed {
        logic [15:0]               crossing;
        logic [3:0]                epoch;
        model_share_t [SPLITS-1:0] share;
    } model_group_t;

    typedef struct packed {
        logic [15:0] crossing;
        logic [3:0]  epoch;
        logic [4:0]  addr;
        logic [12:0] long_et;
        logic [12:0] short_et;
    } bank_entry_t;

    typedef struct packed {
        logic        valid;
        logic [2:0]  bank;
        bank_entry_t entry;
    } held_share_t;

    model_group_t tower_queue [2][$];
    held_share_t  held [2];
    bank_entry_t  bank_queue [8][$];
    int           drops [int];
    int           kind_of [int];

    bit           expect_valid [8];
    bank_entry_t  expect_entry [8];
    bit           expect_drop_valid;
    int           expect_drop_count;
    int           expect_drop_crossing;

    // COVERAGE OF THE RULE
    int tower_full_drops = 0;
    int bank_full_drops = 0;
    int tower_flush_drops = 0;
    int bank_flush_drops = 0;
    int same_bank_holds = 0;
    int three_for_one_bank = 0;
    int held_made = 0;
    int held_with_group = 0;
    int held_takes_bank = 0;
    int held_alone = 0;
    int held_flush_drops = 0;
    int next_after_tower_flush = 0;
    int next_kept_at_bank_flush = 0;
    int max_crossing_drops = 0;
    int zero_drop_crossings = 0;
    int follow_crossings = 0;
    int row_crossings = 0;
    int flood_crossings = 0;
    int served_shares = 0;
    int errors = 0;
    int checked_flushes = 0;

    // TIMELINE
    // A tower at crossing cycle c reaches the crossbar input in cycle c + 6.
    // Crossing n's tower flush comes in its cycle 30, its bank flush in cycle
    // 31, and its drop count in cycle 32.
    int run_start;
    int run_first;
    int run_count;
    int run_stop;
    int cycle;

    function automatic int crossing_at(input int tower_cycle);
        if (tower_cycle < run_start || tower_cycle >= run_start + 25 * run_count) begin
            return -1;
        end
        return run_first + (tower_cycle - run_start) / 25;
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

    function automatic bit make_group(input int kind, input int n, input int c, input int link,
                                      output model_group_t group);
        bit made;
        int hot_bank;
        int row_bank;
        made = 1'b0;
        group = '0;
        group.crossing = 16'(n);
        group.epoch = 4'(n % 16);
        hot_bank = n % 8;
        for (int i = 0; i < SPLITS; i++) begin
            group.share[i].addr = 5'($urandom_range(24, 0));
            group.share[i].long_et = 13'($urandom);
            group.share[i].short_et = 13'($urandom);
            group.share[i].bank = 3'($urandom);
            group.share[i].pending = 1'b1;
        end
        case (kind)
            RANDOM: begin
                made = $urandom_range(99, 0) < 60;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].pending = $urandom_range(99, 0) < 80;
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
                    group.share[i].pending = 1'b1;
                end
            end
            EARLY_DROP: begin
                // Link 1 fills the bank queue to a level set by the crossing
                // and then goes quiet, so the queue still holds leftovers when
                // the next crossing's first shares for it are issued.
                made = link == 0 || c < 10 + n % 7;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'd5;
                    group.share[i].pending = link == 0 || i == 0;
                end
            end
            LINK_FLOOD: begin
                made = link == 0;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(hot_bank);
                    group.share[i].pending = 1'b1;
                end
            end
            BANK_FILL: begin
                made = (link == 0 && c < 20) || (link == 1 && c < 6);
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'(hot_bank);
                    group.share[i].pending = 1'b1;
                end
            end
            FOLLOW: begin
                // The flooded bank of the crossing before, in cycles 0 and 1
                made = c < 2;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].bank = 3'((n + 7) % 8);
                    group.share[i].pending = 1'b1;
                end
            end
            ROW_TOWERS: begin
                // One-row towers over three columns: splits 0 and 2 in one
                // bank, split 1 in its phi neighbour. Consecutive towers of a
                // link lie in different eta rows, so only the held share
                // keeps a link at one tower per cycle.
                made = c < 20;
                row_bank = 2 * ((c + 2 * link + n) % 4) + (c / 4 + link + n) % 2;
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].pending = i < 3;
                    group.share[i].bank = 3'((i == 1) ? row_bank ^ 1 : row_bank);
                end
            end
            WINDOW_END: begin
                // Towers in cycles 23 and 24 that name one bank twice. On link
                // 0 the second tower's held share is dropped by the tower
                // flush. On link 1 the first tower's held share takes the bank
                // that the second wants twice, so that group is flushed.
                made = c >= 23;
                if (link == 0) begin
                    row_bank = (c == 23) ? hot_bank + 2 : hot_bank;
                end else begin
                    row_bank = hot_bank + 4;
                end
                for (int i = 0; i < SPLITS; i++) begin
                    group.share[i].pending = i < 3;
                    group.share[i].bank = 3'((i == 1) ? row_bank + 1 : row_bank);
                end
            end
            default: begin
                made = 1'b0;
            end
        endcase
        for (int i = 0; i < SPLITS; i++) begin
            if (!group.share[i].pending) begin
                group.share[i] = '0;
            end
        end
        if (made) begin
            made = 1'b0;
            for (int i = 0; i < SPLITS; i++) begin
                made = made | group.share[i].pending;
            end
        end
        return made;
    endfunction

    // INPUT DRIVE
    bit           arrive_valid [2];
    model_group_t arrive_group [2];

    task automatic drive_inputs();
        for (int l = 0; l < 2; l++) begin
            int n;
            arrive_valid[l] = 1'b0;
            arrive_group[l] = '0;
            n = crossing_at(cycle - 6);
            if (n >= 0 && !rst && cycle < run_stop) begin
                arrive_valid[l] = make_group(kind_of[n], n, (cycle - 6 - run_start) % 25, l, arrive_group[l]);
            end
        end
        l0_grp_valid = arrive_valid[0];
        l1_grp_valid = arrive_valid[1];
        l0_grp_epoch = arrive_group[0].epoch;
        l1_grp_epoch = arrive_group[1].epoch;
        for (int i = 0; i < SPLITS; i++) begin
            l0_share_valid[i] = arrive_group[0].share[i].pending;
            l0_share_bank[i] = arrive_group[0].share[i].bank;
            l0_share_addr[i] = arrive_group[0].share[i].addr;
            l0_share_long[i] = arrive_group[0].share[i].long_et;
            l0_share_short[i] = arrive_group[0].share[i].short_et;
            l1_share_valid[i] = arrive_group[1].share[i].pending;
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

    // RULE MODEL
    // One call per cycle. The groups at the crossbar input arrived in step e
    // of the previous cycle, which is taken first.
    bit tower_flushed [2];

    function automatic void count_drop(input int n);
        if (!drops.exists(n)) begin
            drops[n] = 0;
        end
        drops[n] = drops[n] + 1;
    endfunction

    function automatic void issue_share(input logic [2:0] bank, input bank_entry_t entry, input bit [7:0] bank_flushed);
        if (bank_queue[bank].size() < BANK_DEPTH) begin
            bank_queue[bank].push_back(entry);
            if (bank_flushed[bank]) begin
                next_kept_at_bank_flush++;
            end
        end else begin
            count_drop(int'(entry.crossing));
            bank_full_drops++;
        end
    endfunction

    task automatic model_step();
        int n;
        bit [7:0] bank_flushed;

        // e. arrival
        for (int l = 0; l < 2; l++) begin
            if (arrive_valid[l]) begin
                if (tower_flushed[l]) begin
                    next_after_tower_flush++;
                end
                if (tower_queue[l].size() < TOWER_DEPTH) begin
                    tower_queue[l].push_back(arrive_group[l]);
                end else begin
                    for (int i = 0; i < SPLITS; i++) begin
                        if (arrive_group[l].share[i].pending) begin
                            count_drop(int'(arrive_group[l].crossing));
                            tower_full_drops++;
                        end
                    end
                end
            end
            tower_flushed[l] = 1'b0;
        end

        // a. service
        for (int k = 0; k < 8; k++) begin
            expect_valid[k] = bank_queue[k].size() > 0;
            if (expect_valid[k]) begin
                expect_entry[k] = bank_queue[k].pop_front();
            end
        end

        // b. bank flush
        n = crossing_at(cycle - 31);
        expect_drop_valid = n >= 0 && (cycle - 31 - run_start) % 25 == 0;
        bank_flushed = '0;
        if (expect_drop_valid) begin
            for (int k = 0; k < 8; k++) begin
                bank_entry_t kept [$];
                for (int j = 0; j < bank_queue[k].size(); j++) begin
                    if (int'(bank_queue[k][j].crossing) == n) begin
                        count_drop(n);
                        bank_flush_drops++;
                        bank_flushed[k] = 1'b1;
                    end else begin
                        kept.push_back(bank_queue[k][j]);
                    end
                end
                bank_queue[k] = kept;
            end
            expect_drop_count = drops.exists(n) ? drops[n] : 0;
            expect_drop_crossing = n;
        end

        // c. crossbar, link 0 first
        for (int l = 0; l < 2; l++) begin
            bit [7:0] taken;
            bit held_issued;
            bit group_issued;
            bit held_wanted;
            bit queue_empty;
            int held_bank;
            taken = '0;
            queue_empty = tower_queue[l].size() == 0;
            held_issued = 1'b0;
            group_issued = 1'b0;
            held_wanted = 1'b0;
            held_bank = 0;
            if (held[l].valid) begin
                held_issued = 1'b1;
                held_bank = int'(held[l].bank);
                taken[held[l].bank] = 1'b1;
                issue_share(held[l].bank, held[l].entry, bank_flushed);
                held[l].valid = 1'b0;
            end
            if (tower_queue[l].size() > 0) begin
                model_group_t group;
                int left;
                int last;
                int per_bank [8];
                group = tower_queue[l][0];
                left = 0;
                last = 0;
                per_bank = '{default: 0};
                for (int i = 0; i < SPLITS; i++) begin
                    if (group.share[i].pending) begin
                        per_bank[group.share[i].bank]++;
                        if (per_bank[group.share[i].bank] == 3) begin
                            three_for_one_bank++;
                        end
                        if (held_issued && int'(group.share[i].bank) == held_bank) begin
                            held_wanted = 1'b1;
                        end
                        if (taken[group.share[i].bank]) begin
                            left++;
                            last = i;
                        end else begin
                            bank_entry_t entry;
                            taken[group.share[i].bank] = 1'b1;
                            group.share[i].pending = 1'b0;
                            group_issued = 1'b1;
                            entry.crossing = group.crossing;
                            entry.epoch = group.epoch;
                            entry.addr = group.share[i].addr;
                            entry.long_et = group.share[i].long_et;
                            entry.short_et = group.share[i].short_et;
                            issue_share(group.share[i].bank, entry, bank_flushed);
                        end
                    end
                end
                if (left == 1) begin
                    held_made++;
                    held[l].valid = 1'b1;
                    held[l].bank = group.share[last].bank;
                    held[l].entry.crossing = group.crossing;
                    held[l].entry.epoch = group.epoch;
                    held[l].entry.addr = group.share[last].addr;
                    held[l].entry.long_et = group.share[last].long_et;
                    held[l].entry.short_et = group.share[last].short_et;
                    void'(tower_queue[l].pop_front());
                end else if (left > 1) begin
                    same_bank_holds++;
                    tower_queue[l][0] = group;
                end else begin
                    void'(tower_queue[l].pop_front());
                end
            end
            if (held_issued) begin
                if (group_issued) begin
                    held_with_group++;
                end
                if (held_wanted) begin
                    held_takes_bank++;
                end
                if (queue_empty) begin
                    held_alone++;
                end
            end
        end

        // d. tower flush
        if (flush) begin
            n = crossing_at(cycle - 30);
            for (int l = 0; l < 2; l++) begin
                model_group_t kept [$];
                for (int g = 0; g < tower_queue[l].size(); g++) begin
                    if (int'(tower_queue[l][g].crossing) == n) begin
                        for (int i = 0; i < SPLITS; i++) begin
                            if (tower_queue[l][g].share[i].pending) begin
                                count_drop(n);
                                tower_flush_drops++;
                                tower_flushed[l] = 1'b1;
                            end
                        end
                    end else begin
                        kept.push_back(tower_queue[l][g]);
                    end
                end
                tower_queue[l] = kept;
                if (held[l].valid && int'(held[l].entry.crossing) == n) begin
                    count_drop(n);
                    tower_flush_drops++;
                    held_flush_drops++;
                    tower_flushed[l] = 1'b1;
                    held[l].valid = 1'b0;
                end
            end
        end
    endtask

    task automatic model_reset();
        for (int l = 0; l < 2; l++) begin
            tower_queue[l].delete();
            held[l] = '0;
        end
        for (int k = 0; k < 8; k++) begin
            bank_queue[k].delete();
            expect_valid[k] = 1'b0;
        end
        tower_flushed = '{1'b0, 1'b0};
        expect_drop_valid = 1'b0;
    endtask

    // OUTPUT CHECK
    // Crossings are independent under the rule, so these kinds drop the same
    // number of shares whatever comes before them.
    function automatic int fixed_drops(input int kind);
        case (kind)
            BALANCED_SAME, BALANCED_SPLIT, FOLLOW: return 0;
            ONE_BANK: return ONE_BANK_DROPS;
            LINK_FLOOD: return LINK_FLOOD_DROPS;
            BANK_FILL: return BANK_FILL_DROPS;
            ROW_TOWERS: return ROW_TOWERS_DROPS;
            WINDOW_END: return WINDOW_END_DROPS;
            default: return -1;
        endcase
    endfunction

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
            checked_flushes++;
            if (expect_drop_count > max_crossing_drops) begin
                max_crossing_drops = expect_drop_count;
            end
            if (int'(drop_count) !== expect_drop_count) begin
                $display("ERROR crossing %0d drop count %0d, expected %0d", expect_drop_crossing, drop_count,
                         expect_drop_count);
                errors++;
            end
            if (fixed_drops(kind_of[expect_drop_crossing]) >= 0) begin
                if (expect_drop_count != fixed_drops(kind_of[expect_drop_crossing])
                    || int'(drop_count) != fixed_drops(kind_of[expect_drop_crossing])) begin
                    $display("ERROR crossing %0d of kind %0d dropped %0d shares (model %0d), expected %0d",
                             expect_drop_crossing, kind_of[expect_drop_crossing], drop_count, expect_drop_count,
                             fixed_drops(kind_of[expect_drop_crossing]));
                    errors++;
                end
                if (expect_drop_count == 0) begin
                    zero_drop_crossings++;
                end
                if (kind_of[expect_drop_crossing] == FOLLOW && expect_drop_crossing > run_first
                    && kind_of[expect_drop_crossing - 1] inside {ONE_BANK, LINK_FLOOD, BANK_FILL, WINDOW_END}) begin
                    follow_crossings++;
                end
                if (kind_of[expect_drop_crossing] inside {ONE_BANK, LINK_FLOOD, BANK_FILL, WINDOW_END}) begin
                    flood_crossings++;
                end
                if (kind_of[expect_drop_crossing] == ROW_TOWERS) begin
                    row_crossings++;
                end
            end
        end
    endtask

    // SCHEDULE
    // Crossing kinds in order. Each flooding crossing of slots 12 and 14 is
    // followed by one whose first towers need the flooded bank in cycles 0
    // and 1. In slot 14 that bank is the one whose held share was flushed.
    int mixed_kind [12] = '{RANDOM, HEAVY, HOT, CONFLICT, BALANCED_SHUFFLED, LATE, ONE_BANK, EARLY_DROP,
                            LINK_FLOOD, BANK_FILL, ROW_TOWERS, WINDOW_END};
    int flood_kind [3] = '{ONE_BANK, LINK_FLOOD, BANK_FILL};

    task automatic plan_run(input int first, input int count, input int seed_kind);
        for (int n = first; n < first + count; n++) begin
            int slot;
            slot = (n - first) / 8;
            case ((slot + seed_kind) % 15)
                0: kind_of[n] = RANDOM;
                1: kind_of[n] = BALANCED_SAME;
                2: kind_of[n] = HEAVY;
                3: kind_of[n] = BALANCED_SPLIT;
                4: kind_of[n] = HOT;
                5: kind_of[n] = CONFLICT;
                6: kind_of[n] = BALANCED_SHUFFLED;
                7: kind_of[n] = LATE;
                8: kind_of[n] = mixed_kind[$urandom_range(11, 0)];
                9: kind_of[n] = ONE_BANK;
                10: kind_of[n] = EARLY_DROP;
                11: kind_of[n] = ((n % 2) == 0) ? HEAVY : RANDOM;
                12: kind_of[n] = ((n - first) % 2 == 1) ? FOLLOW : flood_kind[$urandom_range(2, 0)];
                13: kind_of[n] = ROW_TOWERS;
                default: kind_of[n] = ((n - first) % 2 == 1) ? FOLLOW : WINDOW_END;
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
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        cycle = 0;
        model_reset();
        l0_grp_valid = 1'b0;
        l0_grp_epoch = 4'd0;
        l0_share_valid = '0;
        l0_share_bank = '0;
        l0_share_addr = '0;
        l0_share_long = '0;
        l0_share_short = '0;
        l1_grp_valid = 1'b0;
        l1_grp_epoch = 4'd0;
        l1_share_valid = '0;
        l1_share_bank = '0;
        l1_share_addr = '0;
        l1_share_long = '0;
        l1_share_short = '0;
        flush = 1'b0;
        flush_epoch = 4'd0;

        // First run, cut by a reset in the middle of a crossing
        run_start = FIRST_CROSSING;
        run_first = 0;
        run_count = 160;
        plan_run(run_first, run_count, 0);
        reset_cycle = run_start + 25 * 150 + 13;
        reset_from = reset_cycle;
        reset_to = reset_cycle + 16;
        run_stop = reset_cycle;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        cycle = 0;
        run_cycles(reset_to);

        // Second run after the reset
        run_start = reset_cycle + 16 + 3;
        run_first = 1000;
        run_count = 120;
        run_stop = run_start + 25 * run_count + 40;
        plan_run(run_first, run_count, 5);
        run_cycles(run_stop + 5);

        $display("served %0d shares, %0d drop counts checked, %0d zero-drop crossings", served_shares,
                 checked_flushes, zero_drop_crossings);
        $display("drops: tower queue full %0d, bank queue full %0d, tower flush %0d, bank flush %0d, largest crossing %0d",
                 tower_full_drops, bank_full_drops, tower_flush_drops, bank_flush_drops, max_crossing_drops);
        $display("same-bank holds %0d, arrivals after a tower flush %0d, shares kept at a bank flush %0d",
                 same_bank_holds, next_after_tower_flush, next_kept_at_bank_flush);
        $display("held shares %0d: with the next group %0d, on a bank it wants %0d, alone %0d, flushed %0d; three for one bank %0d",
                 held_made, held_with_group, held_takes_bank, held_alone, held_flush_drops, three_for_one_bank);
        $display("flooding crossings %0d, each followed by a crossing with zero drops %0d, one-row crossings %0d",
                 flood_crossings, follow_crossings, row_crossings);
        // A tower queue holds at most 19 groups within one window, so the
        // full-queue drop is not reachable and is not required here.
        if (bank_full_drops == 0 || tower_flush_drops == 0 || bank_flush_drops == 0 || same_bank_holds == 0
            || next_after_tower_flush == 0 || next_kept_at_bank_flush == 0 || zero_drop_crossings < 10
            || follow_crossings < 4 || held_with_group == 0 || held_takes_bank == 0 || held_alone == 0
            || held_flush_drops == 0 || three_for_one_bank == 0 || row_crossings < 4) begin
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
