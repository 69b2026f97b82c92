// Scan shift through every chain of the gate-level netlist.
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 512;       // compared bits beyond the longest chain
    localparam realtime PERIOD = 10.0; // 100 MHz shift on both clocks

    // PORTS
    logic        tester_clock = 1'b0;
    logic        rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    logic        tower_bx = 1'b0;
    logic        tower0_valid = 1'b0;
    logic        tower1_valid = 1'b0;
    logic [31:0] tower0_data = '0;
    logic [31:0] tower1_data = '0;
    wire         jet_valid;
    wire  [31:0] jet_data;

    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready = 1'b1;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;

    jet_finder dut (
        .clk          (tester_clock),
        .hclk         (tester_clock),
        .rst_n        (rst_n),
        .hresetn      (hresetn),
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

    // CHAIN TABLE
    int length [CHAINS];
    bit inverted [CHAINS];

    task automatic read_chain_table();
        string path;
        string header;
        int file;
        int chain;
        int flops;
        int inversions;
        bit seen [CHAINS];

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "SCAN FLUSH FAIL: no chain table (+chains=FILE)");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "SCAN FLUSH FAIL: cannot open %s", path);
        end
        void'($fgets(header, file));
        while ($fscanf(file, "%d %d %d", chain, flops, inversions) == 3) begin
            if (chain < 0 || chain >= CHAINS || flops < 1) begin
                $fatal(1, "SCAN FLUSH FAIL: bad row %0d %0d %0d in %s", chain, flops, inversions, path);
            end
            length[chain] = flops;
            inverted[chain] = inversions % 2;
            seen[chain] = 1'b1;
        end
        $fclose(file);
        foreach (seen[chain_index]) begin
            if (!seen[chain_index]) begin
                $fatal(1, "SCAN FLUSH FAIL: chain %0d missing from %s", chain_index, path);
            end
        end
    endtask

    // PATTERN
    // One PRBS31 per chain from its own seed, so a swapped or crossed chain
    // shows up as well as a wrong length.
    logic [30:0] prbs [CHAINS];

    function automatic bit next_bit(int chain);
        bit feedback;
        feedback = prbs[chain][30] ^ prbs[chain][27];
        prbs[chain] = {prbs[chain][29:0], feedback};
        return feedback;
    endfunction

    // CLOCK
    initial begin
        #(2 * PERIOD);
        forever #(PERIOD / 2) tester_clock = ~tester_clock;
    end

    // SHIFT AND COMPARE
    initial begin
        int cycles;
        int longest;
        bit sent [CHAINS][];
        int compared [CHAINS];
        int mismatches [CHAINS];
        int unknowns [CHAINS];
        int first_fail [CHAINS];
        int failed_chains;

        read_chain_table();
        longest = 0;
        foreach (length[chain]) begin
            if (length[chain] > longest) longest = length[chain];
        end
        cycles = longest + MARGIN;
        foreach (sent[chain]) begin
            sent[chain] = new[cycles];
            prbs[chain] = 31'h5a5a_5a5a ^ (31'h0123_4567 * (chain + 1));
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_fail[chain] = -1;
        end
        $display("SCAN shifting %0d cycles at %0.1f ns", cycles, PERIOD);

        // A bit driven at falling edge c is taken at the next rising edge and
        // reaches scan_out after the rising edge c + length.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge tester_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    logic observed;
                    logic expected;
                    observed = scan_out[chain];
                    expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
                    compared[chain]++;
                    if ($isunknown(observed)) begin
                        unknowns[chain]++;
                    end else if (observed !== expected) begin
                        mismatches[chain]++;
                    end
                    if (first_fail[chain] < 0 && observed !== expected) begin
                        first_fail[chain] = cycle;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = next_bit(chain);
                scan_in[chain] = sent[chain][cycle];
            end
        end

        // REPORT
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] >= MARGIN) begin
                $display("SCAN chain %0d: %0d flops, %s, %0d bits compared: PASS",
                         chain, length[chain], inverted[chain] ? "inverted" : "true", compared[chain]);
            end else begin
                failed_chains++;
                $display("SCAN chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches, %0d unknown, first at cycle %0d: FAIL",
                         chain, length[chain], inverted[chain] ? "inverted" : "true", compared[chain],
                         mismatches[chain], unknowns[chain], first_fail[chain]);
            end
        end
        if (failed_chains > 0) begin
            $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
        end
        $display("SCAN FLUSH PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
