// Crossbar that writes every arriving share into its bank's queue, with the drop count.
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

    // LANES
    // Lane i carries split i of link 0, and lane SPLITS + i split i of link
    // 1, which is also the write order of one cycle.
    localparam int LANES = 2 * SPLITS;

    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][2:0]  lane_bank;
    logic [LANES-1:0]       lane_parity;
    logic [LANES-1:0][4:0]  lane_addr;
    logic [LANES-1:0][12:0] lane_long;
    logic [LANES-1:0][12:0] lane_short;

    always_comb begin
        for (int i = 0; i < SPLITS; i++) begin
            lane_valid[i] = l0_grp_valid & l0_share_valid[i];
            lane_bank[i] = l0_share_bank[i];
            lane_parity[i] = l0_grp_epoch[0];
            lane_addr[i] = l0_share_addr[i];
            lane_long[i] = l0_share_long[i];
            lane_short[i] = l0_share_short[i];
            lane_valid[SPLITS + i] = l1_grp_valid & l1_share_valid[i];
            lane_bank[SPLITS + i] = l1_share_bank[i];
            lane_parity[SPLITS + i] = l1_grp_epoch[0];
            lane_addr[SPLITS + i] = l1_share_addr[i];
            lane_long[SPLITS + i] = l1_share_long[i];
            lane_short[SPLITS + i] = l1_share_short[i];
        end
    end

    // WRITE RANK
    // A lane's rank is the number of earlier lanes of this cycle that name
    // the same bank, so it serves every bank queue.
    logic [LANES-1:0][2:0] lane_rank;

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            lane_rank[i] = 3'd0;
            for (int j = 0; j < i; j++) begin
                lane_rank[i] = lane_rank[i] + 3'(lane_valid[j] & (lane_bank[j] == lane_bank[i]));
            end
        end
    end

    // EPOCH OF EACH PARITY
    // Entries keep only the epoch's low bit. The queues never hold shares of
    // two crossings of one parity, because a crossing's shares are flushed
    // 25 cycles before the next crossing of its parity arrives.
    logic [1:0][3:0] parity_epoch;

    for (genvar p = 0; p < 2; p++) begin : g_parity
        logic       load;
        logic       epoch_clock;
        logic [3:0] stored;

        assign load = (l0_grp_valid & (l0_grp_epoch[0] == p[0])) | (l1_grp_valid & (l1_grp_epoch[0] == p[0]));

        clock_gate u_gate (
            .clk     (clk),
            .en      (load),
            .test_en (test_en),
            .gclk    (epoch_clock)
        );

        always_ff @(posedge epoch_clock) begin
            stored <= l0_grp_valid ? l0_grp_epoch : l1_grp_epoch;
        end

        assign parity_epoch[p] = stored;
    end

    // BANK FLUSH
    // Cycle 31 of the crossing, one cycle after the timer's flush, so that
    // the crossing's last share is served before its leftovers leave.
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
        logic [LANES-1:0] hit;

        always_comb begin
            for (int i = 0; i < LANES; i++) begin
                hit[i] = lane_valid[i] & (lane_bank[i] == 3'(k));
            end
        end

        share_queue #(
            .LANES (LANES)
        ) u_queue (
            .clk          (clk),
            .rst          (rst),
            .test_en      (test_en),
            .flush        (bank_flush),
            .write_hit    (hit),
            .write_rank   (lane_rank),
            .lane_parity  (lane_parity),
            .lane_addr    (lane_addr),
            .lane_long    (lane_long),
            .lane_short   (lane_short),
            .parity_epoch (parity_epoch),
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
    // Every share of a crossing that reaches the crossbar input is served,
    // refused by a full queue or flushed, so the drop count is the shares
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
