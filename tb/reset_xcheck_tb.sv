// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam int CHECK_CYCLES = 1000;     // clk cycles after the core reset
    localparam int READY_LIMIT = 64;        // hclk cycles a transfer may wait
    localparam logic [31:0] ID_VALUE = 32'h4A460003;
    localparam logic [31:0] THRESHOLD_VALUE = 32'd200;
    localparam logic [31:0] SCALE_VALUE = 32'd2;
    localparam int TABLE_ROWS = 4;          // rows loaded on each link, the slots of the towers

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n;
    logic        hresetn;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    wire  [7:0]  scan_out;
    logic        tower_bx = 1'b0;
    logic        tower0_valid = 1'b0;
    logic [31:0] tower0_data = 32'h0;
    logic        tower1_valid = 1'b0;
    logic [31:0] tower1_data = 32'h0;
    wire         jet_valid;
    wire  [31:0] jet_data;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'h0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = 32'h0;
    wire         hready;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;

    bit          skip_reset;
    bit          checking;
    bit          towers_on;
    bit          bus_done;
    bit          bus_stalled;

    jet_finder dut (.*);

    // The only slave on the bus drives its ready
    assign hready = hreadyout;

    always #0.499 clk = ~clk;
    always #2.0   hclk = ~hclk;

    // TABLE ROWS
    function automatic logic [15:0] split_code(input int eta, input int phi, input int fraction);
        logic [2:0] bank;
        logic [4:0] address;
        bank = {2'(eta), 1'(phi)};
        address = 5'(5 * (eta / 4) + phi / 2);
        return {bank, address, 8'(fraction)};
    endfunction

    // Two cells a tower, third and fourth splits unused (address 31)
    function automatic logic [63:0] table_row(input int link, input int row);
        int eta;
        int phi;
        eta = 3 + 4 * row;
        phi = 3 + 3 * link;
        return {16'h1F00, 16'h1F00, split_code(eta, phi + 1, 96), split_code(eta, phi, 160)};
    endfunction

    // TOWERS
    // Slots 0 to 3 on both links in cycles 0 to 3 of every crossing, once
    // the rows are loaded
    int unsigned clk_cycles;
    int          crossing_cycle;
    int          slot;

    always @(negedge clk) begin
        clk_cycles <= clk_cycles + 1;
        crossing_cycle = clk_cycles % 25;
        slot = crossing_cycle % TABLE_ROWS;
        tower_bx <= crossing_cycle == 0;
        tower0_valid <= towers_on && crossing_cycle < TABLE_ROWS;
        tower1_valid <= towers_on && crossing_cycle < TABLE_ROWS;
        tower0_data <= {6'(slot), 13'(600 + 40 * slot), 13'(300 + 10 * slot)};
        tower1_data <= {6'(slot), 13'(900 - 50 * slot), 13'(450)};
    end

    // CORE DOMAIN OUTPUTS
    int unsigned clk_checked;
    int unsigned jet_valid_unknown;
    int unsigned scan_out_unknown;
    int unsigned jet_words;
    int unsigned jet_words_with_et;
    int unsigned jet_data_unknown;
    int unsigned clk_reported;

    always @(negedge clk) begin
        if (checking) begin
            clk_checked++;
            if ($isunknown(jet_valid)) jet_valid_unknown++;
            if ($isunknown(scan_out)) scan_out_unknown++;
            if (jet_valid === 1'b1) begin
                jet_words++;
                if ($isunknown(jet_data)) jet_data_unknown++;
                else if (jet_data[23:0] != 24'd0) jet_words_with_et++;
            end
            if (($isunknown(jet_valid) || $isunknown(scan_out) || (jet_valid === 1'b1 && $isunknown(jet_data)))
                && clk_reported < 5) begin
                clk_reported++;
                $display("unknown output at %0t (clk): jet_valid=%b scan_out=%b jet_data=%h",
                         $realtime, jet_valid, scan_out, jet_data);
            end
        end
    end

    // FABRIC DOMAIN OUTPUTS
    int unsigned hclk_checked;
    int unsigned hreadyout_unknown;
    int unsigned hresp_unknown;
    int unsigned hclk_reported;

    always @(negedge hclk) begin
        if (checking) begin
            hclk_checked++;
            if ($isunknown(hreadyout)) hreadyout_unknown++;
            if ($isunknown(hresp)) hresp_unknown++;
            if (($isunknown(hreadyout) || $isunknown(hresp)) && hclk_reported < 5) begin
                hclk_reported++;
                $display("unknown output at %0t (hclk): hreadyout=%b hresp=%b", $realtime, hreadyout, hresp);
            end
        end
    end

    // AHB-LITE MASTER
    // Signals change at the falling hclk edge. Only a known low hreadyout is
    // a wait state, so that an unknown one still lets the sequence drive its
    // transfers. A wait of READY_LIMIT cycles stalls the sequence.
    int unsigned transfers;
    int unsigned read_data_cycles;
    int unsigned hrdata_unknown;
    int unsigned errors;
    int unsigned mismatches;

    task automatic wait_ready(output bit ready);
        ready = 1'b0;
        for (int cycle = 0; cycle < READY_LIMIT; cycle++) begin
            if (hreadyout !== 1'b0) begin
                ready = 1'b1;
                return;
            end
            @(negedge hclk);
        end
    endtask

    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
        bit ready;

        rdata = 32'hx;
        error = 1'b1;
        if (bus_stalled) return;

        // Address phase
        wait_ready(ready);
        if (!ready) begin
            bus_stalled = 1'b1;
            return;
        end
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr = address;
        hsize = 3'b010;

        // Data phase
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = write ? wdata : 32'h0;
        for (int cycle = 0; cycle < READY_LIMIT; cycle++) begin
            if (!write) begin
                read_data_cycles++;
                if ($isunknown(hrdata)) hrdata_unknown++;
            end
            if (hreadyout !== 1'b0) begin
                transfers++;
                rdata = hrdata;
                error = hresp !== 1'b0;
                if (error) errors++;
                @(negedge hclk);
                return;
            end
            @(negedge hclk);
        end
        bus_stalled = 1'b1;
    endtask

    task automatic write_word(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit error;
        transfer(1'b1, address, wdata, rdata, error);
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] rdata;
        bit error;
        transfer(1'b0, address, 32'h0, rdata, error);
        if (!bus_stalled && (error || rdata !== expected)) begin
            mismatches++;
            $display("read of %h at %0t gave %h (error %0d), expected %h", address, $realtime, rdata, error, expected);
        end
    endtask

    // Polls STATUS until core_ready is set
    task automatic wait_core_ready();
        logic [31:0] rdata;
        bit error;
        for (int poll = 0; poll < 50 && !bus_stalled; poll++) begin
            transfer(1'b0, 12'h004, 32'h0, rdata, error);
            if (rdata[1] === 1'b1) return;
        end
        if (!bus_stalled) begin
            $display("core_ready not seen in STATUS");
            mismatches++;
        end
    endtask

    task automatic bus_sequence();
        logic [63:0] row;

        // The first address phase comes while the internal reset is still on
        read_expect(12'h000, ID_VALUE);

        write_word(12'h008, THRESHOLD_VALUE);
        write_word(12'h00C, SCALE_VALUE);
        read_expect(12'h008, THRESHOLD_VALUE);
        read_expect(12'h00C, SCALE_VALUE);

        // Tables, low word then high word of each row
        for (int link = 0; link < 2; link++) begin
            for (int row_index = 0; row_index < TABLE_ROWS; row_index++) begin
                row = table_row(link, row_index);
                write_word(12'h400 + 12'(link * 'h200 + row_index * 8), row[31:0]);
                write_word(12'h404 + 12'(link * 'h200 + row_index * 8), row[63:32]);
            end
        end
        towers_on = !bus_stalled;

        // Readback through the core, against the towers
        wait_core_ready();
        row = table_row(0, 2);
        read_expect(12'h400 + 12'(2 * 8), row[31:0]);
        row = table_row(1, 1);
        read_expect(12'h604 + 12'(1 * 8), row[63:32]);
        read_expect(12'h000, ID_VALUE);
        bus_done = !bus_stalled;
    endtask

    // RESETS AND RUN
    int unsigned unknown;

    initial begin
        skip_reset = $test$plusargs("skip_reset");
        rst_n = skip_reset;
        hresetn = skip_reset;

        // Minimum reset lengths: 16 clk and 4 hclk cycles
        fork
            begin
                repeat (16) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge hclk);
                @(negedge hclk);
                hresetn = 1'b1;
            end
        join
        checking = 1'b1;

        fork
            bus_sequence();
            repeat (CHECK_CYCLES) @(negedge clk);
        join

        unknown = jet_valid_unknown + scan_out_unknown + jet_data_unknown
                + hreadyout_unknown + hresp_unknown + hrdata_unknown;
        $display("XCHECK clk: %0d cycles, jet_valid unknown in %0d, scan_out unknown in %0d",
                 clk_checked, jet_valid_unknown, scan_out_unknown);
        $display("XCHECK jets: %0d words, %0d with Et, jet_data unknown in %0d",
                 jet_words, jet_words_with_et, jet_data_unknown);
        $display("XCHECK hclk: %0d cycles, hreadyout unknown in %0d, hresp unknown in %0d",
                 hclk_checked, hreadyout_unknown, hresp_unknown);
        $display("XCHECK bus: %0d transfers, %0d errors, %0d wrong reads, hrdata unknown in %0d of %0d read data cycles%s",
                 transfers, errors, mismatches, hrdata_unknown, read_data_cycles,
                 bus_stalled ? ", stalled in a wait state" : "");

        if (unknown != 0) begin
            $display("XCHECK FAIL: %0d checks found an unknown control output", unknown);
            $fatal(1);
        end
        if (!bus_done || errors != 0 || mismatches != 0 || jet_words_with_et == 0) begin
            $display("XCHECK FAIL: the bus sequence or the jets did not complete as specified");
            $fatal(1);
        end
        $display("XCHECK PASS: control outputs known in %0d clk and %0d hclk cycles after reset",
                 clk_checked, hclk_checked);
        $finish;
    end

endmodule
