// Unit testbench of the link receiver against a model of the split table and share arithmetic.
module split_unit_tb;

    parameter int SPLITS = 4;

    localparam int CYCLES = 12000;
    localparam int RESET_FROM = 7000;
    localparam int RESET_TO = 7016;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;
    always #19 hclk = ~hclk;

    // DEVICE UNDER TEST
    logic                    tower_valid;
    logic [31:0]             tower_data;
    logic [3:0]              in_epoch;
    logic                    in_accept;
    logic                    tbl_we;
    logic [5:0]              tbl_waddr;
    logic [63:0]             tbl_wdata;
    logic                    rb_req;
    logic [5:0]              rb_row;
    logic                    rb_done;
    logic [63:0]             rb_data;
    logic                    grp_valid;
    logic [3:0]              grp_epoch;
    logic [SPLITS-1:0]       share_valid;
    logic [SPLITS-1:0][2:0]  share_bank;
    logic [SPLITS-1:0][4:0]  share_addr;
    logic [SPLITS-1:0][12:0] share_long;
    logic [SPLITS-1:0][12:0] share_short;

    split_unit #(
        .SPLITS (SPLITS)
    ) dut (
        .clk         (clk),
        .rst         (rst),
        .tower_valid (tower_valid),
        .tower_data  (tower_data),
        .in_epoch    (in_epoch),
        .in_accept   (in_accept),
        .hclk        (hclk),
        .tbl_we      (tbl_we),
        .tbl_waddr   (tbl_waddr),
        .tbl_wdata   (tbl_wdata),
        .rb_req      (rb_req),
        .rb_row      (rb_row),
        .rb_done     (rb_done),
        .rb_data     (rb_data),
        .grp_valid   (grp_valid),
        .grp_epoch   (grp_epoch),
        .share_valid (share_valid),
        .share_bank  (share_bank),
        .share_addr  (share_addr),
        .share_long  (share_long),
        .share_short (share_short)
    );

    // TABLE MODEL
    // A row is locked while it is written or read back, and no tower names a
    // locked row, because a lookup at the write edge is undefined.
    logic [63:0] table_rows [64];
    bit          locked [64];
    bit          table_loaded = 1'b0;

    function automatic logic [15:0] random_split();
        logic [7:0] fraction;
        logic [4:0] addr;
        case ($urandom_range(9, 0))
            0: fraction = 8'd0;
            1: fraction = 8'd255;
            2: fraction = 8'd1;
            default: fraction = 8'($urandom);
        endcase
        addr = ($urandom_range(9, 0) < 2) ? 5'($urandom_range(31, 25)) : 5'($urandom_range(24, 0));
        return {3'($urandom), addr, fraction};
    endfunction

    function automatic logic [63:0] random_row();
        logic [63:0] row;
        for (int i = 0; i < 4; i++) begin
            row[16*i +: 16] = random_split();
        end
        if ($urandom_range(15, 0) == 0) begin
            for (int i = 0; i < 4; i++) begin
                row[16*i+8 +: 5] = 5'($urandom_range(31, 25));
            end
        end
        return row;
    endfunction

    task automatic write_row(input int row, input logic [63:0] data);
        @(negedge hclk);
        tbl_we = 1'b1;
        tbl_waddr = 6'(row);
        tbl_wdata = data;
        table_rows[row] = data;
        @(negedge hclk);
        tbl_we = 1'b0;
        tbl_waddr = 6'($urandom);
        tbl_wdata = {$urandom, $urandom};
    endtask

    int table_writes = 0;

    initial begin
        tbl_we = 1'b0;
        tbl_waddr = 6'd0;
        tbl_wdata = 64'd0;
        for (int r = 0; r < 64; r++) begin
            write_row(r, random_row());
        end
        table_loaded = 1'b1;
        forever begin
            int row;
            repeat (int'($urandom_range(40, 5))) @(posedge hclk);
            row = int'($urandom_range(63, 0));
            if (!locked[row]) begin
                locked[row] = 1'b1;
                repeat (4) @(posedge clk);
                write_row(row, random_row());
                repeat (2) @(posedge clk);
                locked[row] = 1'b0;
                table_writes++;
            end
        end
    end

    // SHARE MODEL
    typedef struct packed {
        logic                    valid;
        logic [3:0]              epoch;
        logic [SPLITS-1:0]       share_valid;
        logic [SPLITS-1:0][2:0]  bank;
        logic [SPLITS-1:0][4:0]  addr;
        logic [SPLITS-1:0][12:0] long_et;
        logic [SPLITS-1:0][12:0] short_et;
    } group_t;

    int code_zero_shares = 0;
    int full_scale_shares = 0;
    int empty_towers = 0;
    int refused_towers = 0;
    int groups_checked = 0;

    function automatic logic [12:0] scaled(input logic [12:0] energy, input logic [7:0] fraction);
        int factor;
        factor = (fraction == 8'd0) ? 256 : int'(fraction);
        return 13'((int'(energy) * factor) >> 8);
    endfunction

    function automatic group_t expected_group(input logic [31:0] tower, input logic [3:0] epoch);
        group_t group;
        logic [63:0] row;
        group = '0;
        row = table_rows[tower[31:26]];
        group.epoch = epoch;
        for (int i = 0; i < SPLITS; i++) begin
            group.share_valid[i] = row[16*i+8 +: 5] < 5'd25;
            group.bank[i] = row[16*i+13 +: 3];
            group.addr[i] = row[16*i+8 +: 5];
            group.long_et[i] = scaled(tower[25:13], row[16*i +: 8]);
            group.short_et[i] = scaled(tower[12:0], row[16*i +: 8]);
            if (group.share_valid[i] && row[16*i +: 8] == 8'd0) begin
                code_zero_shares++;
            end
            if (group.share_valid[i] && row[16*i +: 8] == 8'd255 && tower[25:13] == 13'h1fff) begin
                full_scale_shares++;
            end
        end
        group.valid = |group.share_valid;
        if (!group.valid) begin
            empty_towers++;
        end
        return group;
    endfunction

    // TOWERS
    int     cycle = 0;
    group_t expected [int];
    logic   last_tower_valid;
    logic [31:0] last_tower_data;
    int     errors = 0;

    function automatic logic [31:0] random_tower();
        logic [31:0] tower;
        int slot;
        slot = int'($urandom_range(63, 0));
        while (locked[slot]) begin
            slot = int'($urandom_range(63, 0));
        end
        tower[31:26] = 6'(slot);
        case ($urandom_range(7, 0))
            0: tower[25:13] = 13'h1fff;
            1: tower[25:13] = 13'd0;
            default: tower[25:13] = 13'($urandom);
        endcase
        case ($urandom_range(7, 0))
            0: tower[12:0] = 13'h1fff;
            1: tower[12:0] = 13'd1;
            default: tower[12:0] = 13'($urandom);
        endcase
        return tower;
    endfunction

    // Traffic density by phase, with stretches of a tower in every cycle
    function automatic int tower_percent(input int at);
        if ((at / 500) % 4 == 1) begin
            return 100;
        end
        return 70;
    endfunction

    task automatic check_group();
        group_t want;
        want = '0;
        if (expected.exists(cycle)) begin
            want = expected[cycle];
            expected.delete(cycle);
        end
        if (grp_valid !== want.valid) begin
            $display("ERROR cycle %0d grp_valid %b, expected %b", cycle, grp_valid, want.valid);
            errors++;
            return;
        end
        if (!want.valid) begin
            return;
        end
        groups_checked++;
        if (grp_epoch !== want.epoch || share_valid !== want.share_valid) begin
            $display("ERROR cycle %0d epoch %h valid %b, expected %h %b", cycle, grp_epoch, share_valid,
                     want.epoch, want.share_valid);
            errors++;
        end
        for (int i = 0; i < SPLITS; i++) begin
            if (want.share_valid[i]) begin
                if (share_bank[i] !== want.bank[i] || share_addr[i] !== want.addr[i]
                    || share_long[i] !== want.long_et[i] || share_short[i] !== want.short_et[i]) begin
                    $display("ERROR cycle %0d split %0d share %h/%h/%h/%h, expected %h/%h/%h/%h", cycle, i,
                             share_bank[i], share_addr[i], share_long[i], share_short[i], want.bank[i],
                             want.addr[i], want.long_et[i], want.short_et[i]);
                    errors++;
                end
            end
        end
    endtask

    // READBACK
    // The request is raised at a random time and dropped a few cycles after
    // rb_done. It is read in the first cycle whose input register is empty.
    bit   readback_waiting = 1'b0;
    bit   readback_fired = 1'b0;
    int   readback_done_cycle;
    int   readback_drop_cycle;
    int   readback_idle_until = 20;
    int   readback_start;
    int   readbacks = 0;
    int   readbacks_delayed = 0;
    int   readback_longest_wait = 0;
    logic [63:0] readback_expected;

    task automatic step_readback();
        if (rb_done !== (readback_fired && cycle == readback_done_cycle)) begin
            $display("ERROR cycle %0d rb_done %b unexpected", cycle, rb_done);
            errors++;
        end
        if (readback_fired && cycle == readback_done_cycle) begin
            if (rb_data !== readback_expected) begin
                $display("ERROR cycle %0d rb_data %h, expected %h", cycle, rb_data, readback_expected);
                errors++;
            end
            readbacks++;
            readback_fired = 1'b0;
            readback_drop_cycle = cycle + int'($urandom_range(3, 1));
        end
        if (rb_req && !readback_waiting && !readback_fired && cycle >= readback_drop_cycle) begin
            rb_req = 1'b0;
            locked[rb_row] = 1'b0;
            readback_idle_until = cycle + int'($urandom_range(30, 1));
        end
        if (!rb_req && cycle >= readback_idle_until && !rst && table_loaded) begin
            int row;
            row = int'($urandom_range(63, 0));
            if (!locked[row]) begin
                locked[row] = 1'b1;
                rb_req = 1'b1;
                rb_row = 6'(row);
                readback_waiting = 1'b1;
                readback_start = cycle;
            end
        end
        if (readback_waiting && !last_tower_valid) begin
            readback_waiting = 1'b0;
            readback_fired = 1'b1;
            readback_done_cycle = cycle + 2;
            readback_expected = table_rows[rb_row];
            if (cycle > readback_start) begin
                readbacks_delayed++;
            end
            if (cycle - readback_start > readback_longest_wait) begin
                readback_longest_wait = cycle - readback_start;
            end
        end
    endtask

    // MAIN LOOP
    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        tower_valid = 1'b0;
        tower_data = 32'd0;
        in_epoch = 4'd0;
        in_accept = 1'b0;
        rb_req = 1'b0;
        rb_row = 6'd0;
        last_tower_valid = 1'b0;
        last_tower_data = 32'd0;
        readback_drop_cycle = 0;
        wait (table_loaded);
        @(negedge clk);
        rst = 1'b0;

        while (cycle < CYCLES) begin
            @(negedge clk);
            cycle++;
            check_group();

            // Core reset in the middle of traffic
            rst = cycle >= RESET_FROM && cycle < RESET_TO;
            if (rst) begin
                rb_req = 1'b0;
                if (readback_waiting || readback_fired) begin
                    locked[rb_row] = 1'b0;
                end
                readback_waiting = 1'b0;
                readback_fired = 1'b0;
            end else begin
                step_readback();
            end

            // Acceptance and epoch for the tower now in the input register
            in_accept = !rst && (cycle / 300) % 7 != 3;
            in_epoch = 4'(cycle / 25);
            if (last_tower_valid) begin
                if (!in_accept) begin
                    refused_towers++;
                end else begin
                    group_t group;
                    group = expected_group(last_tower_data, in_epoch);
                    if (group.valid) begin
                        expected[cycle + 5] = group;
                    end
                end
            end
            for (int c = cycle; c < cycle + 5; c++) begin
                if (rst && expected.exists(c + 1)) begin
                    expected.delete(c + 1);
                end
            end

            // Next tower at the port
            tower_valid = !rst && cycle < CYCLES - 8 && int'($urandom_range(99, 0)) < tower_percent(cycle);
            tower_data = tower_valid ? random_tower() : {$urandom};
            last_tower_valid = tower_valid;
            last_tower_data = tower_data;
        end

        $display("checked %0d groups, %0d empty towers, %0d refused towers, %0d code-0 shares, %0d full-scale shares",
                 groups_checked, empty_towers, refused_towers, code_zero_shares, full_scale_shares);
        $display("readbacks %0d, delayed by towers %0d, longest wait %0d cycles, table writes during traffic %0d",
                 readbacks, readbacks_delayed, readback_longest_wait, table_writes);
        if (groups_checked < 5000 || empty_towers == 0 || refused_towers == 0 || code_zero_shares == 0
            || full_scale_shares == 0 || readbacks < 50 || readbacks_delayed == 0 || readback_longest_wait < 20
            || table_writes < 20) begin
            $display("ERROR traffic did not reach every case");
            errors++;
        end
        if (errors != 0) begin
            $display("FAIL split_unit_tb SPLITS=%0d seed=%0d: %0d errors", SPLITS, seed, errors);
            $fatal(1);
        end
        $display("PASS split_unit_tb SPLITS=%0d seed=%0d", SPLITS, seed);
        $finish;
    end

endmodule
