// Reset synchronizer from an asynchronous active-low port, with test bypass.
module reset_sync (
    input  logic clk,
    input  logic rst_n,        // port, asynchronous
    input  logic test_mode,
    output logic rst           // active high, synchronous to clk
);

    logic rst_n_sync;
    logic functional_mode;

    // The port level is sampled directly, so assertion and release both take two clocks
    sync_cell u_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    // TEST BYPASS
    // The bypass is built from kit cells so that synthesis cannot fold it
    // into a form where test_mode = 0 no longer blocks the raw port, which
    // the reset crossing rule needs.
    INVx1_ASAP7_75t_R u_mode_inv (
        .A (test_mode),
        .Y (functional_mode)
    );

    AOI22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_n),
        .B1 (functional_mode),
        .B2 (rst_n_sync),
        .Y  (rst)
    );

endmodule
