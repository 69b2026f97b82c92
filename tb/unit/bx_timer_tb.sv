// Unit testbench of the crossing timer against a cycle reference.
module bx_timer_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CYCLES = 2000;
    localparam int SPAN = CYCLES + 100;

    logic       clk;
    logic       rst;
    logic       tower_bx;
    logic       cfg_ready;
    logic [4:0] in_cyc;
    logic [3:0] in_epoch;
    logic       in_accept;
    logic       cfg_apply;
    logic       flush;
    logic [3:0] flush_epoch;
    logic       sweep_we;
    logic [4:0] sweep_addr;
    logic       stream_rd;
    logic [4:0] stream_addr;
    logic [3:0] stream_epoch;
    logic       tile_valid;
    logic [4:0] tile;
    logic [3:0] tile_epoch;
    logic       ready;

    always begin
        clk = 1'b0;
        #0.5;
        clk = 1'b1;
        #0.5;
    end

    bx_timer u_timer (
        .clk          (clk),
        .rst          (rst),
        .tower_bx     (tower_bx),
        .cfg_ready    (cfg_ready),
        .in_cyc       (in_cyc),
        .in_epoch     (in_epoch),
        .in_accept    (in_accept),
        .cfg_apply    (cfg_apply),
        .flush        (flush),
        .flush_epoch  (flush_epoch),
        .sweep_we     (sweep_we),
        .sweep_addr   (sweep_addr),
        .stream_rd    (stream_rd),
        .stream_addr  (stream_addr),
        .stream_epoch (stream_epoch),
        .tile_valid   (tile_valid),
        .tile         (tile),
        .tile_epoch   (tile_epoch),
        .ready        (ready)
    );

    // STIMULUS
    bit rst_at [SPAN];
    bit bx_at [SPAN];
    bit cfg_at [SPAN];

    task automatic reset_cycles(input int first, input int last);
        for (int t = first; t <= last; t++) begin
            rst_at[t] = 1'b1;
        end
    endtask

    task automatic bx_every(input int first, input int last);
        for (int t = first; t <= last; t += 25) begin
            bx_at[t] = 1'b1;
        end
    endtask

    task automatic cfg_cycles(input int first, input int last, input bit value);
        for (int t = first; t <= last; t++) begin
            cfg_at[t] = value;
        end
    endtask

    // EXPECTED EVENTS
    bit       event_flush [SPAN];
    bit [3:0] event_flush_epoch [SPAN];
    bit       event_stream [SPAN];
    bit [4:0] event_stream_addr [SPAN];
    bit [3:0] event_stream_epoch [SPAN];
    bit       event_tile [SPAN];
    bit [4:0] event_tile_addr [SPAN];
    bit [3:0] event_tile_epoch [SPAN];
    bit       unchecked [SPAN];

    task automatic schedule(input int start, input bit [3:0] epoch);
        event_flush[start + 30] = 1'b1;
        event_flush_epoch[start + 30] = epoch;
        for (int a = 0; a < 25; a++) begin
            event_stream[start + 33 + a] = 1'b1;
            event_stream_addr[start + 33 + a] = 5'(a);
            event_stream_epoch[start + 33 + a] = epoch;
            event_tile[start + 35 + a] = 1'b1;
            event_tile_addr[start + 35 + a] = 5'(a);
            event_tile_epoch[start + 35 + a] = epoch;
        end
    endtask

    task automatic cancel_after(input int cycle);
        for (int t = cycle + 1; t < SPAN; t++) begin
            event_flush[t] = 1'b0;
            event_stream[t] = 1'b0;
            event_tile[t] = 1'b0;
        end
    endtask

    // CHECKS
    int passed = 0;
    int failed = 0;
    int now = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("cycle %0d: %s", now, what);
            end
        end
    endtask

    // REFERENCE
    int       release_cycle = -1000;
    bit       phased = 1'b0;
    bit       accepting = 1'b0;
    int       last_start = 0;
    bit [3:0] epoch = 4'd0;

    int accepted_count = 0;
    int free_run_accepted = 0;
    int epoch_wraps = 0;
    int restarts = 0;
    int unphased_checks = 0;
    int accepted_after_reset = 0;
    int resets_seen = 0;

    initial begin
        bit start;
        bit free_run;
        int port;

        // Power-up reset, tower_bx during it, cfg_ready late
        reset_cycles(0, 9);
        bx_every(5, 580);
        cfg_cycles(70, CYCLES - 1, 1'b1);

        // cfg_ready drops after acceptance
        cfg_cycles(300, 320, 1'b0);

        // Free run from 605, then a restart at 717
        bx_every(717, 1317);

        // Core reset in mid-traffic
        reset_cycles(1000, 1015);

        // Reset, one tower_bx during the sweep, then free run into acceptance
        reset_cycles(1400, 1415);
        bx_at[1420] = 1'b1;

        // Reset with no tower_bx afterwards
        reset_cycles(1700, 1715);

        rst = 1'b1;
        tower_bx = 1'b0;
        cfg_ready = 1'b0;

        // Start counting on a known clock edge
        @(posedge clk);

        for (now = 0; now < CYCLES; now++) begin
            @(negedge clk);
            rst = rst_at[now];
            tower_bx = bx_at[now];
            cfg_ready = cfg_at[now];

            if (now == 0) begin
                continue;
            end

            // Reset edges
            if (rst_at[now] && !rst_at[now - 1]) begin
                cancel_after(now);
                if (now > 20) begin
                    resets_seen++;
                end
            end
            if (rst_at[now - 1] && !rst_at[now]) begin
                release_cycle = now;
            end

            // Sweep and ready
            if (!rst_at[now - 1]) begin
                if (now - release_cycle < 32) begin
                    check(sweep_we == 1'b1, "sweep_we low during the sweep");
                    check(sweep_addr == 5'(now - release_cycle), "sweep_addr");
                end else begin
                    check(sweep_we == 1'b0, "sweep_we after the sweep");
                end
                check(ready == ((now - 1 - release_cycle >= 32) && cfg_at[now - 1]), "ready");
            end else begin
                check(in_accept == 1'b0, "in_accept in reset");
            end

            // Port cycle held by the input registers
            port = now - 1;
            if (rst_at[now]) begin
                phased = 1'b0;
                accepting = 1'b0;
            end else begin
                free_run = phased && !bx_at[port] && (port - last_start == 25);
                start = bx_at[port] || free_run;
                if (start) begin
                    if (bx_at[port] && phased && (port - last_start != 25)) begin
                        restarts++;
                        for (int t = port; t < port + 82; t++) begin
                            unchecked[t] = 1'b1;
                        end
                    end
                    last_start = port;
                    if (accepting) begin
                        epoch = epoch + 4'd1;
                        if (epoch == 4'd0) begin
                            epoch_wraps++;
                        end
                    end else if ((port - release_cycle >= 32) && cfg_at[port]) begin
                        accepting = 1'b1;
                        epoch = 4'd0;
                    end
                    if (accepting) begin
                        accepted_count++;
                        if (free_run) begin
                            free_run_accepted++;
                        end
                        if (resets_seen > 0) begin
                            accepted_after_reset++;
                        end
                        schedule(port, epoch);
                    end
                end
                phased = phased || bx_at[port];

                if (phased) begin
                    check(in_cyc == 5'(port - last_start), "in_cyc");
                    check(cfg_apply == start, "cfg_apply");
                    check(in_accept == accepting, "in_accept");
                    if (accepting) begin
                        check(in_epoch == epoch, "in_epoch");
                    end
                end else begin
                    check(in_accept == 1'b0, "in_accept before any tower_bx");
                    unphased_checks++;
                end
            end

            // Flush, stream and tile schedule
            if (!unchecked[now]) begin
                check(flush == event_flush[now], "flush");
                if (event_flush[now]) begin
                    check(flush_epoch == event_flush_epoch[now], "flush_epoch");
                end
                check(stream_rd == event_stream[now], "stream_rd");
                if (event_stream[now]) begin
                    check(stream_addr == event_stream_addr[now], "stream_addr");
                    check(stream_epoch == event_stream_epoch[now], "stream_epoch");
                end
                check(tile_valid == event_tile[now], "tile_valid");
                if (event_tile[now]) begin
                    check(tile == event_tile_addr[now], "tile");
                    check(tile_epoch == event_tile_epoch[now], "tile_epoch");
                end
            end
        end

        // Scenario coverage
        check(accepted_count >= 40, "too few accepted crossings");
        check(free_run_accepted >= 4, "no free-running crossings");
        check(epoch_wraps >= 1, "epoch never wrapped");
        check(restarts == 1, "restart not seen");
        check(accepted_after_reset >= 10, "no acceptance after the reset");
        check(unphased_checks >= 300, "too few cycles without tower_bx after reset");

        $display("bx_timer: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "bx_timer: FAIL");
        end
        $display("bx_timer: PASS");
        $finish;
    end

endmodule
