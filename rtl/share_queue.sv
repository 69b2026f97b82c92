// Share queue of one bank with a write port per link and the bank share register.
module share_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_en,

    input  logic        flush,

    input  logic        write0_valid,
    input  logic [3:0]  write0_epoch,
    input  logic [4:0]  write0_addr,
    input  logic [12:0] write0_long,
    input  logic [12:0] write0_short,

    input  logic        write1_valid,
    input  logic [3:0]  write1_epoch,
    input  logic [4:0]  write1_addr,
    input  logic [12:0] write1_long,
    input  logic [12:0] write1_short,

    output logic        out_valid,
    output logic [3:0]  out_epoch,
    output logic [4:0]  out_addr,
    output logic [12:0] out_long,
    output logic [12:0] out_short,

    output logic        serve,
    output logic        serve_parity
);

    localparam int DEPTH = 16;

    typedef struct packed {
        logic [3:0]  epoch;
        logic [4:0]  addr;
        logic [12:0] long_et;
        logic [12:0] short_et;
    } share_t;

    share_t     entry [DEPTH];
    logic [3:0] head;
    logic [3:0] tail;
    logic [4:0] count;

    // SERVICE
    assign serve = count != 5'd0;
    assign serve_parity = entry[head].epoch[0];

    // WRITE PORTS
    // Service always frees an entry of a full queue, so only link 1 can find
    // the queue full, and only when link 0 writes in the same cycle.
    logic       accept1;
    logic [3:0] write1_slot;
    share_t     write0_share;
    share_t     write1_share;

    assign accept1 = write1_valid & ~(write0_valid & (count == 5'(DEPTH)) & ~flush);
    assign write1_slot = tail + 4'(write0_valid);

    assign write0_share.epoch = write0_epoch;
    assign write0_share.addr = write0_addr;
    assign write0_share.long_et = write0_long;
    assign write0_share.short_et = write0_short;
    assign write1_share.epoch = write1_epoch;
    assign write1_share.addr = write1_addr;
    assign write1_share.long_et = write1_long;
    assign write1_share.short_et = write1_short;

    // CONTROL
    // The flush empties the queue after this cycle's service and keeps only
    // this cycle's writes. Only the flushed crossing's shares are stored by
    // then, because the next crossing writes its first shares in the flush
    // cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
            out_valid <= 1'b0;
        end else begin
            if (flush) begin
                head <= tail;
                count <= 5'(write0_valid) + 5'(accept1);
            end else begin
                head <= head + 4'(serve);
                count <= count - 5'(serve) + 5'(write0_valid) + 5'(accept1);
            end
            tail <= tail + 4'(write0_valid) + 4'(accept1);
            out_valid <= serve;
        end
    end

    // ENTRIES
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic entry_clock;
        logic take0;
        logic take1;

        assign take0 = write0_valid & (tail == 4'(e));
        assign take1 = accept1 & (write1_slot == 4'(e));

        clock_gate u_gate (
            .clk     (clk),
            .en      (take0 | take1),
            .test_en (test_en),
            .gclk    (entry_clock)
        );

        share_t stored;

        always_ff @(posedge entry_clock) begin
            stored <= take0 ? write0_share : write1_share;
        end

        assign entry[e] = stored;
    end

    // BANK SHARE REGISTER
    logic out_clock;

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (serve),
        .test_en (test_en),
        .gclk    (out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_epoch <= entry[head].epoch;
        out_addr <= entry[head].addr;
        out_long <= entry[head].long_et;
        out_short <= entry[head].short_et;
    end

endmodule
