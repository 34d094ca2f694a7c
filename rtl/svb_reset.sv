// Reset control

module svb_reset (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic apb_clk,
    input  logic apb_rst_n,
    input  logic scan_mode,
    output logic chain_reset,
    output logic core_reset,
    output logic port_reset,
    output logic valid_reset,
    output logic apb_reset
);

    localparam int STRETCH = 16;
    localparam int RELEASE = STRETCH + 8;

    logic       core_rst_n_sync;
    logic       apb_rst_n_sync;
    logic       core_sync_reset;
    logic       core_rst_low;
    logic [4:0] release_count;

    // Synchronise both port resets
    svb_sync u_core_sync (
        .clock    (core_clk),
        .async_in (core_rst_n),
        .sync_out (core_rst_n_sync)
    );

    svb_sync u_apb_sync (
        .clock    (apb_clk),
        .async_in (apb_rst_n),
        .sync_out (apb_rst_n_sync)
    );

    assign core_sync_reset = ~core_rst_n_sync;

    // Count core cycles since the synchronised release
    always_ff @(posedge core_clk) begin
        if (core_sync_reset) begin
            release_count <= '0;
        end else if (release_count != 5'(RELEASE)) begin
            release_count <= release_count + 5'd1;
        end
    end

    // Stretch into the chain, then release the core units once the last tile is out
    // of reset. Scan mode takes every reset straight from its port.
    assign chain_reset = scan_mode ? ~core_rst_n : core_sync_reset | (release_count < 5'(STRETCH));
    assign core_reset = scan_mode ? ~core_rst_n : core_sync_reset | (release_count < 5'(RELEASE));
    assign apb_reset = scan_mode ? ~apb_rst_n : ~apb_rst_n_sync;

    // Hold the stream readies low from the first edge at which the core units
    // are reset. The units' own ready registers clear only at that edge.
    assign port_reset = scan_mode ? ~core_rst_n : core_sync_reset;

    // Remember for one edge that core_rst_n was low. The synchroniser can take
    // the fall one edge after the stream valids see it, and a reset held for
    // two cycles can rise before the synchronised reset is asserted; this flop
    // keeps the valids low at that edge, so they stay low from the fall until
    // the reset acts, whichever edge the synchroniser takes the fall at. It
    // samples the raw reset, but while it can be metastable the valids are
    // held low by core_rst_n itself (after a fall) or by port_reset (after a
    // rise), so its state reaches no port and no other register.
    always_ff @(posedge core_clk) begin
        core_rst_low <= ~core_rst_n;
    end

    // Hold the stream valids low at every edge at which core_rst_n is low, at
    // the edge after it, and from then on until the synchronised reset ends
    assign valid_reset = scan_mode ? ~core_rst_n : ~core_rst_n | core_rst_low | core_sync_reset;

endmodule
