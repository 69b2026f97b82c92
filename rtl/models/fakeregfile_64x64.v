// Simulation model of the 64 x 64 register file macro.
module fakeregfile_64x64 (
    rdata_out,
    raddr_in,
    ren_in,
    wdata_in,
    waddr_in,
    wen_in,
    wmask_in,
    rclk,
    wclk
);

    output reg [63:0] rdata_out;
    input      [5:0]  raddr_in;
    input             ren_in;
    input      [63:0] wdata_in;
    input      [5:0]  waddr_in;
    input             wen_in;
    input      [63:0] wmask_in;
    input             rclk;
    input             wclk;

    reg [63:0] memory [0:63];

    // Registered read, old word on a write to the same edge
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

    // Masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
