// Enable counts of the register files on the power window, bound into the locked bench.

// BANK SETS
module power_bank_monitor (
    input logic        clk,
    input logic        rst,
    input logic        read_enable0,
    input logic        read_enable1,
    input logic        write_enable0,
    input logic        write_enable1,
    input logic        window_write0,
    input logic        window_write1,
    input logic        scrub_write0,
    input logic        scrub_write1,
    input logic        sweep_we,
    input logic        fetch_valid,
    input logic [45:0] fetch_word,
    input logic        fetch_hit_write,
    input logic        fetch_hit_written,
    input logic [3:0]  scrub_epoch
);

    real from_ns;
    real to_ns;
    logic ready = 1'b0;

    initial begin
        if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns))
            $fatal(1, "power monitor: +window_from_ns= and +window_to_ns= are required");
        if (to_ns <= from_ns)
            $fatal(1, "power monitor: empty window %0.3f to %0.3f ns", from_ns, to_ns);
        ready = 1'b1;
    end

    // Scrub that the new rule would keep, one register after the fetch as scrub_valid
    logic scrub_kept;

    always_ff @(posedge clk) begin
        if (rst)
            scrub_kept <= 1'b0;
        else
            scrub_kept <= fetch_valid & ((|fetch_word[41:0]) | fetch_hit_write | fetch_hit_written);
    end

    // COUNTERS
    longint cycles;
    longint reads [2];
    longint writes [2];
    longint window_writes [2];
    longint scrub_writes [2];
    longint sweep_writes [2];
    longint scrubs_kept [2];
    longint writes_kept [2];
    longint both_ports [2];
    longint stray_scrubs;

    logic [1:0] read_enable;
    logic [1:0] write_enable;
    logic [1:0] window_write;
    logic [1:0] scrub_write;
    logic [1:0] scrub_write_kept;

    assign read_enable = {read_enable1, read_enable0};
    assign write_enable = {write_enable1, write_enable0};
    assign window_write = {window_write1, window_write0};
    assign scrub_write = {scrub_write1, scrub_write0};
    assign scrub_write_kept = {scrub_kept & scrub_epoch[0], scrub_kept & ~scrub_epoch[0]};

    initial begin
        cycles = 0;
        stray_scrubs = 0;
        for (int set = 0; set < 2; set++) begin
            reads[set] = 0;
            writes[set] = 0;
            window_writes[set] = 0;
            scrub_writes[set] = 0;
            sweep_writes[set] = 0;
            scrubs_kept[set] = 0;
            writes_kept[set] = 0;
            both_ports[set] = 0;
        end
    end

    // Writes are split by the port's own priority: window, then scrub, then sweep.
    always @(posedge clk) begin
        if (ready && $realtime >= from_ns && $realtime <= to_ns) begin
            cycles++;
            if (scrub_kept === 1'b1 && (scrub_write0 | scrub_write1) !== 1'b1) stray_scrubs++;
            for (int set = 0; set < 2; set++) begin
                if (read_enable[set] === 1'b1) reads[set]++;
                if (write_enable[set] === 1'b1) writes[set]++;
                if (read_enable[set] === 1'b1 && write_enable[set] === 1'b1) both_ports[set]++;
                if (window_write[set] === 1'b1) window_writes[set]++;
                else if (scrub_write[set] === 1'b1) scrub_writes[set]++;
                else if (sweep_we === 1'b1) sweep_writes[set]++;
                if (window_write[set] !== 1'b1 && scrub_write_kept[set] === 1'b1) scrubs_kept[set]++;
                if (window_write[set] === 1'b1 || scrub_write_kept[set] === 1'b1 || sweep_we === 1'b1)
                    writes_kept[set]++;
            end
        end
    end

    // A kept scrub must be one of the scrubs made today.
    final begin
        string path;
        path = $sformatf("%m");
        if (cycles == 0)
            $error("power monitor: %s saw no cycle in the window", path);
        if (stray_scrubs != 0)
            $error("power monitor: %s has %0d new-rule scrubs outside the present scrubs", path, stray_scrubs);
        for (int set = 0; set < 2; set++)
            $display("POWER %s.u_set%0d cycles %0d read %0d write %0d both %0d window %0d scrub %0d sweep %0d scrub_new %0d write_new %0d",
                     path, set, cycles, reads[set], writes[set], both_ports[set], window_writes[set],
                     scrub_writes[set], sweep_writes[set], scrubs_kept[set], writes_kept[set]);
    end

endmodule

// SPLIT TABLES
module power_table_monitor (
    input logic clk,
    input logic hclk,
    input logic read_enable,
    input logic write_enable
);

    real from_ns;
    real to_ns;
    logic ready = 1'b0;

    initial begin
        if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns))
            $fatal(1, "power monitor: +window_from_ns= and +window_to_ns= are required");
        if (to_ns <= from_ns)
            $fatal(1, "power monitor: empty window %0.3f to %0.3f ns", from_ns, to_ns);
        ready = 1'b1;
    end

    longint cycles = 0;
    longint reads = 0;
    longint hclk_cycles = 0;
    longint writes = 0;

    always @(posedge clk) begin
        if (ready && $realtime >= from_ns && $realtime <= to_ns) begin
            cycles++;
            if (read_enable === 1'b1) reads++;
        end
    end

    always @(posedge hclk) begin
        if (ready && $realtime >= from_ns && $realtime <= to_ns) begin
            hclk_cycles++;
            if (write_enable === 1'b1) writes++;
        end
    end

    final begin
        if (cycles == 0 || hclk_cycles == 0)
            $error("power monitor: %m saw no cycle in the window");
        $display("POWER %m cycles %0d read %0d hclk_cycles %0d write %0d", cycles, reads, hclk_cycles, writes);
    end

endmodule

bind accum_bank power_bank_monitor u_power (.*);
bind table_ram power_table_monitor u_power (.*);
