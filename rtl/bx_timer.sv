// Crossing timer with acceptance, epoch count, accumulator sweep and stream schedule.
module bx_timer (
    input  logic       clk,
    input  logic       rst,
    input  logic       tower_bx,
    input  logic       cfg_ready,

    output logic [4:0] in_cyc,
    output logic [3:0] in_epoch,
    output logic       in_accept,
    output logic       cfg_apply,

    output logic       flush,
    output logic [3:0] flush_epoch,

    output logic       sweep_we,
    output logic [4:0] sweep_addr,

    output logic       stream_rd,
    output logic [4:0] stream_addr,
    output logic [3:0] stream_epoch,

    output logic       tile_valid,
    output logic [4:0] tile,
    output logic [3:0] tile_epoch,

    output logic       ready
);

    localparam logic [4:0] LAST_CYCLE = 5'd24;
    localparam logic [4:0] LAST_ADDRESS = 5'd24;
    localparam logic [4:0] FLUSH_AGE = 5'd29;
    localparam logic [4:0] STREAM_AGE = 5'd31;

    logic       bx_q;
    logic       phase_known;
    logic [4:0] cycle_count;
    logic [3:0] epoch_count;
    logic       accepting;
    logic       crossing_start;
    logic       accept_begin;

    // PORT REGISTER
    always_ff @(posedge clk) begin
        bx_q <= tower_bx;
    end

    // CROSSING CYCLE
    // The input registers hold the port cycle before this one, so the crossing
    // cycle, epoch and acceptance are decoded from bx_q in the same cycle.
    assign crossing_start = bx_q | (cycle_count == LAST_CYCLE);
    assign accept_begin = crossing_start & ready & (bx_q | phase_known);
    assign in_cyc = crossing_start ? 5'd0 : cycle_count + 5'd1;
    assign in_accept = accepting | accept_begin;
    assign cfg_apply = crossing_start;

    always_comb begin
        if (!crossing_start) begin
            in_epoch = epoch_count;
        end else if (accepting) begin
            in_epoch = epoch_count + 4'd1;
        end else begin
            in_epoch = 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_known <= 1'b0;
            cycle_count <= 5'd0;
            epoch_count <= 4'd0;
            accepting <= 1'b0;
        end else begin
            phase_known <= phase_known | bx_q;
            cycle_count <= in_cyc;
            epoch_count <= in_epoch;
            accepting <= in_accept;
        end
    end

    // SWEEP
    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_we <= 1'b1;
            sweep_addr <= 5'd0;
            ready <= 1'b0;
        end else begin
            if (sweep_we) begin
                sweep_addr <= sweep_addr + 5'd1;
            end
            if (sweep_addr == 5'd31) begin
                sweep_we <= 1'b0;
            end
            ready <= ~sweep_we & cfg_ready;
        end
    end

    // CLOSING CROSSING
    // A crossing's flush and stream start fall in the next crossing, so the
    // crossing that has just ended is kept here with its age until its cycle
    // 32. A restart that comes first replaces it.
    logic       closing_pending;
    logic [4:0] closing_age;
    logic [3:0] closing_epoch;

    always_ff @(posedge clk) begin
        if (rst) begin
            closing_pending <= 1'b0;
        end else if (crossing_start) begin
            closing_pending <= accepting;
        end else if (closing_age == STREAM_AGE) begin
            closing_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (crossing_start) begin
            closing_age <= cycle_count + 5'd3;
            closing_epoch <= epoch_count;
        end else if (closing_pending) begin
            closing_age <= closing_age + 5'd1;
        end
    end

    // FLUSH
    // Cycle 30 of the closing crossing. The crossbar makes the bank flush of
    // cycle 31 from this pulse.
    always_ff @(posedge clk) begin
        if (rst) begin
            flush <= 1'b0;
        end else begin
            flush <= closing_pending & (closing_age == FLUSH_AGE);
        end
    end

    always_ff @(posedge clk) begin
        flush_epoch <= closing_epoch;
    end

    // STREAM
    logic stream_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            stream_start <= 1'b0;
            stream_rd <= 1'b0;
        end else begin
            stream_start <= closing_pending & (closing_age == STREAM_AGE);
            stream_rd <= stream_start | (stream_rd & (stream_addr != LAST_ADDRESS));
        end
    end

    always_ff @(posedge clk) begin
        if (stream_start) begin
            stream_addr <= 5'd0;
            stream_epoch <= flush_epoch;
        end else if (stream_rd) begin
            stream_addr <= stream_addr + 5'd1;
        end
    end

    // TILE
    // Two stages, to line up with the banks' stream outputs
    logic       fetch_valid;
    logic [4:0] fetch_tile;
    logic [3:0] fetch_epoch;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            tile_valid <= 1'b0;
        end else begin
            fetch_valid <= stream_rd;
            tile_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_tile <= stream_addr;
        fetch_epoch <= stream_epoch;
        tile <= fetch_tile;
        tile_epoch <= fetch_epoch;
    end

endmodule
