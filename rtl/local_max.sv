// Local maxima of the box totals in the six owned columns, four candidate slots per event.
module local_max (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  test_en,
    input  logic                  box_valid,
    input  logic [2:0]            box_band,
    input  logic [1:0]            box_pair,
    input  logic [3:0]            box_epoch,
    input  logic [21:0]           box_threshold,
    input  logic [3:0]            box_scale,
    input  logic [5:0][1:0][20:0] box_long,       // [row][column]
    input  logic [5:0][1:0][20:0] box_short,
    input  logic [5:0][1:0][21:0] box_total,
    output logic                  peak_valid,
    output logic                  peak_last,
    output logic [3:0]            peak_epoch,
    output logic [21:0]           peak_threshold,
    output logic [3:0]            peak_scale,
    output logic [3:0]            peak_found,     // [slot]
    output logic [3:0][21:0]      peak_total,
    output logic [3:0][20:0]      peak_long,
    output logic [3:0][20:0]      peak_short,
    output logic [3:0][4:0]       peak_eta,
    output logic [3:0][2:0]       peak_phi        // owned column, phi - 2
);

    // PREVIOUS EVENT
    logic                  history_clk;
    logic [5:0][1:0][21:0] last_total;
    logic [5:0][20:0]      last_long;             // right column
    logic [5:0][20:0]      last_short;
    logic [20:0]           last_left_long;        // left column, row 3
    logic [20:0]           last_left_short;

    clock_gate u_history_gate (
        .clk     (clk),
        .en      (box_valid),
        .test_en (test_en),
        .gclk    (history_clk)
    );

    always_ff @(posedge history_clk) begin
        last_total <= box_total;
        for (int row = 0; row < 6; row++) begin
            last_long[row] <= box_long[row][1];
            last_short[row] <= box_short[row][1];
        end
        last_left_long <= box_long[3][0];
        last_left_short <= box_short[3][0];
    end

    // ROWS 4B-4 AND 4B-3 FROM THE PREVIOUS BAND
    // Fed from the previous event and shifted once per event. The same pair of
    // the previous band is always in place 2 and the pair left of it in place 3.
    logic [3:0][1:0][1:0][21:0] prior_total;      // [place][row][column]
    logic [3:0][1:0][20:0]      prior_long;       // [place][column], row 4B-3
    logic [3:0][1:0][20:0]      prior_short;

    always_ff @(posedge history_clk) begin
        prior_total[0][0] <= last_total[2];
        prior_total[0][1] <= last_total[3];
        prior_long[0][0] <= last_left_long;
        prior_long[0][1] <= last_long[3];
        prior_short[0][0] <= last_left_short;
        prior_short[0][1] <= last_short[3];
        for (int place = 1; place < 4; place++) begin
            prior_total[place] <= prior_total[place - 1];
            prior_long[place] <= prior_long[place - 1];
            prior_short[place] <= prior_short[place - 1];
        end
    end

    // WINDOW
    // Rows 0 to 7 are eta 4B-4 to 4B+3 and columns 0 to 3 are phi 2p-1 to 2p+2
    // for pair p. The decided centres are rows 1 to 7 in columns 1 and 2.
    logic [7:0][3:0][21:0] window;
    logic [7:1][2:1][20:0] centre_long;
    logic [7:1][2:1][20:0] centre_short;

    always_comb begin
        for (int row = 0; row < 2; row++) begin
            for (int column = 0; column < 2; column++) begin
                window[row][column] = prior_total[3][row][column];
                window[row][column + 2] = prior_total[2][row][column];
            end
        end
        for (int row = 2; row < 8; row++) begin
            for (int column = 0; column < 2; column++) begin
                window[row][column] = last_total[row - 2][column];
                window[row][column + 2] = box_total[row - 2][column];
            end
        end
        centre_long[1][1] = prior_long[3][1];
        centre_short[1][1] = prior_short[3][1];
        centre_long[1][2] = prior_long[2][0];
        centre_short[1][2] = prior_short[2][0];
        for (int row = 2; row < 8; row++) begin
            centre_long[row][1] = last_long[row - 2];
            centre_short[row][1] = last_short[row - 2];
            centre_long[row][2] = box_long[row - 2][0];
            centre_short[row][2] = box_short[row - 2][0];
        end
    end

    // NEIGHBOUR COMPARES
    // Of two neighbours, the one with the greater eta, or the same eta and the
    // greater phi, wins a tie. Each pair is written as "winner-on-tie >= other"
    // in both centres that use it, so the two compares are the same logic.
    logic [7:1][2:1][7:0] beats;                  // [row][column][neighbour]
    logic [7:1]           row_decided;
    logic                 band_first;
    logic                 band_last;

    assign band_first = (box_band == 3'd0);
    assign band_last = (box_band == 3'd4);

    always_comb begin
        for (int row = 1; row < 8; row++) begin
            for (int column = 1; column < 3; column++) begin
                for (int neighbour = 0; neighbour < 8; neighbour++) begin
                    beats[row][column][neighbour] = 1'b1;
                end
            end
        end
        for (int row = 1; row < 8; row++) begin
            for (int column = 1; column < 3; column++) begin
                beats[row][column][0] = window[row][column] >= window[row][column - 1];
                beats[row][column][1] = !(window[row][column + 1] >= window[row][column]);
                beats[row][column][2] = window[row][column] >= window[row - 1][column - 1];
                beats[row][column][3] = window[row][column] >= window[row - 1][column];
                beats[row][column][4] = window[row][column] >= window[row - 1][column + 1];
                // Row 7 is eta 19 when it is decided, with no grid row above.
                if (row < 7) begin
                    beats[row][column][5] = !(window[row + 1][column - 1] >= window[row][column]);
                    beats[row][column][6] = !(window[row + 1][column] >= window[row][column]);
                    beats[row][column][7] = !(window[row + 1][column + 1] >= window[row][column]);
                end
            end
        end
    end

    // Band 0 decides nothing. Its only grid row, eta 0, can never be a local
    // maximum: cells are never negative, so the box of eta 1 holds at least as
    // much, and eta 1 wins the tie. Rows below eta 0 are never compared then.
    always_comb begin
        for (int row = 1; row < 5; row++) begin
            row_decided[row] = !band_first;
        end
        for (int row = 5; row < 8; row++) begin
            row_decided[row] = band_last;
        end
    end

    // CANDIDATE SLOTS
    // Slot s takes rows 2s+1 and 2s+2 of both decided columns (slot 3 only row
    // 7). All centres of a slot touch each other, so at most one of them is a
    // local maximum and the slot is a plain AND-OR of its members.
    logic             decide;
    logic [7:1][2:1]  peak;
    logic [3:0]       slot_found;
    logic [3:0][21:0] slot_total;
    logic [3:0][20:0] slot_long;
    logic [3:0][20:0] slot_short;
    logic [3:0][4:0]  slot_eta;
    logic [3:0][2:0]  slot_phi;
    logic [4:0]       eta_base;
    logic [2:0]       phi_base;

    assign decide = box_valid && (box_pair != 2'd0);
    assign eta_base = 5'({box_band, 2'b00}) - 5'd4;
    assign phi_base = 3'({box_pair, 1'b0}) - 3'd3;

    always_comb begin
        for (int row = 1; row < 8; row++) begin
            for (int column = 1; column < 3; column++) begin
                peak[row][column] = decide && row_decided[row] && (&beats[row][column]);
            end
        end
        for (int slot = 0; slot < 4; slot++) begin
            slot_found[slot] = 1'b0;
            slot_total[slot] = '0;
            slot_long[slot] = '0;
            slot_short[slot] = '0;
            slot_eta[slot] = '0;
            slot_phi[slot] = '0;
        end
        for (int row = 1; row < 8; row++) begin
            for (int column = 1; column < 3; column++) begin
                if (peak[row][column]) begin
                    slot_found[(row - 1) / 2] = 1'b1;
                    slot_total[(row - 1) / 2] = slot_total[(row - 1) / 2] | window[row][column];
                    slot_long[(row - 1) / 2] = slot_long[(row - 1) / 2] | centre_long[row][column];
                    slot_short[(row - 1) / 2] = slot_short[(row - 1) / 2] | centre_short[row][column];
                    slot_eta[(row - 1) / 2] = slot_eta[(row - 1) / 2] | (eta_base + 5'(row));
                    slot_phi[(row - 1) / 2] = slot_phi[(row - 1) / 2] | (phi_base + 3'(column));
                end
            end
        end
    end

    // OUTPUT REGISTER
    logic first_event;
    logic cfg_clk;

    assign first_event = box_valid && band_first && (box_pair == 2'd0);

    clock_gate u_cfg_gate (
        .clk     (clk),
        .en      (first_event),
        .test_en (test_en),
        .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        peak_threshold <= box_threshold;
        peak_scale <= box_scale;
    end

    always_ff @(posedge clk) begin
        if (rst)
            peak_valid <= 1'b0;
        else
            peak_valid <= decide;
    end

    always_ff @(posedge clk) begin
        peak_last <= band_last && (box_pair == 2'd3);
        peak_epoch <= box_epoch;
        peak_found <= slot_found;
        peak_total <= slot_total;
        peak_long <= slot_long;
        peak_short <= slot_short;
        peak_eta <= slot_eta;
        peak_phi <= slot_phi;
    end

endmodule
