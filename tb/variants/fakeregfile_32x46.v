// Register file model that returns the new word when a read and a write of one word meet at one edge.
module fakeregfile_32x46 (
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

    output reg [45:0] rdata_out;
    input      [4:0]  raddr_in;
    input             ren_in;
    input      [45:0] wdata_in;
    input      [4:0]  waddr_in;
    input             wen_in;
    input      [45:0] wmask_in;
    input             rclk;
    input             wclk;

    reg [45:0] memory [0:31];

    // Last read and last write. The two clock processes of one edge run in
    // either order, so each looks for the other at the same time.
    realtime    read_time;
    reg [4:0]   read_address;
    realtime    write_time;
    reg [4:0]   write_address;
    reg [45:0]  write_word;
    integer     meetings;
    reg         report;

    initial begin
        read_time = -1.0;
        write_time = -1.0;
        meetings = 0;
        report = $test$plusargs("same_edge_report");
    end

    // Registered read, new word on a write to the same edge
    always @(posedge rclk) begin
        if (ren_in) begin
            read_time = $realtime;
            read_address = raddr_in;
            if (write_time == $realtime && write_address == raddr_in) begin
                rdata_out <= write_word;
                meetings = meetings + 1;
                if (report) $display("same edge %m: word %0d read as written, meeting %0d", raddr_in, meetings);
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

    // Masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            write_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            write_time = $realtime;
            write_address = waddr_in;
            memory[waddr_in] <= write_word;
            if (read_time == $realtime && read_address == waddr_in) begin
                rdata_out <= write_word;
                meetings = meetings + 1;
                if (report) $display("same edge %m: word %0d read as written, meeting %0d", waddr_in, meetings);
            end
        end
    end

endmodule
