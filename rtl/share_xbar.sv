// Crossbar from the two links' tower queues to the eight bank share queues, with the drop count.
module share_xbar #(
    parameter int SPLITS = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    test_en,

    input  logic                    l0_grp_valid,
    input  logic [3:0]              l0_grp_epoch,
    input  logic [SPLITS-1:0]       l0_share_valid,
    input  logic [SPLITS-1:0][2:0]  l0_share_bank,
    input  logic [SPLITS-1:0][4:0]  l0_share_addr,
    input  logic [SPLITS-1:0][12:0] l0_share_long,
    input  logic [SPLITS-1:0][12:0] l0_share_short,

    input  logic                    l1_grp_valid,
    input  logic [3:0]              l1_grp_epoch,
    input  logic [SPLITS-1:0]       l1_share_valid,
    input  logic [SPLITS-1:0][2:0]  l1_share_bank,
    input  logic [SPLITS-1:0][4:0]  l1_share_addr,
    input  logic [SPLITS-1:0][12:0] l1_share_long,
    input  logic [SPLITS-1:0][12:0] l1_share_short,

    input  logic                    flush,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]              flush_epoch,  // parity used only
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [7:0]              bank_valid,
    output logic [7:0][4:0]         bank_addr,
    output logic [7:0][3:0]         bank_epoch,
    output logic [7:0][12:0]        bank_long,
    output logic [7:0][12:0]        bank_short,

    output logic                    drop_valid,
    output logic [7:0]              drop_count
);

    // TOWER QUEUES
    logic [7:0]       issue0_valid;
    logic [3:0]       issue0_epoch;
    logic [7:0][4:0]  issue0_addr;
    logic [7:0][12:0] issue0_long;
    logic [7:0][12:0] issue0_short;
    logic [7:0]       issue1_valid;
    logic [3:0]       issue1_epoch;
    logic [7:0][4:0]  issue1_addr;
    logic [7:0][12:0] issue1_long;
    logic [7:0][12:0] issue1_short;

    tower_queue #(
        .SPLITS (SPLITS)
    ) u_link0 (
        .clk         (clk),
        .rst         (rst),
        .test_en     (test_en),
        .flush       (flush),
        .grp_valid   (l0_grp_valid),
        .grp_epoch   (l0_grp_epoch),
        .share_valid (l0_share_valid),
        .share_bank  (l0_share_bank),
        .share_addr  (l0_share_addr),
        .share_long  (l0_share_long),
        .share_short (l0_share_short),
        .issue_valid (issue0_valid),
        .issue_epoch (issue0_epoch),
        .issue_addr  (issue0_addr),
        .issue_long  (issue0_long),
        .issue_short (issue0_short)
    );

    tower_queue #(
        .SPLITS (SPLITS)
    ) u_link1 (
        .clk         (clk),
        .rst         (rst),
        .test_en     (test_en),
        .flush       (flush),
        .grp_valid   (l1_grp_valid),
        .grp_epoch   (l1_grp_epoch),
        .share_valid (l1_share_valid),
        .share_bank  (l1_share_bank),
        .share_addr  (l1_share_addr),
        .share_long  (l1_share_long),
        .share_short (l1_share_short),
        .issue_valid (issue1_valid),
        .issue_epoch (issue1_epoch),
        .issue_addr  (issue1_addr),
        .issue_long  (issue1_long),
        .issue_short (issue1_short)
    );

    // BANK FLUSH
    // One cycle after the tower flush, so that the last shares of the closing
    // crossing issued in cycle 30 can still be served in cycle 31.
    logic bank_flush;
    logic flush_parity;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_flush <= 1'b0;
        end else begin
            bank_flush <= flush;
        end
    end

    always_ff @(posedge clk) begin
        if (flush) begin
            flush_parity <= flush_epoch[0];
        end
    end

    // BANK QUEUES
    logic [7:0] serve;
    logic [7:0] serve_parity;

    for (genvar k = 0; k < 8; k++) begin : g_bank
        share_queue u_queue (
            .clk          (clk),
            .rst          (rst),
            .test_en      (test_en),
            .flush        (bank_flush),
            .write0_valid (issue0_valid[k]),
            .write0_epoch (issue0_epoch),
            .write0_addr  (issue0_addr[k]),
            .write0_long  (issue0_long[k]),
            .write0_short (issue0_short[k]),
            .write1_valid (issue1_valid[k]),
            .write1_epoch (issue1_epoch),
            .write1_addr  (issue1_addr[k]),
            .write1_long  (issue1_long[k]),
            .write1_short (issue1_short[k]),
            .out_valid    (bank_valid[k]),
            .out_epoch    (bank_epoch[k]),
            .out_addr     (bank_addr[k]),
            .out_long     (bank_long[k]),
            .out_short    (bank_short[k]),
            .serve        (serve[k]),
            .serve_parity (serve_parity[k])
        );
    end

    // DROP COUNT
    // Every share of a crossing that reaches the crossbar input is either
    // served or dropped by its bank flush, so the drop count is the shares
    // that entered less the shares served. One count runs per epoch parity
    // because the next crossing's shares enter in the bank flush cycle. A
    // share counts as served in the cycle its queue serves it, which lets the
    // count close with the bank flush.
    logic [7:0]      entered [2];
    logic [7:0]      served [2];
    logic [1:0][7:0] unserved;
    logic [1:0][7:0] unserved_next;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            entered[p] = 8'd0;
            served[p] = 8'd0;
            for (int i = 0; i < SPLITS; i++) begin
                entered[p] = entered[p] + {7'd0, l0_grp_valid & l0_share_valid[i] & (l0_grp_epoch[0] == p[0])};
                entered[p] = entered[p] + {7'd0, l1_grp_valid & l1_share_valid[i] & (l1_grp_epoch[0] == p[0])};
            end
            for (int k = 0; k < 8; k++) begin
                served[p] = served[p] + {7'd0, serve[k] & (serve_parity[k] == p[0])};
            end
            unserved_next[p] = unserved[p] + entered[p] - served[p];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            unserved <= '0;
            drop_valid <= 1'b0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (bank_flush && flush_parity == p[0]) begin
                    unserved[p] <= 8'd0;
                end else begin
                    unserved[p] <= unserved_next[p];
                end
            end
            drop_valid <= bank_flush;
        end
    end

    always_ff @(posedge clk) begin
        if (bank_flush) begin
            drop_count <= unserved_next[flush_parity];
        end
    end

endmodule
