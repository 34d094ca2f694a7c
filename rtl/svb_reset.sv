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
    output logic apb_reset
);

    localparam int STRETCH = 16;
    localparam int RELEASE = STRETCH + 8;

    logic       core_rst_n_sync;
    logic       apb_rst_n_sync;
    logic       core_sync_reset;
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

endmodule
