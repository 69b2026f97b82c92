// Share queue of one bank, written on arrival through interleaved write columns, with the bank share register.
module share_queue #(
    parameter int LANES = 6,
    parameter int DEPTH = 24
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   test_en,

    input  logic                   flush,

    input  logic [LANES-1:0]       write_hit,     // lanes that name this bank
    input  logic [LANES-1:0][2:0]  write_rank,    // place among this cycle's writes to the bank
    input  logic [LANES-1:0]       lane_parity,
    input  logic [LANES-1:0][4:0]  lane_addr,
    input  logic [LANES-1:0][12:0] lane_long,
    input  logic [LANES-1:0][12:0] lane_short,

    input  logic [1:0][3:0]        parity_epoch,  // epoch of the crossing of each parity

    output logic                   out_valid,
    output logic [3:0]             out_epoch,
    output logic [4:0]             out_addr,
    output logic [12:0]            out_long,
    output logic [12:0]            out_short,

    output logic                   serve,
    output logic                   serve_parity
);

    // Position p of the queue lies in column p mod LANES and row p / LANES,
    // so the writes of one cycle, at consecutive positions, always land in
    // different columns.
    localparam int ROWS = DEPTH / LANES;
    localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
    localparam int COLUMN_BITS = $clog2(LANES);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    typedef struct packed {
        logic        parity;
        logic [4:0]  addr;
        logic [12:0] long_et;
        logic [12:0] short_et;
    } share_t;

    share_t                 entry [ROWS][LANES];
    logic [ROW_BITS-1:0]    head_row;
    logic [COLUMN_BITS-1:0] head_column;
    logic [ROW_BITS-1:0]    tail_row;
    logic [COLUMN_BITS-1:0] tail_column;
    logic [COUNT_BITS-1:0]  count;

    // SERVICE
    share_t head_share;

    assign serve = count != '0;
    assign head_share = entry[head_row][head_column];
    assign serve_parity = head_share.parity;

    // ROOM
    // The flush empties the queue after this cycle's service, so every
    // write of the flush cycle finds room. Otherwise the writes of rank
    // below the room are taken. Both depend on registers alone, which keeps
    // them off the write path.
    logic [COUNT_BITS-1:0] room;
    logic [COUNT_BITS-1:0] base;

    assign room = COUNT_BITS'(DEPTH) - count + COUNT_BITS'(serve);
    assign base = flush ? '0 : count - COUNT_BITS'(serve);

    // WRITE COLUMNS
    // Column c takes the write whose rank is its distance from the tail
    // column, in the tail row or, past the last column, in the next row.
    logic [LANES-1:0][2:0]          column_rank;
    logic [LANES-1:0]               column_room;
    logic [LANES-1:0]               column_write;
    logic [LANES-1:0][ROW_BITS-1:0] column_row;
    share_t                         column_share [LANES];

    always_comb begin
        for (int c = 0; c < LANES; c++) begin
            if (c >= int'(tail_column)) begin
                column_rank[c] = 3'(c - int'(tail_column));
                column_row[c] = tail_row;
            end else begin
                column_rank[c] = 3'(c + LANES - int'(tail_column));
                column_row[c] = (int'(tail_row) == ROWS - 1) ? '0 : tail_row + 1'b1;
            end
            column_room[c] = flush | (COUNT_BITS'(column_rank[c]) < room);
            column_write[c] = 1'b0;
            column_share[c] = '0;
            for (int i = 0; i < LANES; i++) begin
                if (write_hit[i] && write_rank[i] == column_rank[c]) begin
                    column_write[c] = column_room[c];
                    column_share[c].parity = column_share[c].parity | lane_parity[i];
                    column_share[c].addr = column_share[c].addr | lane_addr[i];
                    column_share[c].long_et = column_share[c].long_et | lane_long[i];
                    column_share[c].short_et = column_share[c].short_et | lane_short[i];
                end
            end
        end
    end

    // ACCEPTED WRITES
    // The accepted writes are the first in rank, so their number is the
    // smaller of the hit count and the room. It selects among pointer and
    // count values prepared from the registers.
    logic [3:0]       hit_count;
    logic [LANES:0]   at_least;
    logic [LANES:0]   accepted;

    always_comb begin
        hit_count = 4'd0;
        for (int i = 0; i < LANES; i++) begin
            hit_count = hit_count + 4'(write_hit[i]);
        end
        for (int m = 0; m <= LANES; m++) begin
            at_least[m] = (hit_count >= 4'(m)) & (flush | (room >= COUNT_BITS'(m)));
        end
        for (int m = 0; m < LANES; m++) begin
            accepted[m] = at_least[m] & ~at_least[m + 1];
        end
        accepted[LANES] = at_least[LANES];
    end

    // POINTERS
    logic [ROW_BITS-1:0]    tail_row_next;
    logic [COLUMN_BITS-1:0] tail_column_next;
    logic [COUNT_BITS-1:0]  count_next;
    logic [ROW_BITS-1:0]    head_row_next;
    logic [COLUMN_BITS-1:0] head_column_next;

    always_comb begin
        tail_row_next = '0;
        tail_column_next = '0;
        count_next = '0;
        for (int m = 0; m <= LANES; m++) begin
            if (accepted[m]) begin
                if (int'(tail_column) + m >= LANES) begin
                    tail_column_next = tail_column_next | COLUMN_BITS'(int'(tail_column) + m - LANES);
                    tail_row_next = tail_row_next | ((int'(tail_row) == ROWS - 1) ? '0 : tail_row + 1'b1);
                end else begin
                    tail_column_next = tail_column_next | COLUMN_BITS'(int'(tail_column) + m);
                    tail_row_next = tail_row_next | tail_row;
                end
                count_next = count_next | (base + COUNT_BITS'(m));
            end
        end

        if (flush) begin
            head_column_next = tail_column;
            head_row_next = tail_row;
        end else if (!serve) begin
            head_column_next = head_column;
            head_row_next = head_row;
        end else if (int'(head_column) == LANES - 1) begin
            head_column_next = '0;
            head_row_next = (int'(head_row) == ROWS - 1) ? '0 : head_row + 1'b1;
        end else begin
            head_column_next = head_column + 1'b1;
            head_row_next = head_row;
        end
    end

    // CONTROL
    always_ff @(posedge clk) begin
        if (rst) begin
            head_row <= '0;
            head_column <= '0;
            tail_row <= '0;
            tail_column <= '0;
            count <= '0;
            out_valid <= 1'b0;
        end else begin
            head_row <= head_row_next;
            head_column <= head_column_next;
            tail_row <= tail_row_next;
            tail_column <= tail_column_next;
            count <= count_next;
            out_valid <= serve;
        end
    end

    // ENTRIES
    for (genvar r = 0; r < ROWS; r++) begin : g_row
        for (genvar c = 0; c < LANES; c++) begin : g_column
            logic   entry_clock;
            share_t stored;

            clock_gate u_gate (
                .clk     (clk),
                .en      (column_write[c] & (column_row[c] == ROW_BITS'(r))),
                .test_en (test_en),
                .gclk    (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                stored <= column_share[c];
            end

            assign entry[r][c] = stored;
        end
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
        out_epoch <= parity_epoch[head_share.parity];
        out_addr <= head_share.addr;
        out_long <= head_share.long_et;
        out_short <= head_share.short_et;
    end

endmodule
