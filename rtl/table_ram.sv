// Split table memory, read on the core clock and written in whole rows from the fabric clock.
// Each clock pin has a gate of its own, enabled by its port's enable of the
// same edge, so the file is clocked only on an edge that reads or writes.
module table_ram (
    input  logic        clk,
    input  logic        test_en,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        hclk,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_enable),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    clock_gate u_write_gate (
        .clk     (hclk),
        .en      (write_enable),
        .test_en (test_en),
        .gclk    (write_clk)
    );

    fakeregfile_64x64 u_mem (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clk),
        .wclk      (write_clk)
    );

endmodule
