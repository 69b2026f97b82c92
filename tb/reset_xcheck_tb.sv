// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps

module reset_xcheck_tb;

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
    logic        hready = 1'b1;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;

    int unsigned cycles;
    int unsigned unknown;
    bit          skip_reset;

    jet_finder dut (.*);

    always #0.499 clk = ~clk;
    always #2.0   hclk = ~hclk;

    // Bunch crossings and a tower now and then
    always @(posedge clk) begin
        cycles <= cycles + 1;
        tower_bx <= (cycles % 25) == 24;
        tower0_valid <= (cycles % 25) < 4;
        tower0_data <= {6'(cycles % 64), 13'd100, 13'd50};
    end

    // CONTROL OUTPUTS
    task automatic check_outputs(input string clock_name);
        if ($isunknown(jet_valid) || $isunknown(hreadyout) || $isunknown(hresp) || $isunknown(scan_out)) begin
            unknown++;
            if (unknown <= 5)
                $display("unknown control output at %0t (%s): jet_valid=%b hreadyout=%b hresp=%b scan_out=%b",
                         $realtime, clock_name, jet_valid, hreadyout, hresp, scan_out);
        end
    endtask

    initial begin
        skip_reset = $test$plusargs("skip_reset");
        rst_n = skip_reset;
        hresetn = skip_reset;
        cycles = 0;
        unknown = 0;

        // Minimum reset lengths: 16 clk and 4 hclk cycles
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
        hresetn = 1'b1;

        // Synchronizers and the first handshakes
        repeat (8) @(posedge clk);

        repeat (400) begin
            @(negedge clk);
            check_outputs("clk");
        end

        if (unknown != 0) begin
            $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
            $fatal(1);
        end
        $display("XCHECK PASS: control outputs known in 400 cycles after reset");
        $finish;
    end

endmodule
