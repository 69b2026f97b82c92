// Top-level testbench of the table readback window on a link with one free cycle.
module readback_window_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int SPLITS = 3;

    localparam int CYCLES = 25;              // core cycles per crossing
    localparam int LAST_GAP = 40;
    localparam int WINDOW = 25;
    localparam int MAX_WAITS = 60;           // hclk wait states before a transfer counts as hung
    localparam int READY_POLLS = 100;

    localparam logic [11:0] A_STATUS = 12'h004;
    localparam logic [11:0] A_TABLE0 = 12'h400;
    localparam logic [11:0] A_TABLE1 = 12'h600;
    localparam logic [5:0]  BUSY_ROW = 6'd63;
    localparam logic [5:0]  READ_ROW = 6'd17;
    localparam logic [63:0] NO_SHARES = 64'hFFFF_FFFF_FFFF_FFFF;   // address 31 in every split
    localparam logic [31:0] STICKY_BITS = 32'h0000_0300;         // bus_error, readback_error

    // CLOCKS
    // hclk is exactly four clk periods and rises 0.25 ns after a clk edge, so
    // every transfer meets the same phase and no edges of the two clocks meet.
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #0.75;
        forever begin
            hclk = 1'b1;
            #2.0;
            hclk = 1'b0;
            #2.0;
        end
    end

    // DESIGN
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic [7:0]  scan_out;
    logic        tower_bx = 1'b0;
    logic        tower0_valid = 1'b0;
    logic [31:0] tower0_data = 32'd0;
    logic        tower1_valid = 1'b0;
    logic [31:0] tower1_data = 32'd0;
    logic        jet_valid;
    logic [31:0] jet_data;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = 32'd0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    jet_finder #(
        .SPLITS (SPLITS)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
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
        .hready       (hreadyout),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata)
    );

    // CHECKING
    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t: %s", $realtime, text);
    endtask

    // TOWER LINKS
    // Cycles are counted at clk rising edges, and the tower of a cycle is the
    // one that edge samples. Both links carry a tower on their no-share row in
    // every cycle, except link free_link at edge free_edge.
    int   clock_edge = 0;
    bit   links_on = 1'b0;
    int   free_link = 0;
    int   free_edge = -1;

    always @(negedge clk) begin
        int next_edge;
        next_edge = clock_edge + 1;
        tower_bx = (next_edge % CYCLES) == 0;
        tower0_valid = links_on && !(free_link == 0 && next_edge == free_edge);
        tower1_valid = links_on && !(free_link == 1 && next_edge == free_edge);
        tower0_data = {BUSY_ROW, 13'(next_edge * 37 % 8191 + 1), 13'(next_edge * 11 % 4000 + 1)};
        tower1_data = {BUSY_ROW, 13'(next_edge * 53 % 8191 + 1), 13'(next_edge * 7 % 4000 + 1)};
    end

    // LINK AND JET MONITOR
    bit   watching = 1'b0;
    int   free_seen [$];                     // edges without a tower on free_link
    int   other_free = 0;                    // edges without a tower on the other link
    int   jet_words = 0;

    always @(posedge clk) begin
        logic [1:0] valid;
        clock_edge++;
        valid = {tower1_valid, tower0_valid};
        if (watching) begin
            if (!valid[free_link]) begin
                free_seen.push_back(clock_edge);
            end
            if (!valid[1 - free_link]) begin
                other_free++;
            end
        end
        if (jet_valid) begin
            jet_words++;
            if (jet_data != 32'd0) begin
                fail($sformatf("jet word %h from towers on rows without shares", jet_data));
            end
        end
    end

    // AHB MASTER
    // Called just after an hclk rising edge, and returns just after the edge
    // that ends the data phase. For a readback with gap >= 0, the free cycle
    // is placed gap cycles after the request, the first clk edge after the
    // edge that ends the address phase.
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int gap,
                            output bit error, output logic [31:0] read_data);
        bit ready;
        int waits;

        #0.1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr = address;
        @(negedge hclk);
        if (!hreadyout) begin
            fail($sformatf("address phase of %h met a wait state", address));
        end
        @(posedge hclk);
        if (gap >= 0) begin
            free_edge = clock_edge + 1 + gap;
        end

        #0.1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = 12'hFF0;
        if (write) begin
            hwdata = data;
        end
        waits = 0;
        do begin
            @(negedge hclk);
            ready = hreadyout;
            error = hresp;
            read_data = hrdata;
            @(posedge hclk);
            if (!ready) begin
                waits++;
            end
        end while (!ready && waits < MAX_WAITS);
        if (!ready) begin
            fail($sformatf("transfer at %h hung", address));
            error = 1'b1;
        end
    endtask

    task automatic write_word(input logic [11:0] address, input logic [31:0] data);
        bit error;
        logic [31:0] unused;
        transfer(1'b1, address, data, -1, error, unused);
        if (error) begin
            fail($sformatf("write of %h at %h ended with ERROR", data, address));
        end
    endtask

    task automatic read_word(input logic [11:0] address, output logic [31:0] data);
        bit error;
        transfer(1'b0, address, 32'd0, -1, error, data);
        if (error) begin
            fail($sformatf("read at %h ended with ERROR", address));
        end
    endtask

    task automatic write_row(input int link, input logic [5:0] row, input logic [63:0] data);
        logic [11:0] address;
        address = (link == 0 ? A_TABLE0 : A_TABLE1) + {row, 3'b000};
        write_word(address, data[31:0]);
        write_word(address + 12'd4, data[63:32]);
    endtask

    task automatic idle_hclk(input int count);
        repeat (count) begin
            @(posedge hclk);
        end
    endtask

    // ONE READBACK
    // Loads fresh data into the row, clears the sticky bits, reads one word
    // with the free cycle at request + gap, and reads STATUS back.
    task automatic readback(input int link, input int gap, output bit okay);
        logic [63:0] row_data;
        logic [31:0] expected;
        logic [31:0] status;
        logic [31:0] read_data;
        logic [11:0] address;
        bit error;

        row_data = {8'hA0 + 8'(link), 8'(gap), 16'h5A3C, 8'h0C + 8'(link), 8'(gap), 16'hC3A5};
        expected = gap[0] ? row_data[63:32] : row_data[31:0];
        address = (link == 0 ? A_TABLE0 : A_TABLE1) + {READ_ROW, gap[0], 2'b00};
        write_row(link, READ_ROW, row_data);

        write_word(A_STATUS, STICKY_BITS);
        read_word(A_STATUS, status);
        if (status[9:8] != 2'b00) begin
            fail($sformatf("link %0d gap %0d: sticky bits %b after the clear", link, gap, status[9:8]));
        end
        idle_hclk(4);

        free_link = link;
        free_seen.delete();
        other_free = 0;
        watching = 1'b1;
        transfer(1'b0, address, 32'd0, gap, error, read_data);
        while (clock_edge <= free_edge + 1) begin
            @(posedge hclk);
        end
        watching = 1'b0;

        // Link check: exactly the planned free cycle, and the other link busy throughout
        if (free_seen.size() != 1 || free_seen[0] != free_edge) begin
            fail($sformatf("link %0d gap %0d: %0d free cycles seen, the first at edge %0d, planned %0d",
                           link, gap, free_seen.size(), free_seen.size() > 0 ? free_seen[0] : -1, free_edge));
        end
        if (other_free != 0) begin
            fail($sformatf("link %0d gap %0d: the other link had %0d cycles without a tower", link, gap, other_free));
        end
        free_edge = -1;

        read_word(A_STATUS, status);
        okay = !error && read_data == expected;
        if (okay) begin
            if (status[9:8] != 2'b00) begin
                fail($sformatf("link %0d gap %0d: OKAY with sticky bits %b", link, gap, status[9:8]));
            end
        end else if (!error) begin
            fail($sformatf("link %0d gap %0d: OKAY with %h, expected %h", link, gap, read_data, expected));
        end else if (status[9:8] != 2'b11) begin
            fail($sformatf("link %0d gap %0d: ERROR with sticky bits %b", link, gap, status[9:8]));
        end
    endtask

    // SWEEP
    // The OKAY positions must be one run of exactly WINDOW gaps with ERROR on
    // both sides inside the sweep, so that no part of the window lies beyond it.
    task automatic sweep(input int link);
        bit okay [LAST_GAP + 1];
        int first;
        int last;
        int count;
        int runs;

        for (int gap = 0; gap <= LAST_GAP; gap++) begin
            readback(link, gap, okay[gap]);
        end

        first = -1;
        last = -1;
        count = 0;
        runs = 0;
        for (int gap = 0; gap <= LAST_GAP; gap++) begin
            if (okay[gap]) begin
                count++;
                if (first < 0) begin
                    first = gap;
                end
                if (gap == 0 || !okay[gap - 1]) begin
                    runs++;
                end
                last = gap;
            end
        end

        $display("link %0d SPLITS %0d: OKAY for G = %0d to %0d, %0d positions in %0d runs",
                 link, SPLITS, first, last, count, runs);
        if (count != WINDOW || runs != 1) begin
            fail($sformatf("link %0d: %0d OKAY positions in %0d runs, expected one run of %0d", link, count, runs, WINDOW));
        end
        if (okay[0] || okay[LAST_GAP]) begin
            fail($sformatf("link %0d: the OKAY run reaches the end of the sweep", link));
        end
    endtask

    // WATCHDOG
    initial begin
        #200000;
        $display("FAIL readback_window_tb SPLITS=%0d: time-out", SPLITS);
        $fatal(1);
    end

    // MAIN
    initial begin
        logic [31:0] status;
        int polls;

        // Both resets, longer than their minimum lengths
        #40;
        rst_n = 1'b1;
        hresetn = 1'b1;
        @(posedge hclk);

        polls = 0;
        do begin
            read_word(A_STATUS, status);
            polls++;
        end while (!status[1] && polls < READY_POLLS);
        if (!status[1]) begin
            fail("core_ready never rose");
        end

        // The links start once both rows have reached their tables
        write_row(0, BUSY_ROW, NO_SHARES);
        write_row(1, BUSY_ROW, NO_SHARES);
        idle_hclk(4);
        links_on = 1'b1;
        idle_hclk(30);

        sweep(0);
        sweep(1);

        if (jet_words == 0) begin
            fail("no jet words seen");
        end
        $display("%0d jet words checked for zero", jet_words);
        if (errors != 0) begin
            $display("FAIL readback_window_tb SPLITS=%0d: %0d errors", SPLITS, errors);
            $fatal(1);
        end
        $display("PASS readback_window_tb SPLITS=%0d", SPLITS);
        $finish;
    end

endmodule
