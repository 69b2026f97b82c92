// Unit testbench of box_sum, local_max and jet_select against a model of the crossing function.
module jets_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int ROWS = 20;
    localparam int COLUMNS = 10;
    localparam int CROSSINGS = 400;
    localparam int CYCLES = 12000;
    localparam int BANK_LIMIT = 25 * 8191;    // one bank serves at most 25 shares of 8191
    localparam int FIRST_WORD = 69;
    localparam int WORDS = 6;

    // DEVICE UNDER TEST
    logic                  clk = 1'b0;
    logic                  rst;
    logic                  test_en;
    logic                  tile_valid;
    logic [4:0]            tile;
    logic [3:0]            tile_epoch;
    logic [7:0][20:0]      cell_long;
    logic [7:0][20:0]      cell_short;
    logic [21:0]           cfg_threshold;
    logic [3:0]            cfg_scale;

    logic                  box_valid;
    logic [2:0]            box_band;
    logic [1:0]            box_pair;
    logic [3:0]            box_epoch;
    logic [21:0]           box_threshold;
    logic [3:0]            box_scale;
    logic [5:0][1:0][20:0] box_long;
    logic [5:0][1:0][20:0] box_short;
    logic [5:0][1:0][21:0] box_total;

    logic                  peak_valid;
    logic                  peak_last;
    logic [3:0]            peak_epoch;
    logic [21:0]           peak_threshold;
    logic [3:0]            peak_scale;
    logic [3:0]            peak_found;
    logic [3:0][21:0]      peak_total;
    logic [3:0][20:0]      peak_long;
    logic [3:0][20:0]      peak_short;
    logic [3:0][4:0]       peak_eta;
    logic [3:0][2:0]       peak_phi;

    logic                  jet_valid;
    logic [31:0]           jet_data;

    always #0.5 clk = !clk;

    box_sum u_box (
        .clk           (clk),
        .rst           (rst),
        .test_en       (test_en),
        .tile_valid    (tile_valid),
        .tile          (tile),
        .tile_epoch    (tile_epoch),
        .cell_long     (cell_long),
        .cell_short    (cell_short),
        .cfg_threshold (cfg_threshold),
        .cfg_scale     (cfg_scale),
        .box_valid     (box_valid),
        .box_band      (box_band),
        .box_pair      (box_pair),
        .box_epoch     (box_epoch),
        .box_threshold (box_threshold),
        .box_scale     (box_scale),
        .box_long      (box_long),
        .box_short     (box_short),
        .box_total     (box_total)
    );

    local_max u_max (
        .clk            (clk),
        .rst            (rst),
        .test_en        (test_en),
        .box_valid      (box_valid),
        .box_band       (box_band),
        .box_pair       (box_pair),
        .box_epoch      (box_epoch),
        .box_threshold  (box_threshold),
        .box_scale      (box_scale),
        .box_long       (box_long),
        .box_short      (box_short),
        .box_total      (box_total),
        .peak_valid     (peak_valid),
        .peak_last      (peak_last),
        .peak_epoch     (peak_epoch),
        .peak_threshold (peak_threshold),
        .peak_scale     (peak_scale),
        .peak_found     (peak_found),
        .peak_total     (peak_total),
        .peak_long      (peak_long),
        .peak_short     (peak_short),
        .peak_eta       (peak_eta),
        .peak_phi       (peak_phi)
    );

    jet_select u_select (
        .clk            (clk),
        .rst            (rst),
        .test_en        (test_en),
        .peak_valid     (peak_valid),
        .peak_last      (peak_last),
        .peak_epoch     (peak_epoch),
        .peak_threshold (peak_threshold),
        .peak_scale     (peak_scale),
        .peak_found     (peak_found),
        .peak_total     (peak_total),
        .peak_long      (peak_long),
        .peak_short     (peak_short),
        .peak_eta       (peak_eta),
        .peak_phi       (peak_phi),
        .jet_valid      (jet_valid),
        .jet_data       (jet_data)
    );

    // RANDOM NUMBERS
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % 32'(limit));
    endfunction

    // CROSSINGS
    int          count = 0;
    int          next_start = 10;
    int          since_reset = 0;
    int          start [CROSSINGS];
    bit          killed [CROSSINGS];
    int          kill_cycle [CROSSINGS];       // first cycle of the reset that loses it
    int          epoch [CROSSINGS];
    string       label [CROSSINGS];
    int          grid_long [CROSSINGS][ROWS][COLUMNS];
    int          grid_short [CROSSINGS][ROWS][COLUMNS];
    int          threshold [CROSSINGS];
    int          scale [CROSSINGS];
    logic [31:0] expected [CROSSINGS][WORDS];
    int          jet_count [CROSSINGS];
    int          late_rows [CROSSINGS];        // bit r-17 set when a sent jet has eta r
    int          reset_start [2];
    int          reset_end [2];
    int          resets = 0;

    function automatic int open_crossing(string name, int gap, int new_threshold, int new_scale);
        int x;
        x = count;
        count++;
        start[x] = next_start + 25 * gap;
        next_start = start[x] + 25;
        killed[x] = 1'b0;
        kill_cycle[x] = CYCLES;
        epoch[x] = since_reset % 16;
        since_reset++;
        label[x] = name;
        threshold[x] = new_threshold;
        scale[x] = new_scale;
        for (int eta = 0; eta < ROWS; eta++) begin
            for (int phi = 0; phi < COLUMNS; phi++) begin
                grid_long[x][eta][phi] = 0;
                grid_short[x][eta][phi] = 0;
            end
        end
        return x;
    endfunction

    // Resets the unit for a few cycles at an offset from the start of crossing x.
    // Crossing x is lost, and the next crossing streams after the reset.
    function automatic void reset_during(int x, int offset, int length);
        reset_start[resets] = start[x] + offset;
        reset_end[resets] = start[x] + offset + length;
        if (x > 0 && start[x - 1] + FIRST_WORD + WORDS - 1 >= reset_start[resets])
            $fatal(1, "reset overlaps the words of crossing %0d", x - 1);
        killed[x] = 1'b1;
        kill_cycle[x] = reset_start[resets];
        while (next_start + 35 < reset_end[resets])
            next_start += 25;
        since_reset = 0;
        resets++;
    endfunction

    function automatic void add_cell(int x, int eta, int phi, int long_et, int short_et);
        grid_long[x][eta][phi] += long_et;
        grid_short[x][eta][phi] += short_et;
    endfunction

    // A tower split evenly over the four cells from (eta, phi) to (eta+1, phi+1).
    function automatic void add_spread(int x, int eta, int phi, int long_et, int short_et);
        for (int row = 0; row < 2; row++) begin
            for (int column = 0; column < 2; column++) begin
                add_cell(x, eta + row, phi + column, long_et / 4, short_et / 4);
            end
        end
    endfunction

    function automatic void check_legal(int x);
        int bank_long [8];
        int bank_short [8];
        for (int bank = 0; bank < 8; bank++) begin
            bank_long[bank] = 0;
            bank_short[bank] = 0;
        end
        for (int eta = 0; eta < ROWS; eta++) begin
            for (int phi = 0; phi < COLUMNS; phi++) begin
                bank_long[(eta % 4) * 2 + phi % 2] += grid_long[x][eta][phi];
                bank_short[(eta % 4) * 2 + phi % 2] += grid_short[x][eta][phi];
            end
        end
        for (int bank = 0; bank < 8; bank++) begin
            if (bank_long[bank] > BANK_LIMIT || bank_short[bank] > BANK_LIMIT)
                $fatal(1, "crossing %0d (%s) exceeds the bank limit", x, label[x]);
        end
    endfunction

    // MODEL
    int model_long [ROWS][COLUMNS];
    int model_short [ROWS][COLUMNS];
    int model_total [ROWS][COLUMNS];

    function automatic bit model_beats(int eta, int phi, int other_eta, int other_phi);
        if (model_total[eta][phi] != model_total[other_eta][other_phi])
            return model_total[eta][phi] > model_total[other_eta][other_phi];
        if (eta != other_eta)
            return eta > other_eta;
        return phi > other_phi;
    endfunction

    function automatic int saturate(int value, int shift);
        int rounded;
        rounded = (value + ((1 << shift) >>> 1)) >>> shift;
        return (rounded > 4095) ? 4095 : rounded;
    endfunction

    int cover_single = 0;
    int cover_spread = 0;
    int cover_tie_left = 0;
    int cover_tie_right = 0;
    int cover_many = 0;
    int cover_threshold = 0;
    int cover_saturated = 0;
    int cover_scaled = 0;
    int cover_rounded = 0;

    function automatic void model_crossing(int x);
        int jet_eta [120];
        int jet_phi [120];
        int jets;
        int best;
        int peak_total;
        int peak_equal;
        bit local_max;

        // box sums
        for (int eta = 0; eta < ROWS; eta++) begin
            for (int phi = 1; phi < COLUMNS - 1; phi++) begin
                model_long[eta][phi] = 0;
                model_short[eta][phi] = 0;
                for (int row = eta - 2; row <= eta + 2; row++) begin
                    for (int column = phi - 2; column <= phi + 2; column++) begin
                        if (row >= 0 && row < ROWS && column >= 0 && column < COLUMNS) begin
                            model_long[eta][phi] += grid_long[x][row][column];
                            model_short[eta][phi] += grid_short[x][row][column];
                        end
                    end
                end
                model_total[eta][phi] = model_long[eta][phi] + model_short[eta][phi];
            end
        end

        // local maxima and threshold
        jets = 0;
        for (int eta = 0; eta < ROWS; eta++) begin
            for (int phi = 2; phi < COLUMNS - 2; phi++) begin
                local_max = 1'b1;
                for (int row = eta - 1; row <= eta + 1; row++) begin
                    for (int column = phi - 1; column <= phi + 1; column++) begin
                        if (row >= 0 && row < ROWS && !(row == eta && column == phi)) begin
                            if (!model_beats(eta, phi, row, column))
                                local_max = 1'b0;
                        end
                    end
                end
                if (local_max && model_total[eta][phi] > threshold[x]) begin
                    jet_eta[jets] = eta;
                    jet_phi[jets] = phi;
                    jets++;
                end
                if (local_max && model_total[eta][phi] > 0 && model_total[eta][phi] <= threshold[x])
                    cover_threshold++;
                if (local_max && phi == 2 && model_total[eta][1] == model_total[eta][2] && model_total[eta][2] > 0)
                    cover_tie_left++;
                if (phi == 7 && model_total[eta][7] == model_total[eta][8] && model_total[eta][7] > 0) begin
                    local_max = 1'b1;
                    for (int row = eta - 1; row <= eta + 1; row++) begin
                        for (int column = 6; column <= 8; column++) begin
                            if (row >= 0 && row < ROWS && !(row == eta && column == 7) && column != 8) begin
                                if (!model_beats(eta, 7, row, column))
                                    local_max = 1'b0;
                            end
                        end
                    end
                    if (local_max)
                        cover_tie_right++;
                end
            end
        end
        jet_count[x] = jets;
        if (jets > WORDS)
            cover_many++;

        // order, highest first
        for (int place = 0; place < jets; place++) begin
            best = place;
            for (int other = place + 1; other < jets; other++) begin
                if (model_beats(jet_eta[other], jet_phi[other], jet_eta[best], jet_phi[best]))
                    best = other;
            end
            {jet_eta[place], jet_eta[best]} = {jet_eta[best], jet_eta[place]};
            {jet_phi[place], jet_phi[best]} = {jet_phi[best], jet_phi[place]};
        end

        // words
        late_rows[x] = 0;
        for (int place = 0; place < WORDS; place++) begin
            if (place < jets) begin
                expected[x][place] = {5'(jet_eta[place]), 3'(jet_phi[place] - 2),
                                      12'(saturate(model_long[jet_eta[place]][jet_phi[place]], scale[x])),
                                      12'(saturate(model_short[jet_eta[place]][jet_phi[place]], scale[x]))};
                if (jet_eta[place] >= 17)
                    late_rows[x] |= 1 << (jet_eta[place] - 17);
                if ((model_long[jet_eta[place]][jet_phi[place]] >>> scale[x]) > 4095
                    || (model_short[jet_eta[place]][jet_phi[place]] >>> scale[x]) > 4095)
                    cover_saturated++;
                if (scale[x] > 0 && expected[x][place][23:0] != 24'd0)
                    cover_scaled++;
                if (scale[x] > 0 && (model_long[jet_eta[place]][jet_phi[place]] >>> (scale[x] - 1)) % 2 == 1)
                    cover_rounded++;
            end else begin
                expected[x][place] = 32'd0;
            end
        end

        // a tower and its four-way split each give exactly one jet
        peak_total = 0;
        peak_equal = 0;
        for (int eta = 0; eta < ROWS; eta++) begin
            for (int phi = 1; phi < COLUMNS - 1; phi++) begin
                if (model_total[eta][phi] > peak_total) begin
                    peak_total = model_total[eta][phi];
                    peak_equal = 0;
                end
                if (model_total[eta][phi] == peak_total)
                    peak_equal++;
            end
        end
        if (label[x] == "single" || label[x] == "corner") begin
            if (jets != 1)
                $fatal(1, "model: crossing %0d, one tower gives %0d jets", x, jets);
            cover_single++;
        end
        if (label[x] == "spread") begin
            if (jets != 1 || peak_equal != 16)
                $fatal(1, "model: crossing %0d, spread tower gives %0d jets and %0d equal sums", x, jets, peak_equal);
            cover_spread++;
        end
    endfunction

    // SCENARIO
    function automatic void add_random_towers(int x, int towers, int largest);
        for (int tower = 0; tower < towers; tower++) begin
            add_cell(x, random_below(ROWS), random_below(COLUMNS), random_below(largest), random_below(largest));
        end
    endfunction

    function automatic void build_scenario();
        int x;
        int total;

        // isolated towers, swept over the grid
        for (int eta = 0; eta < ROWS; eta += 3) begin
            for (int phi = 0; phi < 6; phi++) begin
                if ((eta + phi) % 2 == 0) begin
                    x = open_crossing("single", 0, 0, 3);
                    add_cell(x, eta, phi, 1000 + 37 * eta, 500 + 11 * phi);
                end
            end
        end
        x = open_crossing("single", 0, 0, 0);
        add_cell(x, 19, 5, 8191, 8191);

        // one tower spread evenly over four cells
        x = open_crossing("spread", 0, 0, 2);
        add_spread(x, 8, 3, 8000, 4000);
        x = open_crossing("corner", 0, 0, 2);
        add_spread(x, 0, 0, 4000, 4000);
        x = open_crossing("spread", 0, 100, 1);
        add_spread(x, 17, 4, 6000, 2000);

        // plateaus across the owned-column edges
        x = open_crossing("edge", 0, 0, 0);
        add_cell(x, 5, 0, 700, 300);
        add_cell(x, 14, 9, 900, 100);
        x = open_crossing("edge", 0, 0, 0);
        add_cell(x, 9, 0, 500, 500);
        add_cell(x, 10, 0, 500, 500);
        add_cell(x, 2, 9, 800, 0);
        add_cell(x, 3, 9, 0, 800);
        add_cell(x, 18, 9, 1200, 1200);
        x = open_crossing("edge", 0, 0, 0);
        for (int eta = 0; eta < ROWS; eta++) begin
            add_cell(x, eta, 0, 200, 200);
            add_cell(x, eta, 9, 200, 200);
        end

        // jets in rows 17 to 19, crossing after crossing
        x = open_crossing("late", 0, 0, 1);
        add_cell(x, 15, 9, 4000, 1000);
        add_cell(x, 16, 3, 3000, 700);
        add_cell(x, 19, 5, 4000, 1000);
        x = open_crossing("late", 0, 0, 1);
        add_cell(x, 16, 2, 3000, 300);
        add_cell(x, 18, 4, 1000, 100);
        add_cell(x, 15, 7, 1000, 100);
        x = open_crossing("late", 0, 0, 1);
        add_cell(x, 15, 8, 3000, 30);
        add_cell(x, 16, 2, 2000, 20);
        add_cell(x, 17, 4, 3000, 30);
        x = open_crossing("late", 0, 0, 1);
        add_cell(x, 18, 4, 1000, 500);
        add_cell(x, 15, 8, 2000, 1000);
        add_cell(x, 16, 2, 1000, 500);

        // more than six jets
        for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
            x = open_crossing("many", 0, 0, 2);
            for (int eta = 0; eta < ROWS; eta += 5) begin
                for (int phi = 0; phi < COLUMNS; phi += 4) begin
                    add_cell(x, eta, phi, 300 + 97 * eta + 13 * phi + repeat_count, 400 - 7 * phi);
                end
            end
        end

        // threshold at, just below and just above a jet
        x = open_crossing("threshold", 0, 1500, 0);
        add_cell(x, 10, 4, 1000, 500);
        x = open_crossing("threshold", 0, 1499, 0);
        add_cell(x, 10, 4, 1000, 500);
        x = open_crossing("threshold", 0, 1501, 0);
        add_cell(x, 10, 4, 1000, 500);
        add_cell(x, 3, 4, 1000, 502);

        // scale and saturation
        for (int shift = 0; shift < 16; shift++) begin
            x = open_crossing("scale", 0, 0, shift);
            add_cell(x, 6, 3, BANK_LIMIT, 8191 * (shift + 1));
            add_cell(x, 13, 6, 5000 * shift, BANK_LIMIT - 1);
        end
        x = open_crossing("saturate", 0, 0, 0);
        add_cell(x, 4, 4, 4096, 4095);
        add_cell(x, 12, 2, 4095, 4096);
        x = open_crossing("round", 0, 0, 3);
        add_cell(x, 4, 4, 4095 * 8 + 4, 4094 * 8 + 4);
        add_cell(x, 12, 2, 4094 * 8 + 3, 1000 * 8 + 4);

        // gaps between crossings
        x = open_crossing("gap", 1, 0, 3);
        add_random_towers(x, 8, 8000);
        x = open_crossing("gap", 3, 0, 3);
        add_random_towers(x, 8, 8000);

        // reset in the middle of a stream, then after the last tile
        x = open_crossing("random", 0, 0, 3);
        add_random_towers(x, 10, 8000);
        reset_during(x, 50, 4);
        x = open_crossing("after reset", 0, 0, 3);
        add_random_towers(x, 10, 8000);
        x = open_crossing("random", 0, 0, 3);
        add_random_towers(x, 10, 8000);
        reset_during(x, 62, 3);
        x = open_crossing("after reset", 0, 0, 3);
        add_random_towers(x, 10, 8000);

        // random grids
        for (int repeat_count = 0; repeat_count < 60; repeat_count++) begin
            x = open_crossing("dense", 0, random_below(20000), random_below(16));
            for (int eta = 0; eta < ROWS; eta++) begin
                for (int phi = 0; phi < COLUMNS; phi++) begin
                    add_cell(x, eta, phi, random_below(8192), random_below(8192));
                end
            end
        end
        for (int repeat_count = 0; repeat_count < 80; repeat_count++) begin
            x = open_crossing("sparse", random_below(4) == 0 ? 1 : 0, random_below(3000), random_below(8));
            add_random_towers(x, 1 + random_below(20), 8192);
        end
        for (int repeat_count = 0; repeat_count < 80; repeat_count++) begin
            x = open_crossing("ties", 0, 0, random_below(4));
            for (int eta = 0; eta < ROWS; eta++) begin
                for (int phi = 0; phi < COLUMNS; phi++) begin
                    total = random_below(4);
                    if (total == 3)
                        add_cell(x, eta, phi, 64 * (1 + random_below(2)), 64 * random_below(2));
                end
            end
        end
        x = open_crossing("empty", 0, 0, 3);
    endfunction

    // STIMULUS MAPS
    int tile_owner [CYCLES];
    int cfg_owner [CYCLES];
    int word_owner [CYCLES];
    bit reset_cycle [CYCLES];
    int last_cycle;

    function automatic void build_maps();
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            tile_owner[cycle] = -1;
            cfg_owner[cycle] = -1;
            word_owner[cycle] = -1;
            reset_cycle[cycle] = (cycle < 4);
        end
        for (int index = 0; index < resets; index++) begin
            for (int cycle = reset_start[index]; cycle < reset_end[index]; cycle++) begin
                reset_cycle[cycle] = 1'b1;
            end
        end
        for (int x = 0; x < count; x++) begin
            for (int cycle = start[x] + 25; cycle < start[x] + 50; cycle++) begin
                cfg_owner[cycle] = x;
            end
            for (int position = 0; position < 25; position++) begin
                if (start[x] + 35 + position < kill_cycle[x]) begin
                    if (reset_cycle[start[x] + 35 + position])
                        $fatal(1, "crossing %0d streams during a reset", x);
                    tile_owner[start[x] + 35 + position] = x;
                end
            end
            if (!killed[x]) begin
                for (int place = 0; place < WORDS; place++) begin
                    word_owner[start[x] + FIRST_WORD + place] = 8 * x + place;
                end
            end
        end
        last_cycle = start[count - 1] + FIRST_WORD + WORDS + 10;
    endfunction

    // RUN
    int errors = 0;
    int words_checked = 0;
    int words_nonzero = 0;
    int late_pairs = 0;
    int gaps = 0;

    task automatic drive(int cycle);
        int x;
        int position;
        rst = reset_cycle[cycle];
        test_en = 1'b0;
        tile_valid = 1'b0;
        tile = '0;
        tile_epoch = '0;
        cell_long = '0;
        cell_short = '0;
        x = tile_owner[cycle];
        if (x >= 0) begin
            position = cycle - start[x] - 35;
            tile_valid = 1'b1;
            tile = 5'(position);
            tile_epoch = 4'(epoch[x]);
            for (int bank = 0; bank < 8; bank++) begin
                cell_long[bank] = 21'(grid_long[x][4 * (position / 5) + bank / 2][2 * (position % 5) + bank % 2]);
                cell_short[bank] = 21'(grid_short[x][4 * (position / 5) + bank / 2][2 * (position % 5) + bank % 2]);
            end
        end
        x = cfg_owner[cycle];
        if (x >= 0) begin
            cfg_threshold = 22'(threshold[x]);
            cfg_scale = 4'(scale[x]);
        end else if (cycle % 25 == 0) begin
            cfg_threshold = 22'(random32());
            cfg_scale = 4'(random32());
        end
    endtask

    task automatic check(int cycle);
        int owner;
        owner = word_owner[cycle];
        if (owner >= 0) begin
            if (jet_valid !== 1'b1) begin
                errors++;
                if (errors < 20)
                    $display("ERROR cycle %0d: crossing %0d (%s) word %0d missing", cycle, owner / 8, label[owner / 8], owner % 8);
            end else if (jet_data !== expected[owner / 8][owner % 8]) begin
                errors++;
                if (errors < 20)
                    $display("ERROR cycle %0d: crossing %0d (%s) word %0d is %h, expected %h", cycle, owner / 8,
                             label[owner / 8], owner % 8, jet_data, expected[owner / 8][owner % 8]);
            end else begin
                words_checked++;
                if (jet_data != 32'd0)
                    words_nonzero++;
            end
        end else if (jet_valid !== 1'b0) begin
            errors++;
            if (errors < 20)
                $display("ERROR cycle %0d: jet_valid is %b where no word is due", cycle, jet_valid);
        end
    endtask

    initial begin
        int unsigned seed;
        if ($value$plusargs("seed=%d", seed) && seed != 0)
            random_state = seed;
        $display("seed %0d", random_state);
        build_scenario();
        for (int x = 0; x < count; x++) begin
            check_legal(x);
            model_crossing(x);
        end
        build_maps();
        if (last_cycle >= CYCLES)
            $fatal(1, "scenario needs %0d cycles", last_cycle);

        rst = 1'b1;
        cfg_threshold = '0;
        cfg_scale = '0;
        for (int cycle = 0; cycle < last_cycle; cycle++) begin
            @(posedge clk);
            #0.1;
            drive(cycle);
            @(negedge clk);
            check(cycle);
        end

        // coverage of the intended cases
        for (int x = 0; x + 1 < count; x++) begin
            if (!killed[x] && !killed[x + 1] && start[x + 1] == start[x] + 25 && late_rows[x] == 7 && late_rows[x + 1] == 7)
                late_pairs++;
            if (start[x + 1] > start[x] + 25)
                gaps++;
        end
        $display("crossings %0d, words checked %0d (%0d non-zero), resets %0d, gaps %0d", count, words_checked,
                 words_nonzero, resets, gaps);
        $display("cover: single %0d, spread %0d, tie at phi 1/2 %0d, tie at phi 7/8 %0d, more than six %0d",
                 cover_single, cover_spread, cover_tie_left, cover_tie_right, cover_many);
        $display("cover: below threshold %0d, saturated %0d, scaled %0d, rounded up %0d, rows 17-19 back to back %0d",
                 cover_threshold, cover_saturated, cover_scaled, cover_rounded, late_pairs);
        if (cover_single == 0 || cover_spread == 0 || cover_tie_left == 0 || cover_tie_right == 0 || cover_many == 0
            || cover_threshold == 0 || cover_saturated == 0 || cover_scaled == 0 || cover_rounded == 0
            || late_pairs == 0 || gaps == 0
            || resets < 2)
            $fatal(1, "a case was not covered");
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
