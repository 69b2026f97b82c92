// Accumulator bank k of both sets, with forwarding, stream read and scrub.
module accum_bank (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        share_valid,
    input  logic [4:0]  share_addr,
    input  logic [3:0]  share_epoch,
    input  logic [12:0] share_long,
    input  logic [12:0] share_short,

    input  logic        sweep_we,
    input  logic [4:0]  sweep_addr,

    input  logic        stream_rd,
    input  logic [4:0]  stream_addr,
    input  logic [3:0]  stream_epoch,

    output logic [20:0] stream_long,
    output logic [20:0] stream_short
);

    // Epochs that neither set uses first after a reset
    localparam logic [3:0] SWEEP_TAG0 = 4'd15;
    localparam logic [3:0] SWEEP_TAG1 = 4'd14;

    logic        execute_valid;
    logic [3:0]  execute_epoch;
    logic [4:0]  execute_addr;
    logic [12:0] execute_long;
    logic [12:0] execute_short;

    logic        write_valid;
    logic [3:0]  write_epoch;
    logic [4:0]  write_addr;
    logic [20:0] write_long;
    logic [20:0] write_short;

    logic        written_valid;
    logic [3:0]  written_epoch;
    logic [4:0]  written_addr;
    logic [20:0] written_long;
    logic [20:0] written_short;

    logic        fetch_valid;
    logic [3:0]  fetch_epoch;
    logic [4:0]  fetch_addr;

    logic        scrub_valid;
    logic [3:0]  scrub_epoch;
    logic [4:0]  scrub_addr;

    // READ PORTS
    logic        share_read0;
    logic        share_read1;
    logic        read_enable0;
    logic        read_enable1;
    logic [4:0]  read_address0;
    logic [4:0]  read_address1;
    logic [45:0] read_data0;
    logic [45:0] read_data1;

    assign share_read0 = share_valid & ~share_epoch[0];
    assign share_read1 = share_valid & share_epoch[0];
    assign read_enable0 = share_read0 | (stream_rd & ~stream_epoch[0]);
    assign read_enable1 = share_read1 | (stream_rd & stream_epoch[0]);
    assign read_address0 = share_read0 ? share_addr : stream_addr;
    assign read_address1 = share_read1 ? share_addr : stream_addr;

    // EXECUTE STAGE
    always_ff @(posedge clk) begin
        if (rst) begin
            execute_valid <= 1'b0;
        end else begin
            execute_valid <= share_valid;
        end
    end

    always_ff @(posedge clk) begin
        execute_epoch <= share_epoch;
        execute_addr <= share_addr;
        execute_long <= share_long;
        execute_short <= share_short;
    end

    // FORWARDING
    // The share is compared in the share register with the two writes that
    // its read will miss, so the execute cycle only selects. A scrub that its
    // read will miss is forwarded as a zero word. The word it replaces may
    // hold Et under any tag after a stream was cut short, the next window's
    // epoch included.
    logic        hit_write;
    logic        hit_written;
    logic        hit_scrub;
    logic        write_same_epoch;
    logic        written_same_epoch;
    logic        forward_hit;
    logic [20:0] forward_long;
    logic [20:0] forward_short;

    always_ff @(posedge clk) begin
        hit_write <= execute_valid & (execute_epoch[0] == share_epoch[0]) & (execute_addr == share_addr);
        hit_written <= write_valid & (write_epoch[0] == share_epoch[0]) & (write_addr == share_addr);
        hit_scrub <= (fetch_valid & (fetch_epoch[0] == share_epoch[0]) & (fetch_addr == share_addr))
                   | (scrub_valid & (scrub_epoch[0] == share_epoch[0]) & (scrub_addr == share_addr));
        write_same_epoch <= execute_epoch == share_epoch;
        written_same_epoch <= write_epoch == share_epoch;
    end

    assign forward_hit = hit_write | hit_written;
    assign forward_long = hit_write ? write_long : written_long;
    assign forward_short = hit_write ? write_short : written_short;

    // ADD FIRST
    // The SRAM outputs feed the adders and the tag compare directly, and the
    // set and forwarding choice is made after the sums, to keep the loop in one cycle.
    logic [20:0] add_long;
    logic [20:0] add_short;
    logic [20:0] sum0_long;
    logic [20:0] sum0_short;
    logic [20:0] sum1_long;
    logic [20:0] sum1_short;
    logic [20:0] forward_sum_long;
    logic [20:0] forward_sum_short;
    logic        tag_match0;
    logic        tag_match1;

    assign add_long = {8'd0, execute_long};
    assign add_short = {8'd0, execute_short};
    assign sum0_long = read_data0[41:21] + add_long;
    assign sum0_short = read_data0[20:0] + add_short;
    assign sum1_long = read_data1[41:21] + add_long;
    assign sum1_short = read_data1[20:0] + add_short;
    assign forward_sum_long = forward_long + add_long;
    assign forward_sum_short = forward_short + add_short;
    assign tag_match0 = read_data0[45:42] == execute_epoch;
    assign tag_match1 = read_data1[45:42] == execute_epoch;

    // SELECT LATE
    logic        use_forward;
    logic        use_set0;
    logic        use_set1;
    logic [20:0] result_long;
    logic [20:0] result_short;

    assign use_forward = hit_write ? write_same_epoch : (hit_written & written_same_epoch);
    assign use_set0 = ~forward_hit & ~hit_scrub & ~execute_epoch[0];
    assign use_set1 = ~forward_hit & ~hit_scrub & execute_epoch[0];

    always_comb begin
        if (use_forward) begin
            result_long = forward_sum_long;
            result_short = forward_sum_short;
        end else if (use_set0 & tag_match0) begin
            result_long = sum0_long;
            result_short = sum0_short;
        end else if (use_set1 & tag_match1) begin
            result_long = sum1_long;
            result_short = sum1_short;
        end else begin
            result_long = add_long;
            result_short = add_short;
        end
    end

    // WRITE STAGE
    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            written_valid <= 1'b0;
        end else begin
            write_valid <= execute_valid;
            written_valid <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_epoch <= execute_epoch;
        write_addr <= execute_addr;
        write_long <= result_long;
        write_short <= result_short;
        written_epoch <= write_epoch;
        written_addr <= write_addr;
        written_long <= write_long;
        written_short <= write_short;
    end

    // STREAM READ
    // The last two window writes of the streamed crossing can still be in
    // flight when their word is read, so they are forwarded as in the window.
    logic [45:0] fetch_word;
    logic        fetch_match;
    logic        fetch_hit_write;
    logic        fetch_hit_written;
    logic [20:0] fetch_long;
    logic [20:0] fetch_short;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= stream_rd;
        end
    end

    always_ff @(posedge clk) begin
        fetch_epoch <= stream_epoch;
        fetch_addr <= stream_addr;
        scrub_epoch <= fetch_epoch;
        scrub_addr <= fetch_addr;
    end

    assign fetch_word = fetch_epoch[0] ? read_data1 : read_data0;
    assign fetch_match = fetch_word[45:42] == fetch_epoch;
    assign fetch_hit_write = write_valid & (write_epoch == fetch_epoch) & (write_addr == fetch_addr);
    assign fetch_hit_written = written_valid & (written_epoch == fetch_epoch) & (written_addr == fetch_addr);

    always_comb begin
        if (fetch_hit_write) begin
            fetch_long = write_long;
            fetch_short = write_short;
        end else if (fetch_hit_written) begin
            fetch_long = written_long;
            fetch_short = written_short;
        end else if (fetch_match) begin
            fetch_long = fetch_word[41:21];
            fetch_short = fetch_word[20:0];
        end else begin
            fetch_long = 21'd0;
            fetch_short = 21'd0;
        end
    end

    always_ff @(posedge clk) begin
        stream_long <= fetch_long;
        stream_short <= fetch_short;
    end

    // SCRUB
    // A word is scrubbed when it can hold Et: its Et field is not zero, or a
    // window write of the streamed crossing is still in flight to it. The tag
    // is not enough, because a stream cut short by a tower_bx leaves words
    // with an old tag and Et, which the next stream of the set must clear.
    logic fetch_holds_et;

    assign fetch_holds_et = (fetch_word[41:0] != 42'd0) | fetch_hit_write | fetch_hit_written;

    always_ff @(posedge clk) begin
        if (rst) begin
            scrub_valid <= 1'b0;
        end else begin
            scrub_valid <= fetch_valid & fetch_holds_et;
        end
    end

    // WRITE PORTS
    // Window writes, scrub writes and the sweep never meet on one set in
    // normal operation. The order below only fixes the outcome otherwise.
    logic        window_write0;
    logic        window_write1;
    logic        scrub_write0;
    logic        scrub_write1;
    logic        write_enable0;
    logic        write_enable1;
    logic [4:0]  write_address0;
    logic [4:0]  write_address1;
    logic [45:0] write_data0;
    logic [45:0] write_data1;

    assign window_write0 = write_valid & ~write_epoch[0];
    assign window_write1 = write_valid & write_epoch[0];
    assign scrub_write0 = scrub_valid & ~scrub_epoch[0];
    assign scrub_write1 = scrub_valid & scrub_epoch[0];
    assign write_enable0 = window_write0 | scrub_write0 | sweep_we;
    assign write_enable1 = window_write1 | scrub_write1 | sweep_we;

    always_comb begin
        if (window_write0) begin
            write_address0 = write_addr;
            write_data0 = {write_epoch, write_long, write_short};
        end else if (scrub_write0) begin
            write_address0 = scrub_addr;
            write_data0 = {scrub_epoch, 42'd0};
        end else begin
            write_address0 = sweep_addr;
            write_data0 = {SWEEP_TAG0, 42'd0};
        end
    end

    always_comb begin
        if (window_write1) begin
            write_address1 = write_addr;
            write_data1 = {write_epoch, write_long, write_short};
        end else if (scrub_write1) begin
            write_address1 = scrub_addr;
            write_data1 = {scrub_epoch, 42'd0};
        end else begin
            write_address1 = sweep_addr;
            write_data1 = {SWEEP_TAG1, 42'd0};
        end
    end

    // SETS
    bank_ram u_set0 (
        .clk           (clk),
        .test_en       (scan_en),
        .read_enable   (read_enable0),
        .read_address  (read_address0),
        .read_data     (read_data0),
        .write_enable  (write_enable0),
        .write_address (write_address0),
        .write_data    (write_data0)
    );

    bank_ram u_set1 (
        .clk           (clk),
        .test_en       (scan_en),
        .read_enable   (read_enable1),
        .read_address  (read_address1),
        .read_data     (read_data1),
        .write_enable  (write_enable1),
        .write_address (write_address1),
        .write_data    (write_data1)
    );

endmodule
