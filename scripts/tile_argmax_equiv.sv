// Tile argmax clear equivalence

module tile_argmax_equiv #(
    parameter bit WORD_ONE_RULE = 1'b1,
    parameter bit COUNT_RULE    = 1'b1,
    parameter bit LEMMAS        = 1'b1,
    parameter bit EVERY_BIT     = 1'b1
) (
    input logic           core_clk,
    input logic [2:0]     tile_id,

    input logic           chain_in_reset,
    input logic           chain_in_valid,
    input logic           chain_in_link,
    input logic [2:0]     chain_in_select,
    input logic           chain_in_first,
    input logic           chain_in_last,
    input logic           chain_in_final,
    input logic           chain_in_config,
    input logic [1:0]     chain_in_mode,
    input logic [19:0]    chain_in_key,
    input logic [127:0]   chain_in_data,

    input logic [5*32-1:0] act_west,
    input logic [4*17-1:0] res_east,
    input logic [4:0]      credit_west,
    input logic            scan_en,
    input logic [3:0]      scan_in
);

    localparam logic [1:0] MODE_PROJECTION = 2'd0;
    localparam logic [1:0] MODE_ATTENTION  = 2'd1;
    localparam logic [1:0] MODE_LM_HEAD    = 2'd2;
    localparam int         DRAIN_WORDS     = 64;

    localparam int OUT_BITS = 1 + 1 + 1 + 3 + 1 + 1 + 1 + 1 + 2 + 20 + 128 + 4*32 + 5*17 + 4 + 4;

    logic [OUT_BITS-1:0] original_out;
    logic [OUT_BITS-1:0] mutant_out;

    // Place both tiles on the same inputs
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic            out_reset;
        logic            out_valid;
        logic            out_link;
        logic [2:0]      out_select;
        logic            out_first;
        logic            out_last;
        logic            out_final;
        logic            out_config;
        logic [1:0]      out_mode;
        logic [19:0]     out_key;
        logic [127:0]    out_data;
        logic [4*32-1:0] out_act_east;
        logic [5*17-1:0] out_res_west;
        logic [3:0]      out_credit_east;
        logic [3:0]      out_scan;

        if (copy == 0) begin : g_original
            svb_tile dut (
                .core_clk         (core_clk),
                .tile_id          (tile_id),
                .chain_in_reset   (chain_in_reset),
                .chain_in_valid   (chain_in_valid),
                .chain_in_link    (chain_in_link),
                .chain_in_select  (chain_in_select),
                .chain_in_first   (chain_in_first),
                .chain_in_last    (chain_in_last),
                .chain_in_final   (chain_in_final),
                .chain_in_config  (chain_in_config),
                .chain_in_mode    (chain_in_mode),
                .chain_in_key     (chain_in_key),
                .chain_in_data    (chain_in_data),
                .chain_out_reset  (out_reset),
                .chain_out_valid  (out_valid),
                .chain_out_link   (out_link),
                .chain_out_select (out_select),
                .chain_out_first  (out_first),
                .chain_out_last   (out_last),
                .chain_out_final  (out_final),
                .chain_out_config (out_config),
                .chain_out_mode   (out_mode),
                .chain_out_key    (out_key),
                .chain_out_data   (out_data),
                .act_west         (act_west),
                .act_east         (out_act_east),
                .res_west         (out_res_west),
                .res_east         (res_east),
                .credit_west      (credit_west),
                .credit_east      (out_credit_east),
                .scan_en          (scan_en),
                .scan_in          (scan_in),
                .scan_out         (out_scan)
            );
        end else begin : g_mutant
            svb_tile_mutant dut (
                .core_clk         (core_clk),
                .tile_id          (tile_id),
                .chain_in_reset   (chain_in_reset),
                .chain_in_valid   (chain_in_valid),
                .chain_in_link    (chain_in_link),
                .chain_in_select  (chain_in_select),
                .chain_in_first   (chain_in_first),
                .chain_in_last    (chain_in_last),
                .chain_in_final   (chain_in_final),
                .chain_in_config  (chain_in_config),
                .chain_in_mode    (chain_in_mode),
                .chain_in_key     (chain_in_key),
                .chain_in_data    (chain_in_data),
                .chain_out_reset  (out_reset),
                .chain_out_valid  (out_valid),
                .chain_out_link   (out_link),
                .chain_out_select (out_select),
                .chain_out_first  (out_first),
                .chain_out_last   (out_last),
                .chain_out_final  (out_final),
                .chain_out_config (out_config),
                .chain_out_mode   (out_mode),
                .chain_out_key    (out_key),
                .chain_out_data   (out_data),
                .act_west         (act_west),
                .act_east         (out_act_east),
                .res_west         (out_res_west),
                .res_east         (res_east),
                .credit_west      (credit_west),
                .credit_east      (out_credit_east),
                .scan_en          (scan_en),
                .scan_in          (scan_in),
                .scan_out         (out_scan)
            );
        end
    end

    // Gather every output of each copy
    assign original_out = {g_copy[0].out_reset, g_copy[0].out_valid, g_copy[0].out_link,
                           g_copy[0].out_select, g_copy[0].out_first, g_copy[0].out_last,
                           g_copy[0].out_final, g_copy[0].out_config, g_copy[0].out_mode,
                           g_copy[0].out_key, g_copy[0].out_data, g_copy[0].out_act_east,
                           g_copy[0].out_res_west, g_copy[0].out_credit_east, g_copy[0].out_scan};
    assign mutant_out   = {g_copy[1].out_reset, g_copy[1].out_valid, g_copy[1].out_link,
                           g_copy[1].out_select, g_copy[1].out_first, g_copy[1].out_last,
                           g_copy[1].out_final, g_copy[1].out_config, g_copy[1].out_mode,
                           g_copy[1].out_key, g_copy[1].out_data, g_copy[1].out_act_east,
                           g_copy[1].out_res_west, g_copy[1].out_credit_east, g_copy[1].out_scan};

    // Track the passes as the sender sees them
    logic       beat;
    logic       word;
    logic       result_word;
    logic [3:0] owed_add;
    logic [7:0] owed_next;
    logic [6:0] owed;
    logic       pass_open;
    logic [1:0] pass_mode;
    logic       seen_word_zero;
    logic       seen_word_one;
    logic       lm_pass_done;

    assign beat = chain_in_valid;
    assign word = chain_in_config;
    assign result_word = g_copy[0].out_res_west[16];

    // Count result words owed: an entry of four words for each last-chunk beat
    // in projection and tree attention, two entries for the final LM head beat
    function automatic int owing(logic valid, logic last, logic final_beat, logic [1:0] mode);
        if (!valid || !last) begin
            return 0;
        end else if ((mode == MODE_PROJECTION) || (mode == MODE_ATTENTION)) begin
            return 4;
        end else if (final_beat && (mode == MODE_LM_HEAD)) begin
            return 8;
        end
        return 0;
    endfunction

    assign owed_add = 4'(owing(beat, chain_in_last, chain_in_final, chain_in_mode));

    assign owed_next = 8'(owed) + 8'(owed_add) - ((owed == 7'd0) ? 8'd0 : 8'(result_word));

    initial begin
        owed = 7'd0;
        pass_open = 1'b0;
        pass_mode = MODE_PROJECTION;
        seen_word_zero = 1'b0;
        seen_word_one = 1'b0;
        lm_pass_done = 1'b0;
    end

    always_ff @(posedge core_clk) begin
        if (chain_in_reset) begin
            owed <= 7'd0;
            pass_open <= 1'b0;
            seen_word_zero <= 1'b0;
            seen_word_one <= 1'b0;
            lm_pass_done <= 1'b0;
        end else begin
            owed <= owed_next[6:0];
            if (word && (chain_in_select == 3'd0)) begin
                seen_word_zero <= 1'b1;
            end
            if (word && (chain_in_select == 3'd1)) begin
                seen_word_one <= 1'b1;
            end
            if (beat) begin
                pass_open <= !chain_in_final;
                pass_mode <= chain_in_mode;
            end
            if (beat && chain_in_final) begin
                seen_word_zero <= 1'b0;
                seen_word_one <= 1'b0;
            end
            if (beat && chain_in_final && (chain_in_mode == MODE_LM_HEAD)) begin
                lm_pass_done <= 1'b1;
            end
        end
    end

    // Keep the link specification's input rules
    always_comb begin
        // Hold scan off, as in functional use
        assume (scan_en == 1'b0);

        // Send configuration words 0 and 1 only, never as beats
        if (word) begin
            assume (!beat && (chain_in_select <= 3'd1));
        end

        // Send configuration words between passes only
        if (word) begin
            assume (!pass_open);
        end

        // Open a pass only after both of its configuration words
        if (beat && !pass_open) begin
            assume (seen_word_zero && (seen_word_one || !WORD_ONE_RULE));
        end

        // Keep the mode of the pass on all its beats
        if (beat && pass_open) begin
            assume (chain_in_mode == pass_mode);
        end

        // Start a pass only when no result of an earlier pass is left in the tile
        if (word && COUNT_RULE) begin
            assume (owed == 7'd0);
        end

        // End a pass on the last beat of a block
        if (beat && chain_in_final) begin
            assume (chain_in_last);
        end

        // Never overfill the drain buffer
        assume (owed_next <= 8'(DRAIN_WORDS));
    end

    // Compare every output in every cycle, or in the bad-input tasks only the
    // result words that the tile marks valid
    always_comb begin
        if (EVERY_BIT) begin
            assert (original_out == mutant_out);
        end else begin
            assert (g_copy[0].out_res_west[16] == g_copy[1].out_res_west[16]);
            if (g_copy[0].out_res_west[16]) begin
                assert (g_copy[0].out_res_west[15:0] == g_copy[1].out_res_west[15:0]);
            end
        end
    end

    // Prove the lemmas that make the comparison inductive
    localparam logic [31:0] INT32_MIN   = 32'h8000_0000;
    localparam logic [19:0] KEY_INITIAL = 20'hFFFFF;

    logic        original_reset;
    logic        original_config;
    logic [2:0]  original_select;
    logic        original_lm_active;
    logic        original_lm_index;
    logic [4:0]  drain_write;
    logic [4:0]  drain_read;
    logic [1:0]  drain_word;
    logic [4:0]  drain_entries;
    int          pipeline_words;
    int          lm_words;
    int          drain_words;
    logic [51:0] original_best;
    logic [51:0] mutant_best;
    logic        best_differs;

    assign original_reset = g_copy[0].g_original.dut.reset;
    assign original_config = g_copy[0].g_original.dut.chain_config;
    assign original_select = g_copy[0].g_original.dut.chain_select;
    assign original_lm_active = g_copy[0].g_original.dut.lm_active;
    assign original_lm_index = g_copy[0].g_original.dut.lm_index;
    assign drain_write = g_copy[0].g_original.dut.u_drain.write_pointer;
    assign drain_read = g_copy[0].g_original.dut.u_drain.read_pointer;
    assign drain_word = g_copy[0].g_original.dut.u_drain.word_index;
    assign drain_entries = drain_write - drain_read;
    assign original_best = {g_copy[0].g_original.dut.g_row[0].u_row.best_key,
                            g_copy[0].g_original.dut.g_row[0].u_row.best_value};
    assign mutant_best = {g_copy[1].g_mutant.dut.g_row[0].u_row.best_key,
                          g_copy[1].g_mutant.dut.g_row[0].u_row.best_value};
    assign best_differs = (original_best != mutant_best);

    // Sum the words that the original still owes, stage by stage
    assign pipeline_words = owing(g_copy[0].g_original.dut.chain_valid, g_copy[0].g_original.dut.chain_last,
                                  g_copy[0].g_original.dut.chain_final, g_copy[0].g_original.dut.chain_mode)
                          + owing(g_copy[0].g_original.dut.product_valid, g_copy[0].g_original.dut.product_last,
                                  g_copy[0].g_original.dut.product_final, g_copy[0].g_original.dut.product_mode)
                          + owing(g_copy[0].g_original.dut.partial_valid, g_copy[0].g_original.dut.partial_last,
                                  g_copy[0].g_original.dut.partial_final, g_copy[0].g_original.dut.partial_mode)
                          + owing(g_copy[0].g_original.dut.sum_valid, g_copy[0].g_original.dut.sum_last,
                                  g_copy[0].g_original.dut.sum_final, g_copy[0].g_original.dut.sum_mode)
                          + owing(g_copy[0].g_original.dut.result_valid, 1'b1,
                                  g_copy[0].g_original.dut.result_final, g_copy[0].g_original.dut.result_mode);
    assign lm_words = !original_lm_active ? 0 : original_lm_index ? 4 : 8;
    assign drain_words = 4 * int'(drain_entries) - int'(drain_word);

    always_comb begin
        if (LEMMAS) begin
            // Clear the monitor in the cycle the tile takes its reset
            if (original_reset) begin
                assert ((owed == 7'd0) && !pass_open && !seen_word_zero && !seen_word_one);
            end

            // Keep the drain buffer within its 16 entries
            if (!original_reset) begin
                assert ((drain_entries <= 5'd16) && ((drain_entries != 5'd0) || (drain_word == 2'd0)));
            end

            // Match the owed count to what the tile holds
            if (!original_reset) begin
                assert (int'(owed) == pipeline_words + lm_words + drain_words + int'(result_word));
            end

            // Hold each copy's argmax of row 0 cleared between passes once its word has acted
            if (!original_reset && !pass_open && seen_word_zero) begin
                assert ((original_best == {KEY_INITIAL, INT32_MIN}) || (original_config && (original_select == 3'd0)));
            end
            if (!original_reset && !pass_open && seen_word_one) begin
                assert ((mutant_best == {KEY_INITIAL, INT32_MIN}) || (original_config && (original_select == 3'd1)));
            end

            // Let the two differ only between passes, with nothing owed
            if (!original_reset && best_differs) begin
                assert (!pass_open && (owed == 7'd0));
            end
        end
    end

    // Reach the next pass's first word after an LM head record has left, and
    // a cycle in which the two argmax registers of row 0 differ
    always_comb begin
        cover (lm_pass_done && word && (chain_in_select == 3'd0) && !chain_in_reset);
        cover (lm_pass_done && best_differs);
    end

endmodule
