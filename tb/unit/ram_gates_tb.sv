// Unit testbench of the gated register file wrappers of the banks and the tables.
module ram_gates_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CYCLES = 20000;
    localparam int TEST_FIRST = 8000;
    localparam int TEST_LAST = 9000;

    // hclk rises on every fourth clk edge, so table reads and writes meet
    logic clk;
    logic hclk;

    initial begin
        clk = 1'b1;
        forever #0.5 clk = ~clk;
    end

    initial begin
        hclk = 1'b1;
        forever #2 hclk = ~hclk;
    end

    logic        test_en;

    logic        bank_read_enable;
    logic [4:0]  bank_read_address;
    logic [45:0] bank_read_data;
    logic        bank_write_enable;
    logic [4:0]  bank_write_address;
    logic [45:0] bank_write_data;

    logic        table_read_enable;
    logic [5:0]  table_read_address;
    logic [63:0] table_read_data;
    logic        table_write_enable;
    logic [5:0]  table_write_address;
    logic [63:0] table_write_data;

    bank_ram u_bank (
        .clk           (clk),
        .test_en       (test_en),
        .read_enable   (bank_read_enable),
        .read_address  (bank_read_address),
        .read_data     (bank_read_data),
        .write_enable  (bank_write_enable),
        .write_address (bank_write_address),
        .write_data    (bank_write_data)
    );

    table_ram u_table (
        .clk           (clk),
        .test_en       (test_en),
        .read_enable   (table_read_enable),
        .read_address  (table_read_address),
        .read_data     (table_read_data),
        .hclk          (hclk),
        .write_enable  (table_write_enable),
        .write_address (table_write_address),
        .write_data    (table_write_data)
    );

    // CHECKS
    int passed = 0;
    int failed = 0;
    int cycle = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("cycle %0d: %s", cycle, what);
            end
        end
    endtask

    // REFERENCE
    bit [45:0] bank_words [32];
    bit [63:0] table_words [64];
    bit [45:0] bank_expect;
    bit [63:0] table_expect;
    bit        new_word;

    int bank_meetings = 0;
    int table_meetings = 0;
    int bank_read_edges = 0;
    int bank_write_edges = 0;
    int table_read_edges = 0;
    int table_write_edges = 0;
    int test_edges = 0;
    bit table_write_open = 1'b0;

    // cycle counts clk falling edges, and hclk rises with every fourth clk
    function automatic bit hclk_edge_next(input int number);
        return (number + 1) % 4 == 0;
    endfunction

    task automatic step();
        @(negedge clk);
        cycle++;
    endtask

    initial begin
        int seed;
        bit bank_meet;
        bit table_meet;
        bit write_edge;
        bit in_test;

        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        new_word = $test$plusargs("same_edge=new");

        test_en = 1'b0;
        bank_read_enable = 1'b0;
        bank_write_enable = 1'b0;
        bank_read_address = 5'd0;
        bank_write_address = 5'd0;
        bank_write_data = 46'd0;
        table_read_enable = 1'b0;
        table_write_enable = 1'b0;
        table_read_address = 6'd0;
        table_write_address = 6'd0;
        table_write_data = 64'd0;

        // Known contents, written through the ports
        cycle = -1;
        for (int address = 0; address < 32; address++) begin
            step();
            bank_write_enable = 1'b1;
            bank_write_address = 5'(address);
            bank_write_data = {$urandom, $urandom};
            bank_words[address] = bank_write_data;
        end
        step();
        bank_write_enable = 1'b0;
        for (int row = 0; row < 64; row++) begin
            while (!hclk_edge_next(cycle)) begin
                step();
                table_write_enable = 1'b0;
            end
            table_write_enable = 1'b1;
            table_write_address = 6'(row);
            table_write_data = {$urandom, $urandom};
            table_words[row] = table_write_data;
            step();
            table_write_enable = 1'b0;
        end
        table_write_open = 1'b1;

        for (int number = 0; number < CYCLES; number++) begin
            in_test = (number >= TEST_FIRST && number < TEST_LAST);
            write_edge = hclk_edge_next(cycle);

            // Inputs of the next clk edge, and of the next hclk edge when
            // that edge is one
            test_en = in_test;
            bank_read_enable = (number == 0) || ($urandom_range(99) < 40);
            bank_write_enable = ($urandom_range(99) < 40);
            bank_read_address = 5'($urandom_range(7));
            bank_write_address = ($urandom_range(99) < 50) ? bank_read_address : 5'($urandom_range(31));
            bank_write_data = {$urandom, $urandom};
            table_read_enable = (number == 0) || ($urandom_range(99) < 60);
            table_read_address = 6'($urandom_range(7));
            if (write_edge) begin
                table_write_enable = ($urandom_range(99) < 50);
                table_write_address = ($urandom_range(99) < 50) ? table_read_address : 6'($urandom_range(63));
                table_write_data = {$urandom, $urandom};
            end

            // Read words of this edge, and the words after it
            bank_meet = bank_read_enable && bank_write_enable && bank_read_address == bank_write_address;
            table_meet = write_edge && table_read_enable && table_write_enable
                         && table_read_address == table_write_address;
            if (bank_read_enable) begin
                bank_expect = (bank_meet && new_word) ? bank_write_data : bank_words[bank_read_address];
            end
            if (table_read_enable) begin
                table_expect = (table_meet && new_word) ? table_write_data : table_words[table_read_address];
            end
            if (bank_write_enable) begin
                bank_words[bank_write_address] = bank_write_data;
            end
            if (write_edge && table_write_enable) begin
                table_words[table_write_address] = table_write_data;
            end
            bank_meetings += int'(bank_meet);
            table_meetings += int'(table_meet);

            // Gated clocks while clk is high
            @(posedge clk);
            #0.25;
            check(u_bank.u_mem.rclk == (bank_read_enable | in_test), "bank rclk against its read enable");
            check(u_bank.u_mem.wclk == (bank_write_enable | in_test), "bank wclk against its write enable");
            check(u_table.u_mem.rclk == (table_read_enable | in_test), "table rclk against its read enable");
            if (write_edge) begin
                table_write_open = table_write_enable | in_test;
                table_write_edges += int'(u_table.u_mem.wclk);
            end
            check(u_table.u_mem.wclk == (hclk && table_write_open), "table wclk against hclk and its write enable");
            bank_read_edges += int'(u_bank.u_mem.rclk);
            bank_write_edges += int'(u_bank.u_mem.wclk);
            table_read_edges += int'(u_table.u_mem.rclk);
            test_edges += int'(in_test);

            // Low again with clk, and the read words, which hold on an edge
            // without a read
            step();
            #0.1;
            check(!u_bank.u_mem.rclk && !u_bank.u_mem.wclk && !u_table.u_mem.rclk,
                  "a gated clock high while clk is low");
            check(u_table.u_mem.wclk == (hclk && table_write_open), "table wclk against hclk and its write enable");
            check(bank_read_data == bank_expect,
                  $sformatf("bank read %0h, expected %0h%s", bank_read_data, bank_expect,
                            bank_meet ? " at a same edge write" : ""));
            check(table_read_data == table_expect,
                  $sformatf("table read %0h, expected %0h%s", table_read_data, table_expect,
                            table_meet ? " at a same edge write" : ""));
            if (write_edge) begin
                table_write_enable = 1'b0;
            end
        end

        check(bank_meetings >= 500, "too few bank reads and writes of one word at one edge");
        check(table_meetings >= 100, "too few table reads and writes of one word at one edge");
        check(test_edges >= 1000, "too few edges with test_en high");

        $display("ram_gates: %0d clk edges, bank rclk %0d, bank wclk %0d, table rclk %0d, table wclk %0d of %0d hclk edges",
                 CYCLES, bank_read_edges, bank_write_edges, table_read_edges, table_write_edges, CYCLES / 4);
        $display("ram_gates: same edge meetings, bank %0d, table %0d, expecting the %s word",
                 bank_meetings, table_meetings, new_word ? "new" : "old");
        $display("ram_gates: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ram_gates: FAIL");
        end
        $display("ram_gates: PASS");
        $finish;
    end

endmodule
