// Six highest jets of each crossing, sent as jet words on the jet link.
module jet_select (
    input  logic             clk,
    input  logic             rst,
    input  logic             test_en,
    input  logic             peak_valid,
    input  logic             peak_last,
    input  logic [3:0]       peak_epoch,
    input  logic [21:0]      peak_threshold,
    input  logic [3:0]       peak_scale,
    input  logic [3:0]       peak_found,      // [slot]
    input  logic [3:0][21:0] peak_total,
    input  logic [3:0][20:0] peak_long,
    input  logic [3:0][20:0] peak_short,
    input  logic [3:0][4:0]  peak_eta,
    input  logic [3:0][2:0]  peak_phi,
    output logic             jet_valid,
    output logic [31:0]      jet_data
);

    // SORTED LIST OF THE CROSSING
    logic [5:0]       list_valid;
    logic [5:0][29:0] list_key;               // {total, eta, phi}
    logic [5:0][20:0] list_long;
    logic [5:0][20:0] list_short;
    logic [3:0]       list_epoch;
    logic [3:0]       list_scale;

    // MERGE
    // Each event merges up to four new candidates into the list in one cycle.
    // A candidate's rank counts the entries that beat it, and slot s takes the
    // element of rank s. Keys are unique within a crossing, so ranks are too.
    // An event of another crossing starts from an empty list.
    logic                 restart;
    logic [5:0]           old_valid;
    logic [3:0]           new_valid;
    logic [3:0][29:0]     new_key;
    logic [3:0][5:0]      new_over_old;       // [candidate][entry]
    logic [3:0][3:0]      new_over_new;       // [candidate][other]
    logic [5:0][3:0]      old_rank;
    logic [3:0][3:0]      new_rank;
    logic [5:0]           next_valid;
    logic [5:0][29:0]     next_key;
    logic [5:0][20:0]     next_long;
    logic [5:0][20:0]     next_short;

    assign restart = (peak_epoch != list_epoch);

    always_comb begin
        for (int entry = 0; entry < 6; entry++) begin
            old_valid[entry] = list_valid[entry] && !restart;
        end
        for (int candidate = 0; candidate < 4; candidate++) begin
            new_valid[candidate] = peak_found[candidate] && (peak_total[candidate] > peak_threshold);
            new_key[candidate] = {peak_total[candidate], peak_eta[candidate], peak_phi[candidate]};
        end
        for (int candidate = 0; candidate < 4; candidate++) begin
            for (int entry = 0; entry < 6; entry++) begin
                new_over_old[candidate][entry] = !old_valid[entry]
                                              || (new_key[candidate] > list_key[entry]);
            end
        end
        for (int candidate = 0; candidate < 4; candidate++) begin
            new_over_new[candidate][candidate] = 1'b0;
            for (int other = candidate + 1; other < 4; other++) begin
                new_over_new[candidate][other] = new_key[candidate] > new_key[other];
                new_over_new[other][candidate] = !(new_key[candidate] > new_key[other]);
            end
        end
    end

    // A candidate whose key beats a jet is above the threshold itself, and an
    // empty slot has a zero key, so the counts need no valid terms.
    always_comb begin
        for (int entry = 0; entry < 6; entry++) begin
            old_rank[entry] = 4'(entry);
            for (int candidate = 0; candidate < 4; candidate++) begin
                old_rank[entry] = old_rank[entry] + 4'(new_over_old[candidate][entry]);
            end
        end
        for (int candidate = 0; candidate < 4; candidate++) begin
            new_rank[candidate] = '0;
            for (int entry = 0; entry < 6; entry++) begin
                new_rank[candidate] = new_rank[candidate] + 4'(!new_over_old[candidate][entry]);
            end
            for (int other = 0; other < 4; other++) begin
                new_rank[candidate] = new_rank[candidate] + 4'(new_over_new[other][candidate]);
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 6; slot++) begin
            next_valid[slot] = 1'b0;
            next_key[slot] = '0;
            next_long[slot] = '0;
            next_short[slot] = '0;
            for (int entry = 0; entry <= slot; entry++) begin
                if (old_valid[entry] && (old_rank[entry] == 4'(slot))) begin
                    next_valid[slot] = 1'b1;
                    next_key[slot] = next_key[slot] | list_key[entry];
                    next_long[slot] = next_long[slot] | list_long[entry];
                    next_short[slot] = next_short[slot] | list_short[entry];
                end
            end
            for (int candidate = 0; candidate < 4; candidate++) begin
                if (new_valid[candidate] && (new_rank[candidate] == 4'(slot))) begin
                    next_valid[slot] = 1'b1;
                    next_key[slot] = next_key[slot] | new_key[candidate];
                    next_long[slot] = next_long[slot] | peak_long[candidate];
                    next_short[slot] = next_short[slot] | peak_short[candidate];
                end
            end
        end
    end

    logic list_clk;

    clock_gate u_list_gate (
        .clk     (clk),
        .en      (peak_valid),
        .test_en (test_en),
        .gclk    (list_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            list_valid <= '0;
        else if (peak_valid)
            list_valid <= next_valid;
    end

    always_ff @(posedge list_clk) begin
        list_key <= next_key;
        list_long <= next_long;
        list_short <= next_short;
        list_epoch <= peak_epoch;
        list_scale <= peak_scale;
    end

    // SEND BUFFER
    // A list slot without a jet holds zeros, which format to the all-zero word.
    // The last event of a crossing is merged in crossing cycle 65 and the next
    // crossing's first one in cycle 68. The list is copied at the end of cycle
    // 67, between the two, so that the sixth word leaves in cycle 74.
    logic [1:0]       finish;
    logic             load;
    logic [2:0]       send_count;
    logic             sending;
    logic             send_clk;
    logic             scale_clk;
    logic [5:0][7:0]  send_place;             // {eta, phi}
    logic [5:0][20:0] send_long;
    logic [5:0][20:0] send_short;
    logic [3:0]       send_scale;

    assign load = finish[1];
    assign sending = (send_count != 3'd0);

    always_ff @(posedge clk) begin
        if (rst)
            finish <= '0;
        else
            finish <= {finish[0], peak_valid && peak_last};
    end

    always_ff @(posedge clk) begin
        if (rst)
            send_count <= '0;
        else if (load)
            send_count <= 3'd6;
        else if (sending)
            send_count <= send_count - 3'd1;
    end

    clock_gate u_send_gate (
        .clk     (clk),
        .en      (load || sending),
        .test_en (test_en),
        .gclk    (send_clk)
    );

    always_ff @(posedge send_clk) begin
        if (load) begin
            for (int entry = 0; entry < 6; entry++) begin
                send_place[entry] <= list_key[entry][7:0];
            end
            send_long <= list_long;
            send_short <= list_short;
        end else begin
            send_place <= {8'd0, send_place[5:1]};
            send_long <= {21'd0, send_long[5:1]};
            send_short <= {21'd0, send_short[5:1]};
        end
    end

    clock_gate u_scale_gate (
        .clk     (clk),
        .en      (load),
        .test_en (test_en),
        .gclk    (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        send_scale <= list_scale;
    end

    // JET WORD AND PORT REGISTER
    // Round to nearest: the quotient plus the last bit shifted out. A bit is
    // shifted out only when the quotient is below 2^20, so the increment
    // cannot wrap.
    function automatic logic [11:0] scaled(input logic [20:0] value, input logic [3:0] shift);
        logic [20:0] shifted;
        logic        round_up;
        logic [20:0] rounded;
        shifted = value >> shift;
        round_up = (shift != 4'd0) && value[shift - 4'd1];
        rounded = shifted + {20'd0, round_up};
        return (|rounded[20:12]) ? 12'hfff : rounded[11:0];
    endfunction

    logic [31:0] word;
    logic        data_clk;

    assign word = {send_place[0], scaled(send_long[0], send_scale), scaled(send_short[0], send_scale)};

    always_ff @(posedge clk) begin
        if (rst)
            jet_valid <= 1'b0;
        else
            jet_valid <= sending;
    end

    clock_gate u_data_gate (
        .clk     (clk),
        .en      (sending),
        .test_en (test_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        jet_data <= word;
    end

endmodule
