// Share group queue of one link, issuing the held share and the oldest group's shares to the banks.
module tower_queue #(
    parameter int SPLITS = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    test_en,

    input  logic                    flush,

    input  logic                    grp_valid,
    input  logic [3:0]              grp_epoch,
    input  logic [SPLITS-1:0]       share_valid,
    input  logic [SPLITS-1:0][2:0]  share_bank,
    input  logic [SPLITS-1:0][4:0]  share_addr,
    input  logic [SPLITS-1:0][12:0] share_long,
    input  logic [SPLITS-1:0][12:0] share_short,

    output logic [7:0]              issue_valid,
    output logic [3:0]              issue_epoch,
    output logic [7:0][4:0]         issue_addr,
    output logic [7:0][12:0]        issue_long,
    output logic [7:0][12:0]        issue_short
);

    // The queue holds 20 groups: the head register, the buffer and the
    // staging register, oldest first. The staging register always holds the
    // newest group, and neither it nor the buffer holds a group while the
    // head register is empty.
    localparam int DEPTH = 18;
    localparam logic [4:0] LAST_ENTRY = 5'(DEPTH - 1);
    localparam logic [4:0] FULL_COUNT = 5'(DEPTH);

    typedef struct packed {
        logic [3:0]              epoch;
        logic [SPLITS-1:0][2:0]  bank;
        logic [SPLITS-1:0][4:0]  addr;
        logic [SPLITS-1:0][12:0] long_et;
        logic [SPLITS-1:0][12:0] short_et;
    } group_t;

    typedef struct packed {
        logic [3:0]  epoch;
        logic [2:0]  bank;
        logic [4:0]  addr;
        logic [12:0] long_et;
        logic [12:0] short_et;
    } share_t;

    group_t            arrival;
    group_t            head_group;
    group_t            stage_group;
    group_t            buffer_group [DEPTH];
    logic [SPLITS-1:0] stage_mask;
    logic [SPLITS-1:0] buffer_mask [DEPTH];

    logic              head_valid;
    logic [SPLITS-1:0] head_pending;
    logic              stage_valid;
    logic [4:0]        buffer_head;
    logic [4:0]        buffer_tail;
    logic [4:0]        buffer_count;

    assign arrival.epoch = grp_epoch;
    assign arrival.bank = share_bank;
    assign arrival.addr = share_addr;
    assign arrival.long_et = share_long;
    assign arrival.short_et = share_short;

    // ARRIVAL AND SOURCE SELECT
    // A group in the share register is counted against the queue as it stood
    // at the start of the cycle.
    logic              buffer_live;
    logic              arrival_live;
    logic              use_arrival;
    group_t            source;
    logic [SPLITS-1:0] source_pending;

    assign buffer_live = buffer_count != 5'd0;
    assign arrival_live = grp_valid & ~(head_valid & stage_valid & (buffer_count == FULL_COUNT));
    assign use_arrival = ~head_valid & arrival_live;

    always_comb begin
        if (head_valid) begin
            source = head_group;
            source_pending = head_pending;
        end else begin
            source = arrival;
            source_pending = arrival_live ? share_valid : '0;
        end
    end

    // HELD SHARE
    logic       held_valid;
    share_t     held_share;
    logic [7:0] held_take;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            held_take[k] = held_valid & (held_share.bank == 3'(k));
        end
    end

    // ISSUE
    // The held share takes its bank first. Every other bank gets the
    // lowest-numbered pending share that names it.
    logic [SPLITS-1:0] issued;
    logic [SPLITS-1:0] remaining;
    logic              several;
    logic              depart;
    logic              held_load;

    always_comb begin
        issue_valid = '0;
        issue_addr = '0;
        issue_long = '0;
        issue_short = '0;
        issued = '0;
        for (int k = 0; k < 8; k++) begin
            if (held_take[k]) begin
                issue_valid[k] = 1'b1;
                issue_addr[k] = held_share.addr;
                issue_long[k] = held_share.long_et;
                issue_short[k] = held_share.short_et;
            end
        end
        for (int i = 0; i < SPLITS; i++) begin
            for (int k = 0; k < 8; k++) begin
                if (source_pending[i] && source.bank[i] == 3'(k) && !issue_valid[k]) begin
                    issue_valid[k] = 1'b1;
                    issue_addr[k] = source.addr[i];
                    issue_long[k] = source.long_et[i];
                    issue_short[k] = source.short_et[i];
                    issued[i] = 1'b1;
                end
            end
        end
    end

    // A held share and a group that issue together always share a crossing,
    // because the tower flush clears the held share before the next
    // crossing's first group reaches the share register.
    assign issue_epoch = held_valid ? held_share.epoch : source.epoch;
    assign remaining = source_pending & ~issued;

    // DEPARTURE
    // A group leaves with at most one pending share, which becomes the held
    // share.
    always_comb begin
        several = 1'b0;
        for (int i = 0; i < SPLITS; i++) begin
            for (int j = i + 1; j < SPLITS; j++) begin
                several = several | (remaining[i] & remaining[j]);
            end
        end
    end

    assign depart = ~several;
    assign held_load = ~several & (remaining != '0);

    // BUFFER READ
    group_t            oldest_group;
    logic [SPLITS-1:0] oldest_mask;

    always_comb begin
        oldest_group = '0;
        oldest_mask = '0;
        for (int e = 0; e < DEPTH; e++) begin
            if (buffer_head == 5'(e)) begin
                oldest_group = buffer_group[e];
                oldest_mask = buffer_mask[e];
            end
        end
    end

    // NEXT ORDER
    logic              head_keep;
    logic              head_from_buffer;
    logic              head_from_stage;
    logic              head_from_arrival;
    logic              head_load;
    logic [SPLITS-1:0] head_pending_next;
    logic              stage_push;
    logic              stage_stay;
    logic              stage_load;

    assign head_keep = head_valid & ~depart;
    assign head_from_buffer = head_valid & depart & buffer_live;
    assign head_from_stage = head_valid & depart & ~buffer_live & stage_valid;
    assign head_from_arrival = (head_valid & depart & ~buffer_live & ~stage_valid & arrival_live)
                             | (use_arrival & ~depart);
    assign head_load = head_from_buffer | head_from_stage | head_from_arrival;

    always_comb begin
        if (~depart) begin
            head_pending_next = remaining;
        end else if (head_from_buffer) begin
            head_pending_next = oldest_mask;
        end else if (head_from_stage) begin
            head_pending_next = stage_mask;
        end else if (head_from_arrival) begin
            head_pending_next = share_valid;
        end else begin
            head_pending_next = '0;
        end
    end

    assign stage_push = head_valid & stage_valid & (head_from_buffer | (~depart & (buffer_count != FULL_COUNT)));
    assign stage_stay = head_valid & stage_valid & ~depart & (buffer_count == FULL_COUNT);
    assign stage_load = arrival_live & ~use_arrival & ~head_from_arrival;

    // CONTROL
    // The flush comes after this cycle's issue and empties the queue, the
    // group in the share register and the held share included. All of it
    // belongs to the closing crossing, because the next crossing's first group
    // reaches the share register one cycle later.
    always_ff @(posedge clk) begin
        if (rst | flush) begin
            held_valid <= 1'b0;
            head_valid <= 1'b0;
            head_pending <= '0;
            stage_valid <= 1'b0;
            buffer_head <= 5'd0;
            buffer_tail <= 5'd0;
            buffer_count <= 5'd0;
        end else begin
            held_valid <= held_load;
            head_valid <= head_keep | head_load;
            head_pending <= head_pending_next;
            stage_valid <= stage_stay | stage_load;
            if (head_from_buffer) begin
                buffer_head <= (buffer_head == LAST_ENTRY) ? 5'd0 : buffer_head + 5'd1;
            end
            if (stage_push) begin
                buffer_tail <= (buffer_tail == LAST_ENTRY) ? 5'd0 : buffer_tail + 5'd1;
            end
            buffer_count <= buffer_count + 5'(stage_push) - 5'(head_from_buffer);
        end
    end

    // HEAD REGISTER
    logic   head_clock;
    group_t head_group_next;

    always_comb begin
        if (head_from_buffer) begin
            head_group_next = oldest_group;
        end else if (head_from_stage) begin
            head_group_next = stage_group;
        end else begin
            head_group_next = arrival;
        end
    end

    clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load),
        .test_en (test_en),
        .gclk    (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_group <= head_group_next;
    end

    // HELD REGISTER
    // Written whenever the source holds a group, which keeps the issue result
    // off the gate enable. Only held_valid depends on the issue.
    logic   held_write;
    logic   held_clock;
    share_t held_next;

    assign held_write = head_valid | arrival_live;

    always_comb begin
        held_next = '0;
        held_next.epoch = source.epoch;
        for (int i = 0; i < SPLITS; i++) begin
            if (remaining[i]) begin
                held_next.bank = source.bank[i];
                held_next.addr = source.addr[i];
                held_next.long_et = source.long_et[i];
                held_next.short_et = source.short_et[i];
            end
        end
    end

    clock_gate u_held_gate (
        .clk     (clk),
        .en      (held_write),
        .test_en (test_en),
        .gclk    (held_clock)
    );

    always_ff @(posedge held_clock) begin
        held_share <= held_next;
    end

    // STAGING REGISTER
    // Written whenever the arrival is not the source, even when it moves on
    // to the head register, which keeps the issue result off the gate enable.
    logic stage_write;
    logic stage_clock;

    assign stage_write = arrival_live & ~use_arrival;

    clock_gate u_stage_gate (
        .clk     (clk),
        .en      (stage_write),
        .test_en (test_en),
        .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        stage_group <= arrival;
        stage_mask <= share_valid;
    end

    // BUFFER
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic entry_clock;

        clock_gate u_gate (
            .clk     (clk),
            .en      (stage_push & (buffer_tail == 5'(e))),
            .test_en (test_en),
            .gclk    (entry_clock)
        );

        group_t            stored_group;
        logic [SPLITS-1:0] stored_mask;

        always_ff @(posedge entry_clock) begin
            stored_group <= stage_group;
            stored_mask <= stage_mask;
        end

        assign buffer_group[e] = stored_group;
        assign buffer_mask[e] = stored_mask;
    end

endmodule
