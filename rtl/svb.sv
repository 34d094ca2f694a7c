// rhubarb-svb top level

module svb #(
    parameter int TILE_ROWS = 2
) (
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     apb_clk,
    input  logic                     apb_rst_n,

    input  logic                     weight_tvalid,
    output logic                     weight_tready,
    input  logic [127:0]             weight_tdata,
    input  logic [21:0]              weight_tuser,
    input  logic                     weight_tlast,

    input  logic                     act_tvalid,
    output logic                     act_tready,
    input  logic [128*TILE_ROWS-1:0] act_tdata,
    input  logic [10:0]              act_tuser,
    input  logic                     act_tlast,

    output logic                     res_tvalid,
    input  logic                     res_tready,
    output logic [63:0]              res_tdata,
    output logic [2:0]               res_tuser,
    output logic                     res_tlast,

    output logic                     accept_valid,
    input  logic                     accept_ready,
    output logic [95:0]              accept_data,

    input  logic                     apb_psel,
    input  logic                     apb_penable,
    input  logic                     apb_pwrite,
    input  logic [11:0]              apb_paddr,
    input  logic [31:0]              apb_pwdata,
    output logic [31:0]              apb_prdata,
    output logic                     apb_pready,
    output logic                     apb_pslverr,

    input  logic                     scan_en,
    input  logic                     scan_mode,
    input  logic [39:0]              scan_in,
    output logic [39:0]              scan_out
);

    localparam int LW = 16 * TILE_ROWS;
    localparam int BANK_WIDTH = 128 * TILE_ROWS;

    // Resets
    logic chain_reset;
    logic core_reset;
    logic port_reset;
    logic valid_reset;
    logic apb_reset;

    // Stream handshakes inside the reset gating at the ports
    logic weight_ready;
    logic act_ready;
    logic result_valid;
    logic record_valid;

    // Configuration and status
    logic         commit;
    logic         apb_commit_pending;
    logic         core_commit_pending;
    logic         commit_take;
    logic [7:0]   published_kchunks;
    logic [19:0]  published_key_limit;
    logic [4:0]   published_node_count;
    logic         published_load;
    logic [74:0]  published_parent;
    logic [299:0] published_draft;
    logic [59:0]  accept_parent;
    logic         busy;
    logic [7:0]   pass_count;
    logic         bad_mode;
    logic         framing;
    logic         bad_mode_set;
    logic         framing_set;

    // Loader and banks
    logic [7:0]            bank_write;
    logic [7:0]            bank_write_address;
    logic [BANK_WIDTH-1:0] bank_write_data;
    logic                  banks_valid;
    logic                  load_done;
    logic [7:0]            bank_read;
    logic [7:0]            bank_read_address [8];
    logic [BANK_WIDTH-1:0] bank_read_data [8];
    logic [LW-1:0]         slot [8];

    // Feeder to the other units
    logic         word_link;
    logic         word_valid;
    logic [2:0]   word_select;
    logic [7:0]   kchunks;
    logic         accept_idle;
    logic         lm_end;
    logic         block_drained;
    logic         record_write;
    logic [1:0]   record_mode;
    logic [7:0]   record_pad;
    logic         record_last;
    logic [1:0]   pass_mode;

    // Chain words from the feeder
    logic         south_reset;
    logic         south_valid;
    logic         south_link;
    logic [2:0]   south_select;
    logic         south_first;
    logic         south_last;
    logic         south_final;
    logic         south_config;
    logic [1:0]   south_mode;
    logic [19:0]  south_key;
    logic [127:0] south_data;
    logic         north_reset;
    logic         north_valid;
    logic         north_link;
    logic [2:0]   north_select;
    logic         north_first;
    logic         north_last;
    logic         north_final;
    logic         north_config;
    logic [1:0]   north_mode;
    logic [19:0]  north_key;
    logic [127:0] north_data;

    // Result links and credits
    logic [135:0] result_link;
    logic [7:0]   credit;

    // Tile outputs, indexed by tile. The east ends of both rows and the slots
    // that no tile uses are left open.
    /* verilator lint_off UNUSEDSIGNAL */
    logic          tile_reset [8];
    logic          tile_valid [8];
    logic          tile_link [8];
    logic [2:0]    tile_select [8];
    logic          tile_first [8];
    logic          tile_last [8];
    logic          tile_final [8];
    logic          tile_config [8];
    logic [1:0]    tile_mode [8];
    logic [19:0]   tile_key [8];
    logic [127:0]  tile_data [8];
    logic [4*LW-1:0] tile_act_east [8];
    logic [84:0]   tile_res_west [8];
    logic [3:0]    tile_credit_east [8];
    /* verilator lint_on UNUSEDSIGNAL */

    // The top's own chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]    top_scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign top_scan_in = scan_in[39:32];
    assign scan_out[39:32] = 8'd0;

    // Reset control
    svb_reset u_reset (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .scan_mode   (scan_mode),
        .chain_reset (chain_reset),
        .core_reset  (core_reset),
        .port_reset  (port_reset),
        .valid_reset (valid_reset),
        .apb_reset   (apb_reset)
    );

    // Gate the stream handshakes with the resets
    // The units' handshake registers clear only when the synchronised reset
    // acts, at the third core_clk edge after core_rst_n falls (the fourth if
    // the synchroniser takes the fall one edge late). A ready is forced low
    // from that edge. A valid is forced low from the fall itself until the
    // reset acts, so the collector and the accept unit, which see the sinks'
    // own readies, can count transfers that the sinks never saw only while
    // their valids are held low, and the reset then drops what remains.
    assign weight_tready = weight_ready & ~port_reset;
    assign act_tready = act_ready & ~port_reset;
    assign res_tvalid = result_valid & ~valid_reset;
    assign accept_valid = record_valid & ~valid_reset;

    // APB registers and the configuration crossing
    svb_apb #(
        .TILE_ROWS (TILE_ROWS)
    ) u_apb (
        .apb_clk              (apb_clk),
        .apb_reset            (apb_reset),
        .scan_en              (scan_en),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .commit               (commit),
        .commit_pending       (apb_commit_pending),
        .published_kchunks    (published_kchunks),
        .published_key_limit  (published_key_limit),
        .published_node_count (published_node_count),
        .published_load       (published_load),
        .published_parent     (published_parent),
        .published_draft      (published_draft),
        .banks_valid          (banks_valid),
        .busy                 (busy),
        .pass_count           (pass_count),
        .bad_mode_set         (bad_mode_set),
        .framing_set          (framing_set)
    );

    svb_commit_sync u_commit_sync (
        .apb_clk      (apb_clk),
        .apb_reset    (apb_reset),
        .commit       (commit),
        .apb_pending  (apb_commit_pending),
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .take         (commit_take),
        .core_pending (core_commit_pending)
    );

    svb_apb_event u_bad_mode_event (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .event_pulse (bad_mode),
        .apb_clk     (apb_clk),
        .apb_set     (bad_mode_set)
    );

    svb_apb_event u_framing_event (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .event_pulse (framing),
        .apb_clk     (apb_clk),
        .apb_set     (framing_set)
    );

    // Weight feeder
    svb_feeder u_feeder (
        .clock               (core_clk),
        .reset               (core_reset),
        .chain_reset         (chain_reset),
        .scan_en             (scan_en),
        .weight_tvalid       (weight_tvalid),
        .weight_tready       (weight_ready),
        .weight_tdata        (weight_tdata),
        .weight_tuser        (weight_tuser),
        .weight_tlast        (weight_tlast),
        .act_tvalid          (act_tvalid),
        .act_tready          (act_ready),
        .banks_valid         (banks_valid),
        .load_done           (load_done),
        .commit_pending      (core_commit_pending),
        .commit_take         (commit_take),
        .published_kchunks   (published_kchunks),
        .published_key_limit (published_key_limit),
        .published_load      (published_load),
        .published_parent    (published_parent),
        .accept_idle         (accept_idle),
        .lm_end              (lm_end),
        .block_drained       (block_drained),
        .record_write        (record_write),
        .record_mode         (record_mode),
        .record_pad          (record_pad),
        .record_last         (record_last),
        .pass_mode           (pass_mode),
        .word_link           (word_link),
        .word_valid          (word_valid),
        .word_select         (word_select),
        .kchunks             (kchunks),
        .south_reset         (south_reset),
        .south_valid         (south_valid),
        .south_link          (south_link),
        .south_select        (south_select),
        .south_first         (south_first),
        .south_last          (south_last),
        .south_final         (south_final),
        .south_config        (south_config),
        .south_mode          (south_mode),
        .south_key           (south_key),
        .south_data          (south_data),
        .north_reset         (north_reset),
        .north_valid         (north_valid),
        .north_link          (north_link),
        .north_select        (north_select),
        .north_first         (north_first),
        .north_last          (north_last),
        .north_final         (north_final),
        .north_config        (north_config),
        .north_mode          (north_mode),
        .north_key           (north_key),
        .north_data          (north_data),
        .busy                (busy),
        .pass_count          (pass_count),
        .bad_mode            (bad_mode),
        .framing             (framing)
    );

    // Activation loader
    svb_loader #(
        .TILE_ROWS (TILE_ROWS)
    ) u_loader (
        .clock        (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .act_tvalid   (act_tvalid),
        .act_tready   (act_tready),
        .act_tdata    (act_tdata),
        .act_tuser    (act_tuser),
        .act_tlast    (act_tlast),
        .bank_write   (bank_write),
        .bank_address (bank_write_address),
        .bank_data    (bank_write_data),
        .banks_valid  (banks_valid),
        .load_done    (load_done)
    );

    // Banks and link sequencers. Tiles 0 to 4 sit at positions 0 to 4 of the
    // south row, tiles 5 to 7 at positions 0 to 2 of the north row.
    for (genvar t = 0; t < 8; t++) begin : g_bank
        svb_bank #(
            .TILE_ROWS (TILE_ROWS)
        ) u_bank (
            .clock         (core_clk),
            .read          (bank_read[t]),
            .read_address  (bank_read_address[t]),
            .write         (bank_write[t]),
            .write_address (bank_write_address),
            .write_data    (bank_write_data),
            .read_data     (bank_read_data[t])
        );

        svb_link #(
            .TILE_ROWS (TILE_ROWS),
            .POSITION  ((t < 5) ? t : t - 5)
        ) u_link (
            .clock        (core_clk),
            .reset        (core_reset),
            .scan_en      (scan_en),
            .word_link    (word_link),
            .word_valid   (word_valid),
            .word_select  (word_select),
            .kchunks      (kchunks),
            .bank_read    (bank_read[t]),
            .bank_address (bank_read_address[t]),
            .bank_write   (bank_write[t]),
            .bank_data    (bank_read_data[t]),
            .slot         (slot[t])
        );
    end

    // South row
    // The hardened tile takes no parameter override, so its own TILE_ROWS must equal this level's
    svb_tile u_tile_s0 (
        .core_clk        (core_clk),
        .tile_id         (3'd0),
        .chain_in_reset  (south_reset),
        .chain_in_valid  (south_valid),
        .chain_in_link   (south_link),
        .chain_in_select (south_select),
        .chain_in_first  (south_first),
        .chain_in_last   (south_last),
        .chain_in_final  (south_final),
        .chain_in_config (south_config),
        .chain_in_mode   (south_mode),
        .chain_in_key    (south_key),
        .chain_in_data   (south_data),
        .chain_out_reset  (tile_reset[0]),
        .chain_out_valid  (tile_valid[0]),
        .chain_out_link   (tile_link[0]),
        .chain_out_select (tile_select[0]),
        .chain_out_first  (tile_first[0]),
        .chain_out_last   (tile_last[0]),
        .chain_out_final  (tile_final[0]),
        .chain_out_config (tile_config[0]),
        .chain_out_mode   (tile_mode[0]),
        .chain_out_key    (tile_key[0]),
        .chain_out_data   (tile_data[0]),
        .act_west        ({slot[4], slot[3], slot[2], slot[1], slot[0]}),
        .act_east        (tile_act_east[0]),
        .res_west        (tile_res_west[0]),
        .res_east        (tile_res_west[1][67:0]),
        .credit_west     (credit[4:0]),
        .credit_east     (tile_credit_east[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    svb_tile u_tile_s1 (
        .core_clk        (core_clk),
        .tile_id         (3'd1),
        .chain_in_reset  (tile_reset[0]),
        .chain_in_valid  (tile_valid[0]),
        .chain_in_link   (tile_link[0]),
        .chain_in_select (tile_select[0]),
        .chain_in_first  (tile_first[0]),
        .chain_in_last   (tile_last[0]),
        .chain_in_final  (tile_final[0]),
        .chain_in_config (tile_config[0]),
        .chain_in_mode   (tile_mode[0]),
        .chain_in_key    (tile_key[0]),
        .chain_in_data   (tile_data[0]),
        .chain_out_reset  (tile_reset[1]),
        .chain_out_valid  (tile_valid[1]),
        .chain_out_link   (tile_link[1]),
        .chain_out_select (tile_select[1]),
        .chain_out_first  (tile_first[1]),
        .chain_out_last   (tile_last[1]),
        .chain_out_final  (tile_final[1]),
        .chain_out_config (tile_config[1]),
        .chain_out_mode   (tile_mode[1]),
        .chain_out_key    (tile_key[1]),
        .chain_out_data   (tile_data[1]),
        .act_west        ({{LW{1'b0}}, tile_act_east[0]}),
        .act_east        (tile_act_east[1]),
        .res_west        (tile_res_west[1]),
        .res_east        (tile_res_west[2][67:0]),
        .credit_west     ({1'b0, tile_credit_east[0]}),
        .credit_east     (tile_credit_east[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    svb_tile u_tile_s2 (
        .core_clk        (core_clk),
        .tile_id         (3'd2),
        .chain_in_reset  (tile_reset[1]),
        .chain_in_valid  (tile_valid[1]),
        .chain_in_link   (tile_link[1]),
        .chain_in_select (tile_select[1]),
        .chain_in_first  (tile_first[1]),
        .chain_in_last   (tile_last[1]),
        .chain_in_final  (tile_final[1]),
        .chain_in_config (tile_config[1]),
        .chain_in_mode   (tile_mode[1]),
        .chain_in_key    (tile_key[1]),
        .chain_in_data   (tile_data[1]),
        .chain_out_reset  (tile_reset[2]),
        .chain_out_valid  (tile_valid[2]),
        .chain_out_link   (tile_link[2]),
        .chain_out_select (tile_select[2]),
        .chain_out_first  (tile_first[2]),
        .chain_out_last   (tile_last[2]),
        .chain_out_final  (tile_final[2]),
        .chain_out_config (tile_config[2]),
        .chain_out_mode   (tile_mode[2]),
        .chain_out_key    (tile_key[2]),
        .chain_out_data   (tile_data[2]),
        .act_west        ({{LW{1'b0}}, tile_act_east[1]}),
        .act_east        (tile_act_east[2]),
        .res_west        (tile_res_west[2]),
        .res_east        (tile_res_west[3][67:0]),
        .credit_west     ({1'b0, tile_credit_east[1]}),
        .credit_east     (tile_credit_east[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    svb_tile u_tile_s3 (
        .core_clk        (core_clk),
        .tile_id         (3'd3),
        .chain_in_reset  (tile_reset[2]),
        .chain_in_valid  (tile_valid[2]),
        .chain_in_link   (tile_link[2]),
        .chain_in_select (tile_select[2]),
        .chain_in_first  (tile_first[2]),
        .chain_in_last   (tile_last[2]),
        .chain_in_final  (tile_final[2]),
        .chain_in_config (tile_config[2]),
        .chain_in_mode   (tile_mode[2]),
        .chain_in_key    (tile_key[2]),
        .chain_in_data   (tile_data[2]),
        .chain_out_reset  (tile_reset[3]),
        .chain_out_valid  (tile_valid[3]),
        .chain_out_link   (tile_link[3]),
        .chain_out_select (tile_select[3]),
        .chain_out_first  (tile_first[3]),
        .chain_out_last   (tile_last[3]),
        .chain_out_final  (tile_final[3]),
        .chain_out_config (tile_config[3]),
        .chain_out_mode   (tile_mode[3]),
        .chain_out_key    (tile_key[3]),
        .chain_out_data   (tile_data[3]),
        .act_west        ({{LW{1'b0}}, tile_act_east[2]}),
        .act_east        (tile_act_east[3]),
        .res_west        (tile_res_west[3]),
        .res_east        (tile_res_west[4][67:0]),
        .credit_west     ({1'b0, tile_credit_east[2]}),
        .credit_east     (tile_credit_east[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    svb_tile u_tile_s4 (
        .core_clk        (core_clk),
        .tile_id         (3'd4),
        .chain_in_reset  (tile_reset[3]),
        .chain_in_valid  (tile_valid[3]),
        .chain_in_link   (tile_link[3]),
        .chain_in_select (tile_select[3]),
        .chain_in_first  (tile_first[3]),
        .chain_in_last   (tile_last[3]),
        .chain_in_final  (tile_final[3]),
        .chain_in_config (tile_config[3]),
        .chain_in_mode   (tile_mode[3]),
        .chain_in_key    (tile_key[3]),
        .chain_in_data   (tile_data[3]),
        .chain_out_reset  (tile_reset[4]),
        .chain_out_valid  (tile_valid[4]),
        .chain_out_link   (tile_link[4]),
        .chain_out_select (tile_select[4]),
        .chain_out_first  (tile_first[4]),
        .chain_out_last   (tile_last[4]),
        .chain_out_final  (tile_final[4]),
        .chain_out_config (tile_config[4]),
        .chain_out_mode   (tile_mode[4]),
        .chain_out_key    (tile_key[4]),
        .chain_out_data   (tile_data[4]),
        .act_west        ({{LW{1'b0}}, tile_act_east[3]}),
        .act_east        (tile_act_east[4]),
        .res_west        (tile_res_west[4]),
        .res_east        (68'd0),
        .credit_west     ({1'b0, tile_credit_east[3]}),
        .credit_east     (tile_credit_east[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16])
    );

    // North row
    svb_tile u_tile_n0 (
        .core_clk        (core_clk),
        .tile_id         (3'd5),
        .chain_in_reset  (north_reset),
        .chain_in_valid  (north_valid),
        .chain_in_link   (north_link),
        .chain_in_select (north_select),
        .chain_in_first  (north_first),
        .chain_in_last   (north_last),
        .chain_in_final  (north_final),
        .chain_in_config (north_config),
        .chain_in_mode   (north_mode),
        .chain_in_key    (north_key),
        .chain_in_data   (north_data),
        .chain_out_reset  (tile_reset[5]),
        .chain_out_valid  (tile_valid[5]),
        .chain_out_link   (tile_link[5]),
        .chain_out_select (tile_select[5]),
        .chain_out_first  (tile_first[5]),
        .chain_out_last   (tile_last[5]),
        .chain_out_final  (tile_final[5]),
        .chain_out_config (tile_config[5]),
        .chain_out_mode   (tile_mode[5]),
        .chain_out_key    (tile_key[5]),
        .chain_out_data   (tile_data[5]),
        .act_west        ({{(2*LW){1'b0}}, slot[7], slot[6], slot[5]}),
        .act_east        (tile_act_east[5]),
        .res_west        (tile_res_west[5]),
        .res_east        (tile_res_west[6][67:0]),
        .credit_west     ({2'b00, credit[7:5]}),
        .credit_east     (tile_credit_east[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:20]),
        .scan_out        (scan_out[23:20])
    );

    svb_tile u_tile_n1 (
        .core_clk        (core_clk),
        .tile_id         (3'd6),
        .chain_in_reset  (tile_reset[5]),
        .chain_in_valid  (tile_valid[5]),
        .chain_in_link   (tile_link[5]),
        .chain_in_select (tile_select[5]),
        .chain_in_first  (tile_first[5]),
        .chain_in_last   (tile_last[5]),
        .chain_in_final  (tile_final[5]),
        .chain_in_config (tile_config[5]),
        .chain_in_mode   (tile_mode[5]),
        .chain_in_key    (tile_key[5]),
        .chain_in_data   (tile_data[5]),
        .chain_out_reset  (tile_reset[6]),
        .chain_out_valid  (tile_valid[6]),
        .chain_out_link   (tile_link[6]),
        .chain_out_select (tile_select[6]),
        .chain_out_first  (tile_first[6]),
        .chain_out_last   (tile_last[6]),
        .chain_out_final  (tile_final[6]),
        .chain_out_config (tile_config[6]),
        .chain_out_mode   (tile_mode[6]),
        .chain_out_key    (tile_key[6]),
        .chain_out_data   (tile_data[6]),
        .act_west        ({{LW{1'b0}}, tile_act_east[5]}),
        .act_east        (tile_act_east[6]),
        .res_west        (tile_res_west[6]),
        .res_east        (tile_res_west[7][67:0]),
        .credit_west     ({1'b0, tile_credit_east[5]}),
        .credit_east     (tile_credit_east[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[27:24]),
        .scan_out        (scan_out[27:24])
    );

    svb_tile u_tile_n2 (
        .core_clk        (core_clk),
        .tile_id         (3'd7),
        .chain_in_reset  (tile_reset[6]),
        .chain_in_valid  (tile_valid[6]),
        .chain_in_link   (tile_link[6]),
        .chain_in_select (tile_select[6]),
        .chain_in_first  (tile_first[6]),
        .chain_in_last   (tile_last[6]),
        .chain_in_final  (tile_final[6]),
        .chain_in_config (tile_config[6]),
        .chain_in_mode   (tile_mode[6]),
        .chain_in_key    (tile_key[6]),
        .chain_in_data   (tile_data[6]),
        .chain_out_reset  (tile_reset[7]),
        .chain_out_valid  (tile_valid[7]),
        .chain_out_link   (tile_link[7]),
        .chain_out_select (tile_select[7]),
        .chain_out_first  (tile_first[7]),
        .chain_out_last   (tile_last[7]),
        .chain_out_final  (tile_final[7]),
        .chain_out_config (tile_config[7]),
        .chain_out_mode   (tile_mode[7]),
        .chain_out_key    (tile_key[7]),
        .chain_out_data   (tile_data[7]),
        .act_west        ({{LW{1'b0}}, tile_act_east[6]}),
        .act_east        (tile_act_east[7]),
        .res_west        (tile_res_west[7]),
        .res_east        (68'd0),
        .credit_west     ({1'b0, tile_credit_east[6]}),
        .credit_east     (tile_credit_east[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:28]),
        .scan_out        (scan_out[31:28])
    );

    // Result collector: slots 0 to 4 of the south row and 0 to 2 of the north row
    assign result_link = {tile_res_west[5][50:0], tile_res_west[0]};

    svb_collector u_collector (
        .clock         (core_clk),
        .reset         (core_reset),
        .result_link   (result_link),
        .credit        (credit),
        .pass_mode     (pass_mode),
        .block_drained (block_drained),
        .record_write  (record_write),
        .record_mode   (record_mode),
        .record_pad    (record_pad),
        .record_last   (record_last),
        .res_tvalid    (result_valid),
        .res_tready    (res_tready),
        .res_tdata     (res_tdata),
        .res_tuser     (res_tuser),
        .res_tlast     (res_tlast)
    );

    // Accept-prefix unit
    for (genvar n = 1; n < 16; n++) begin : g_accept_parent
        assign accept_parent[4*(n-1) +: 4] = published_parent[5*(n-1) +: 4];
    end

    svb_accept u_accept (
        .clock                (core_clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .take                 (commit_take),
        .published_node_count (published_node_count),
        .published_parent     (accept_parent),
        .published_draft      (published_draft),
        .lm_end               (lm_end),
        .res_tvalid           (result_valid),
        .res_tready           (res_tready),
        .res_mode             (res_tuser[1:0]),
        .res_tlast            (res_tlast),
        .res_key              (res_tdata[51:32]),
        .idle                 (accept_idle),
        .accept_valid         (record_valid),
        .accept_ready         (accept_ready),
        .accept_data          (accept_data)
    );

endmodule
