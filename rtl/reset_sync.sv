// Reset synchronizer from an asynchronous active-low port, with test bypass.
module reset_sync (
    input  logic clk,
    input  logic rst_n,        // port, asynchronous
    input  logic test_mode,
    output logic rst           // active high, synchronous to clk
);

    logic rst_n_sync;

    // The port level is sampled directly, so assertion and release both take two clocks
    sync_cell u_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    assign rst = test_mode ? ~rst_n : ~rst_n_sync;

endmodule
