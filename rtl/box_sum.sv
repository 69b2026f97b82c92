// Five by five box sums of the streamed grid, one pair of centre columns per event.
module box_sum (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  test_en,
    input  logic                  tile_valid,
    input  logic [4:0]            tile,
    input  logic [3:0]            tile_epoch,
    input  logic [7:0][20:0]      cell_long,      // element k is bank k
    input  logic [7:0][20:0]      cell_short,
    input  logic [21:0]           cfg_threshold,
    input  logic [3:0]            cfg_scale,
    output logic                  box_valid,
    output logic [2:0]            box_band,
    output logic [1:0]            box_pair,
    output logic [3:0]            box_epoch,
    output logic [21:0]           box_threshold,
    output logic [3:0]            box_scale,
    output logic [5:0][1:0][20:0] box_long,       // [row][column]
    output logic [5:0][1:0][20:0] box_short,
    output logic [5:0][1:0][21:0] box_total
);

    // CONFIGURATION OF THE STREAMING CROSSING
    logic        tile_first;
    logic        tile_cfg_clk;
    logic [21:0] tile_threshold;
    logic [3:0]  tile_scale;

    assign tile_first = tile_valid && (tile == 5'd0);

    clock_gate u_tile_cfg_gate (
        .clk     (clk),
        .en      (tile_first),
        .test_en (test_en),
        .gclk    (tile_cfg_clk)
    );

    always_ff @(posedge tile_cfg_clk) begin
        tile_threshold <= cfg_threshold;
        tile_scale <= cfg_scale;
    end

    // INPUT REGISTER
    logic                       in_valid;
    logic [2:0]                 in_band;
    logic [2:0]                 in_position;      // tile within its band, 0 to 4
    logic [3:0]                 in_epoch;
    logic [1:0][3:0][1:0][20:0] in_cell;          // [depth][row][column]

    always_ff @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= tile_valid;
    end

    always_ff @(posedge clk) begin
        in_band <= 3'(tile / 5'd5);
        in_position <= 3'(tile % 5'd5);
        in_epoch <= tile_epoch;
        for (int row = 0; row < 4; row++) begin
            for (int column = 0; column < 2; column++) begin
                in_cell[0][row][column] <= cell_long[2 * row + column];
                in_cell[1][row][column] <= cell_short[2 * row + column];
            end
        end
    end

    // PAIR SUMS AND ODD COLUMNS OF THE LAST THREE TILES
    logic                 lag1_valid;
    logic [2:0]           lag1_band;
    logic [2:0]           lag1_position;
    logic [3:0]           lag1_epoch;
    logic [1:0][3:0][20:0] lag1_pair;
    logic [1:0][3:0][20:0] lag2_pair;
    logic [1:0][3:0][20:0] lag1_odd;
    logic [1:0][3:0][20:0] lag2_odd;
    logic [1:0][3:0][20:0] lag3_odd;

    always_ff @(posedge clk) begin
        if (rst)
            lag1_valid <= 1'b0;
        else
            lag1_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        lag1_band <= in_band;
        lag1_position <= in_position;
        lag1_epoch <= in_epoch;
        for (int depth = 0; depth < 2; depth++) begin
            for (int row = 0; row < 4; row++) begin
                lag1_pair[depth][row] <= in_cell[depth][row][0] + in_cell[depth][row][1];
                lag2_pair[depth][row] <= lag1_pair[depth][row];
                lag1_odd[depth][row] <= in_cell[depth][row][1];
                lag2_odd[depth][row] <= lag1_odd[depth][row];
                lag3_odd[depth][row] <= lag2_odd[depth][row];
            end
        end
    end

    // HORIZONTAL SUMS
    // An event is the tile at position k (1 to 4) in lag1. It completes centre
    // columns 2k-1 and 2k from columns 2k-3 to 2k+2. Column 2k-3 lies outside the
    // grid for k = 1 and column 2k+2 for k = 4, where the registers hold the
    // neighbouring band or crossing, so both are masked.
    logic                       lag1_event;
    logic                       left_open;
    logic                       right_open;
    logic                       row_valid;
    logic [2:0]                 row_band;
    logic [1:0]                 row_pair;
    logic [3:0]                 row_epoch;
    logic [1:0][3:0][1:0][20:0] row_sum;          // [depth][row][column]

    assign lag1_event = lag1_valid && (lag1_position != 3'd0);
    assign left_open = (lag1_position != 3'd1);
    assign right_open = (lag1_position != 3'd4);

    always_ff @(posedge clk) begin
        if (rst)
            row_valid <= 1'b0;
        else
            row_valid <= lag1_event;
    end

    always_ff @(posedge clk) begin
        row_band <= lag1_band;
        row_pair <= 2'(lag1_position - 3'd1);
        row_epoch <= lag1_epoch;
        for (int depth = 0; depth < 2; depth++) begin
            for (int row = 0; row < 4; row++) begin
                row_sum[depth][row][0] <= (left_open ? lag3_odd[depth][row] : 21'd0)
                                        + lag2_pair[depth][row]
                                        + lag1_pair[depth][row];
                row_sum[depth][row][1] <= lag2_pair[depth][row]
                                        + lag1_pair[depth][row]
                                        + (right_open ? in_cell[depth][row][0] : 21'd0);
            end
        end
    end

    // SUFFIX SUMS OF THE PREVIOUS BAND
    // A shift register of four events. The entry written by the same pair one
    // band earlier is always in the last place, so no read multiplexer is needed.
    // Entry fields are the sums of band rows 0-3, 1-3, 2-3 and 3.
    logic                       history_clk;
    logic [3:0][1:0][1:0][3:0][20:0] history;     // [place][depth][column][suffix]
    logic [1:0][1:0][3:0][20:0] history_next;
    logic [1:0][1:0][3:0][20:0] above;

    clock_gate u_history_gate (
        .clk     (clk),
        .en      (row_valid),
        .test_en (test_en),
        .gclk    (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history[0] <= history_next;
        history[1] <= history[0];
        history[2] <= history[1];
        history[3] <= history[2];
    end

    // VERTICAL SUMS
    // Rows 0 to 3 are eta 4B-2 to 4B+1 of band B. Rows 4 and 5 still miss the
    // next band and are complete only in band 4. In band 0 the previous band is
    // outside the grid, and only the suffix of row 3 (eta 1) is masked. Eta -2
    // to 0 are never decided, and eta 1 is the only centre that eta 0 is
    // compared with, which cannot be a maximum either.
    logic                       column_valid;
    logic [2:0]                 column_band;
    logic [1:0]                 column_pair;
    logic [3:0]                 column_epoch;
    logic [1:0][5:0][1:0][20:0] column_sum;       // [depth][row][column]

    always_comb begin
        for (int depth = 0; depth < 2; depth++) begin
            for (int column = 0; column < 2; column++) begin
                above[depth][column][0] = history[3][depth][column][0];
                above[depth][column][1] = history[3][depth][column][1];
                above[depth][column][2] = history[3][depth][column][2];
                above[depth][column][3] = (row_band == 3'd0) ? 21'd0 : history[3][depth][column][3];
                history_next[depth][column][0] = row_sum[depth][0][column]
                                               + row_sum[depth][1][column]
                                               + row_sum[depth][2][column]
                                               + row_sum[depth][3][column];
                history_next[depth][column][1] = row_sum[depth][1][column]
                                               + row_sum[depth][2][column]
                                               + row_sum[depth][3][column];
                history_next[depth][column][2] = row_sum[depth][2][column]
                                               + row_sum[depth][3][column];
                history_next[depth][column][3] = row_sum[depth][3][column];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            column_valid <= 1'b0;
        else
            column_valid <= row_valid;
    end

    always_ff @(posedge clk) begin
        column_band <= row_band;
        column_pair <= row_pair;
        column_epoch <= row_epoch;
        for (int depth = 0; depth < 2; depth++) begin
            for (int column = 0; column < 2; column++) begin
                column_sum[depth][0][column] <= above[depth][column][0]
                                              + row_sum[depth][0][column];
                column_sum[depth][1][column] <= above[depth][column][1]
                                              + row_sum[depth][0][column]
                                              + row_sum[depth][1][column];
                column_sum[depth][2][column] <= above[depth][column][2]
                                              + row_sum[depth][0][column]
                                              + row_sum[depth][1][column]
                                              + row_sum[depth][2][column];
                column_sum[depth][3][column] <= above[depth][column][3]
                                              + row_sum[depth][0][column]
                                              + row_sum[depth][1][column]
                                              + row_sum[depth][2][column]
                                              + row_sum[depth][3][column];
                column_sum[depth][4][column] <= history_next[depth][column][0];
                column_sum[depth][5][column] <= history_next[depth][column][1];
            end
        end
    end

    // TOTALS AND OUTPUT REGISTER
    // The configuration is read downstream only with the first event of a
    // crossing (band 0, pair 0), which comes long before the next tile 0.
    assign box_threshold = tile_threshold;
    assign box_scale = tile_scale;

    always_ff @(posedge clk) begin
        if (rst)
            box_valid <= 1'b0;
        else
            box_valid <= column_valid;
    end

    always_ff @(posedge clk) begin
        box_band <= column_band;
        box_pair <= column_pair;
        box_epoch <= column_epoch;
        for (int row = 0; row < 6; row++) begin
            for (int column = 0; column < 2; column++) begin
                box_long[row][column] <= column_sum[0][row][column];
                box_short[row][column] <= column_sum[1][row][column];
                box_total[row][column] <= column_sum[0][row][column] + column_sum[1][row][column];
            end
        end
    end

endmodule
