// rhubarb-svb top-level testbench

module svb_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Case memory sizes, as in model/gen_cases.py
    localparam int MAX_COMMANDS = 4096;
    localparam int MAX_PASSES = 512;
    localparam int MAX_WEIGHTS = 16384;
    localparam int MAX_LOADS = 4096;
    localparam int MAX_RESULTS = 8192;
    localparam int MAX_RECORDS = 256;
    localparam int MAX_ENTRIES = 512;

    // Script opcodes
    localparam int OP_END = 'h00;
    localparam int OP_WATCHDOG = 'h01;
    localparam int OP_POLICY = 'h02;
    localparam int OP_LOAD = 'h03;
    localparam int OP_PASS = 'h04;
    localparam int OP_WRITE = 'h05;
    localparam int OP_READ = 'h06;
    localparam int OP_POLL = 'h07;
    localparam int OP_WAIT_CORE = 'h08;
    localparam int OP_WAIT_APB = 'h09;
    localparam int OP_WAIT_STARTED = 'h0A;
    localparam int OP_WAIT_ENDED = 'h0B;
    localparam int OP_WAIT_IDLE = 'h0C;
    localparam int OP_CORE_RESET = 'h0D;
    localparam int OP_APB_RESET = 'h0E;
    localparam int OP_RATE_CLEAR = 'h0F;
    localparam int OP_FIGURE = 'h10;
    localparam int OP_SKIP_IF_STARTED = 'h11;
    localparam int OP_WAIT_LOADED = 'h12;

    // Pass descriptor fields
    localparam int PASS_FIELDS = 8;
    localparam int WEIGHT_FIRST = 0;
    localparam int WEIGHT_COUNT = 1;
    localparam int RESULT_FIRST = 2;
    localparam int RESULT_COUNT = 3;
    localparam int RECORD = 4;
    localparam int MODE = 5;

    localparam int MODE_LM_HEAD = 2;
    localparam logic [11:0] COMMIT_ADDRESS = 12'h010;

    // CORE_RESET flags and what must be waiting when core_rst_n falls
    localparam int KEEP_LOAD = 1;
    localparam int KEEP_WEIGHTS = 2;
    localparam int LATE_CAPTURE = 4;
    localparam int RESULT_WAITING = 1;
    localparam int RECORD_WAITING = 2;

    localparam int POLICY_ALWAYS = 0;

    // Reset timing at the ports, counted in core_clk edges
    // The synchronised reset acts at the third edge after core_rst_n falls, so
    // a load or weight beat transferred at the first two is still taken.
    localparam int QUIET_FROM = 3;
    localparam int QUIET_AFTER_RISE = 24;
    localparam int ACT_READY_BY = 33;

    // A late capture moves core_rst_n this close to the edges around it
    localparam real LATE_SKEW_NS = 0.020;
    localparam int LATE_WAIT_LIMIT = 4000;

    // act_tready must be back this many cycles after a final beat
    localparam int IDLE_AFTER_FINAL = 40;

    localparam int DRAIN_CYCLES = 200;
    localparam longint WATCHDOG_CYCLES = 200000;
    localparam int INITIAL_CORE_RESET = 106;
    localparam int INITIAL_APB_RESET = 10;

    string figure_names [6] = '{"weight_beat_rate_pct", "rate_k128_pct", "rate_k64_pct", "rate_lm_k16_pct",
                                "rate_bad_mode_pct", "rate_attention_k32_pct"};

    // Clocks and resets
    logic core_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic apb_rst_n = 1'b0;
    real period_ns = 0.943;
    real core_high_ns = 0.471;
    real core_low_ns = 0.472;
    int core_reset_left = INITIAL_CORE_RESET;
    int apb_reset_left = INITIAL_APB_RESET;

    // Ports
    logic         weight_tvalid;
    logic         weight_tready;
    logic         weight_tlast;
    logic [127:0] weight_tdata;
    logic [21:0]  weight_tuser;
    logic         act_tvalid;
    logic         act_tready;
    logic         act_tlast;
    logic [255:0] act_tdata;
    logic [10:0]  act_tuser;
    logic         res_tvalid;
    logic         res_tready;
    logic         res_tlast;
    logic [63:0]  res_tdata;
    logic [2:0]   res_tuser;
    logic         accept_valid;
    logic         accept_ready;
    logic [95:0]  accept_data;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [39:0]  scan_out;

    logic [155:0] weight_word;
    logic [271:0] act_word;
    logic core_hold;
    logic act_hold;
    logic weight_hold;
    bit act_kept = 1'b0;
    bit weights_kept = 1'b0;

    assign weight_tlast = weight_word[152];
    assign weight_tuser = weight_word[149:128];
    assign weight_tdata = weight_word[127:0];
    assign act_tlast = act_word[268];
    assign act_tuser = act_word[266:256];
    assign act_tdata = act_word[255:0];
    assign core_hold = core_reset_left > 0 || !core_rst_n;
    assign act_hold = core_hold && !act_kept;
    assign weight_hold = core_hold && !weights_kept;

    svb dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_rst_n),
        .weight_tvalid (weight_tvalid),
        .weight_tready (weight_tready),
        .weight_tlast  (weight_tlast),
        .weight_tdata  (weight_tdata),
        .weight_tuser  (weight_tuser),
        .act_tvalid    (act_tvalid),
        .act_tready    (act_tready),
        .act_tlast     (act_tlast),
        .act_tdata     (act_tdata),
        .act_tuser     (act_tuser),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .res_tlast     (res_tlast),
        .res_tdata     (res_tdata),
        .res_tuser     (res_tuser),
        .accept_valid  (accept_valid),
        .accept_ready  (accept_ready),
        .accept_data   (accept_data),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (40'h0),
        .scan_out      (scan_out)
    );

    svb_tb_source #(.WIDTH(156), .SEED(32'h1234_5678)) u_weight (
        .clock (core_clk),
        .hold  (weight_hold),
        .valid (weight_tvalid),
        .ready (weight_tready),
        .data  (weight_word)
    );

    svb_tb_source #(.WIDTH(272), .SEED(32'h0BAD_F00D)) u_act (
        .clock (core_clk),
        .hold  (act_hold),
        .valid (act_tvalid),
        .ready (act_tready),
        .data  (act_word)
    );

    svb_tb_sink #(.SEED(32'h5EED_0001)) u_result (
        .clock (core_clk),
        .ready (res_tready)
    );

    svb_tb_sink #(.SEED(32'h5EED_0002)) u_accept (
        .clock (core_clk),
        .ready (accept_ready)
    );

    svb_tb_apb u_apb (
        .clock   (apb_clk),
        .reset_n (apb_rst_n),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    // Case data
    logic [31:0]  script_words [0:5*MAX_COMMANDS-1];
    logic [31:0]  pass_words [0:PASS_FIELDS*MAX_PASSES-1];
    logic [155:0] weight_beats [0:MAX_WEIGHTS-1];
    logic [271:0] load_beats [0:MAX_LOADS-1];
    logic [71:0]  result_beats [0:MAX_RESULTS-1];
    logic [95:0]  records [0:MAX_RECORDS-1];

    string test = "";
    int seed = 1;

    // Passes offered, in the order of the weight stream
    int entry_count = 0;
    int entry_primary [MAX_ENTRIES];
    int entry_alternate [MAX_ENTRIES];
    int entry_commits [MAX_ENTRIES];
    int entry_pass [MAX_ENTRIES];
    bit entry_started [MAX_ENTRIES];
    bit entry_ended [MAX_ENTRIES];
    int entry_beats [MAX_ENTRIES];
    longint entry_first_cycle [MAX_ENTRIES];
    int entry_result_next [MAX_ENTRIES];
    int entry_result_end [MAX_ENTRIES];
    int entry_record [MAX_ENTRIES];
    int weight_head = 0;
    int result_head = 0;
    int record_head = 0;

    // Block state as seen at the ports
    longint cycle = 0;
    longint watchdog_cycles = WATCHDOG_CYCLES;
    bit judging = 1'b0;
    bit window = 1'b0;
    int low_edges = 0;
    int rise_edges = 0;
    bit act_ready_seen = 1'b0;
    int core_flushes = 0;
    bit in_pass = 1'b0;
    bit after_final = 1'b0;
    longint last_final_cycle = -1000;
    bit banks_valid = 1'b0;
    bit load_active = 1'b0;
    bit load_since_pass = 1'b0;
    int records_outstanding = 0;
    int commits_accepted = 0;
    bit commit_loads [$];
    bit maybe_commit = 1'b0;
    bit maybe_load = 1'b0;
    longint rate_beats = 0;
    longint rate_cycles = 0;
    int passes_ended = 0;
    int results_checked = 0;
    int records_checked = 0;
    int apb_accesses = 0;

    // Late capture: the valid gates take the fall an edge before the synchroniser
    bit late_reset = 1'b0;
    bit late_fall = 1'b0;
    int reset_acts = QUIET_FROM;

    // What the last core reset found at the ports
    bit reset_found_result = 1'b0;
    bit reset_found_record = 1'b0;
    bit reset_found_load = 1'b0;
    bit reset_found_weights = 1'b0;
    bit reset_found_weight_ready = 1'b0;
    bit reset_found_act_ready = 1'b0;
    int reset_load_beats = 0;
    int reset_weight_beats = 0;

    // Previous samples for the stability checks
    bit last_res_stalled = 1'b0;
    logic [67:0] last_res_word = '0;
    bit last_accept_stalled = 1'b0;
    logic [95:0] last_accept_word = '0;

    function automatic void fail(input string reason);
        $display("BENCH FAIL %s: %s (time %0t, cycle %0d)", test, reason, $realtime, cycle);
        $fatal(1, "bench failed");
    endfunction

    function automatic int pass_field(input int index, input int field);
        return int'(pass_words[PASS_FIELDS * index + field]);
    endfunction

    // Clock generators
    initial begin
        int period_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            $display("note: no +period_ns, core_clk at %0.3f ns", period_ns);
        end
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        core_high_ns = (period_ps / 2) / 1000.0;
        core_low_ns = (period_ps - period_ps / 2) / 1000.0;
        forever begin
            #(core_low_ns);
            core_clk = 1'b1;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    end

    // The APB phase is kept off the core edges
    initial begin
        #3.217;
        forever begin
            #5.0;
            apb_clk = !apb_clk;
        end
    end

    // Reset drivers, released between edges
    always @(negedge core_clk) begin
        if (core_reset_left > 0) begin
            core_rst_n = 1'b0;
            core_reset_left--;
        end else if (!late_reset) begin
            core_rst_n = 1'b1;
        end
    end

    always @(negedge apb_clk) begin
        if (apb_reset_left > 0) begin
            apb_rst_n = 1'b0;
            apb_reset_left--;
        end else begin
            apb_rst_n = 1'b1;
        end
    end

    // Port monitor
    always @(posedge core_clk) begin
        bit weight_taken;
        bit gated;
        cycle++;
        if (cycle > watchdog_cycles) begin
            fail("watchdog: the run did not finish in time");
        end

        // At a late capture's first edge the sinks see both valids low, while
        // the design, whose synchroniser has not yet taken the fall, can still
        // count a transfer there.
        gated = late_fall;
        late_fall = 1'b0;

        // Track the core reset at the port
        if (!core_rst_n || gated) begin
            if (!window || rise_edges > 0) begin
                window = 1'b1;
                low_edges = 0;
                rise_edges = 0;
                act_ready_seen = 1'b0;

                // The readies and the flush follow the synchroniser, one edge later after a late capture
                reset_acts = gated ? QUIET_FROM + 1 : QUIET_FROM;
                reset_found_result = gated ? res_tvalid : last_res_stalled;
                reset_found_record = gated ? accept_valid : last_accept_stalled;
                reset_found_load = act_tvalid;
                reset_found_weights = weight_tvalid;
                reset_found_weight_ready = weight_tready;
                reset_found_act_ready = act_tready;
                reset_load_beats = 0;
                reset_weight_beats = 0;
            end
            low_edges++;
        end else if (window) begin
            low_edges++;
            rise_edges++;
        end

        weight_taken = weight_tvalid && weight_tready;
        if (window && low_edges < reset_acts) begin
            reset_load_beats += int'(act_tvalid && act_tready);
            reset_weight_beats += int'(weight_taken);
        end
        if (judging) begin
            check_reset_outputs(gated);
            check_readies_after_final();
            check_record(gated);
            check_result(gated);
            check_weight();
            check_load();
            check_readies(weight_taken);
            check_stability(gated);
        end

        // Check what the reset let through, then drop the rest
        // A weight source kept through the reset is dropped with the pass.
        if (window && low_edges == reset_acts) begin
            flush_core();
            judging = 1'b1;
            if (weights_kept) begin
                u_weight.flush();
                weights_kept = 1'b0;
            end
        end
        if (window && rise_edges == ACT_READY_BY) begin
            window = 1'b0;
        end

        last_res_stalled = res_tvalid && !res_tready && !gated;
        last_res_word = {res_tlast, res_tuser, res_tdata};
        last_accept_stalled = accept_valid && !accept_ready && !gated;
        last_accept_word = accept_data;
    end

    function automatic void check_reset_outputs(input bit gated);
        bit quiet;
        string when;
        if (!window) begin
            return;
        end
        quiet = low_edges >= reset_acts && rise_edges <= QUIET_AFTER_RISE;
        when = rise_edges > 0 ? $sformatf("edge %0d after core_rst_n fell, %0d after it rose", low_edges, rise_edges)
                              : $sformatf("edge %0d after core_rst_n fell, core_rst_n low", low_edges);
        if (reset_acts != QUIET_FROM) begin
            when = {when, ", late capture"};
        end

        // Valids fall with core_rst_n, readies once the reset acts
        if (!gated && rise_edges <= QUIET_AFTER_RISE && (res_tvalid || accept_valid)) begin
            fail($sformatf("core reset: res_tvalid %b accept_valid %b at %s, both must be low", res_tvalid,
                           accept_valid, when));
        end
        if (quiet && (weight_tready || act_tready)) begin
            fail($sformatf("core reset: weight_tready %b act_tready %b at %s, both must be low", weight_tready,
                           act_tready, when));
        end
        if (rise_edges > QUIET_AFTER_RISE && act_tready) begin
            act_ready_seen = 1'b1;
        end
        if (rise_edges == ACT_READY_BY && !act_ready_seen) begin
            fail("act_tready did not rise within 32 cycles after core_rst_n rose");
        end
    endfunction

    function automatic void check_readies_after_final();
        if (after_final && weight_tready) begin
            fail("weight_tready high in the cycle after the final beat");
        end
        after_final = 1'b0;
    endfunction

    function automatic void start_entry(input int entry);
        int chosen = entry_primary[entry];
        bit load_flag;
        if (entry_alternate[entry] >= 0 && commits_accepted > entry_commits[entry]) begin
            chosen = entry_alternate[entry];
        end
        entry_pass[entry] = chosen;
        entry_result_next[entry] = pass_field(chosen, RESULT_FIRST);
        entry_result_end[entry] = entry_result_next[entry] + pass_field(chosen, RESULT_COUNT);
        entry_record[entry] = pass_field(chosen, RECORD) - 1;

        // Every start condition that the ports show
        if (commit_loads.size() > 0) begin
            load_flag = commit_loads.pop_front();
        end else if (maybe_commit) begin
            load_flag = maybe_load;
            maybe_commit = 1'b0;
        end else begin
            fail($sformatf("pass %0d started with no commit", chosen));
        end
        if (!banks_valid) begin
            fail($sformatf("pass %0d started with the banks invalid", chosen));
        end
        if (load_flag && !load_since_pass) begin
            fail($sformatf("pass %0d started on a LOAD = 1 commit before the load", chosen));
        end
        if (records_outstanding > 0) begin
            fail($sformatf("pass %0d started while a record was held", chosen));
        end
        load_since_pass = 1'b0;
        entry_started[entry] = 1'b1;
        entry_first_cycle[entry] = cycle;
        in_pass = 1'b1;
        $display("[%t] pass %0d started, mode %0d", $realtime, chosen, pass_field(chosen, MODE));
    endfunction

    function automatic void end_entry(input int entry);
        longint span = cycle - entry_first_cycle[entry] + 1;
        entry_ended[entry] = 1'b1;
        in_pass = 1'b0;
        after_final = 1'b1;
        last_final_cycle = cycle;
        rate_beats += entry_beats[entry];
        rate_cycles += span;
        passes_ended++;
        if (entry_record[entry] >= 0) begin
            records_outstanding++;
        end
        weight_head++;
        $display("[%t] pass %0d ended, %0d beats in %0d cycles", $realtime, entry_pass[entry],
                 entry_beats[entry], span);
    endfunction

    function automatic void check_weight();
        int entry = weight_head;
        if (!(weight_tvalid && weight_tready)) begin
            return;
        end
        if (entry >= entry_count) begin
            fail("weight beat taken with no pass offered");
        end
        if (load_active) begin
            fail("weight beat taken while a load was in progress");
        end
        if (!entry_started[entry]) begin
            start_entry(entry);
        end
        entry_beats[entry]++;
        if (entry_beats[entry] == pass_field(entry_pass[entry], WEIGHT_COUNT)) begin
            end_entry(entry);
        end
    endfunction

    function automatic void check_load();
        if (!(act_tvalid && act_tready)) begin
            return;
        end
        if (in_pass) begin
            fail("load beat taken during a pass");
        end
        if (!load_active) begin
            load_active = 1'b1;
            banks_valid = 1'b0;
        end
        if (act_tlast) begin
            load_active = 1'b0;
            banks_valid = 1'b1;
            load_since_pass = 1'b1;
            $display("[%t] load ended", $realtime);
        end
    endfunction

    function automatic void advance_results();
        while (result_head < entry_count && entry_started[result_head] && entry_ended[result_head]
               && entry_result_next[result_head] == entry_result_end[result_head]) begin
            result_head++;
        end
    endfunction

    function automatic void check_result(input bit gated);
        int entry;
        int index;
        logic [71:0] expected;
        logic [71:0] seen;
        if (!(res_tvalid && res_tready) || gated) begin
            return;
        end
        advance_results();
        entry = result_head;
        if (entry >= entry_count || !entry_started[entry]) begin
            fail($sformatf("result beat %h with no result expected", res_tdata));
        end
        index = entry_result_next[entry];
        if (index >= entry_result_end[entry]) begin
            fail($sformatf("pass %0d: more result beats than expected (%h)", entry_pass[entry], res_tdata));
        end
        if (pass_field(entry_pass[entry], MODE) == MODE_LM_HEAD && !entry_ended[entry]) begin
            fail($sformatf("pass %0d: LM head result before the final beat", entry_pass[entry]));
        end
        expected = result_beats[index];
        seen = {3'b0, res_tlast, 1'b0, res_tuser, res_tdata};
        if (seen !== expected) begin
            fail($sformatf("pass %0d result beat %0d: expected tlast %b tuser %h tdata %h, %s %b tuser %h tdata %h",
                           entry_pass[entry], index - pass_field(entry_pass[entry], RESULT_FIRST),
                           expected[68], expected[66:64], expected[63:0], "seen tlast", res_tlast, res_tuser,
                           res_tdata));
        end
        entry_result_next[entry]++;
        results_checked++;
    endfunction

    function automatic void check_record(input bit gated);
        int entry;
        logic [95:0] expected;
        if (!accept_valid || gated) begin
            return;
        end
        while (record_head < entry_count && entry_started[record_head] && entry_record[record_head] < 0) begin
            record_head++;
        end
        entry = record_head;
        if (entry >= entry_count || !entry_started[entry]) begin
            fail($sformatf("record %h offered with none expected", accept_data));
        end
        if (!entry_ended[entry]) begin
            fail($sformatf("pass %0d: record offered before the final beat", entry_pass[entry]));
        end
        if (entry_result_next[entry] != entry_result_end[entry]) begin
            fail($sformatf("pass %0d: record offered before the last result beat was transferred", entry_pass[entry]));
        end
        if (!accept_ready) begin
            return;
        end
        expected = records[entry_record[entry]];
        if (accept_data !== expected) begin
            fail($sformatf("pass %0d record: expected %h, seen %h", entry_pass[entry], expected, accept_data));
        end
        $display("[%t] pass %0d record %h", $realtime, entry_pass[entry], accept_data);
        records_outstanding--;
        records_checked++;
        record_head++;
    endfunction

    // Ready rules outside a pass, from what the ports have shown
    function automatic void check_readies(input bit weight_taken);
        bit commit_ready;
        bit load_needed;
        bit blocked;
        if (in_pass || weight_taken) begin
            if (act_tready) begin
                fail("act_tready high during a pass");
            end
            return;
        end
        if (window) begin
            return;
        end
        commit_ready = commit_loads.size() > 0 || maybe_commit;
        load_needed = commit_loads.size() > 0 ? commit_loads[0] && !load_since_pass : maybe_load && !load_since_pass;
        blocked = !commit_ready || !banks_valid || load_active || records_outstanding > 0 || load_needed;
        if (blocked && weight_tready) begin
            fail($sformatf("weight_tready high while no pass can start (commit %b, banks %b, load %b, records %0d)",
                           commit_ready, banks_valid, load_active, records_outstanding));
        end
        if (blocked && !act_tready && cycle - last_final_cycle >= IDLE_AFTER_FINAL) begin
            fail("act_tready low while the block is idle");
        end
    endfunction

    // A valid may fall while core_rst_n is low, at a late capture's first edge and at the edge at which the
    // reset acts
    function automatic void check_stability(input bit gated);
        if (!core_rst_n || gated || (window && low_edges == reset_acts)) begin
            return;
        end
        if (last_res_stalled && (!res_tvalid || {res_tlast, res_tuser, res_tdata} !== last_res_word)) begin
            fail("result stream: valid or data changed before ready");
        end
        if (last_accept_stalled && (!accept_valid || accept_data !== last_accept_word)) begin
            fail("accept record: valid or data changed before ready");
        end
    endfunction

    // A core reset drops every pass, result, record and commit in flight
    function automatic void flush_core();
        weight_head = entry_count;
        result_head = entry_count;
        record_head = entry_count;
        in_pass = 1'b0;
        after_final = 1'b0;
        banks_valid = 1'b0;
        load_active = 1'b0;
        load_since_pass = 1'b0;
        records_outstanding = 0;
        commit_loads.delete();
        maybe_commit = 1'b0;
        core_flushes++;
    endfunction

    function automatic bit idle();
        advance_results();
        while (record_head < entry_count && entry_started[record_head] && entry_record[record_head] < 0) begin
            record_head++;
        end
        return weight_head == entry_count && result_head == entry_count && record_head == entry_count
               && !u_weight.busy() && !u_act.busy() && !load_active;
    endfunction

    function automatic int find_entry(input int pass);
        for (int entry = entry_count - 1; entry >= 0; entry--) begin
            if (entry_primary[entry] == pass || entry_alternate[entry] == pass) begin
                return entry;
            end
        end
        fail($sformatf("script waits for pass %0d, which was never offered", pass));
        return 0;
    endfunction

    // Script interpreter
    bit at_core_edge = 1'b0;
    bit at_apb_edge = 1'b0;

    task automatic align_core();
        if (!at_core_edge) begin
            @(posedge core_clk);
        end
        at_core_edge = 1'b1;
        at_apb_edge = 1'b0;
    endtask

    task automatic align_apb();
        if (!at_apb_edge) begin
            @(posedge apb_clk);
        end
        at_apb_edge = 1'b1;
        at_core_edge = 1'b0;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
        at_core_edge = 1'b1;
        at_apb_edge = 1'b0;
    endtask

    task automatic apb_access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        bit late;
        bit stuck;
        u_apb.access(write, address[11:0], wdata, rdata, error, late, stuck);
        at_apb_edge = 1'b1;
        at_core_edge = 1'b0;
        apb_accesses++;
        if (stuck) begin
            fail($sformatf("APB access to %h: apb_pready never rose", address));
        end
        if (late) begin
            fail($sformatf("APB access to %h: apb_pready low outside reset", address));
        end
    endtask

    task automatic apb_write(input logic [31:0] address, input logic [31:0] data, input logic [31:0] expected_error);
        logic [31:0] rdata;
        bit error;
        apb_access(1'b1, address, data, rdata, error);
        if (error != expected_error[0]) begin
            fail($sformatf("APB write %h to %h: expected pslverr %0d, seen %0d", data, address, expected_error[0],
                           error));
        end
        if (!error && (address[11:0] & 12'hFFC) == COMMIT_ADDRESS) begin
            commits_accepted++;

            // A core domain still in reset may discard the commit
            if (window) begin
                maybe_commit = 1'b1;
                maybe_load = data[0];
            end else begin
                commit_loads.push_back(data[0]);
                maybe_commit = 1'b0;
            end
        end
    endtask

    task automatic apb_read(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] expected_error,
                            input logic [31:0] mask);
        logic [31:0] rdata;
        bit error;
        apb_access(1'b0, address, 32'h0, rdata, error);
        if (error != expected_error[0]) begin
            fail($sformatf("APB read of %h: expected pslverr %0d, seen %0d", address, expected_error[0], error));
        end
        if (!error && (rdata & mask) !== (expected & mask)) begin
            fail($sformatf("APB read of %h: expected %h, seen %h (mask %h)", address, expected, rdata, mask));
        end
    endtask

    task automatic apb_poll(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input int limit);
        logic [31:0] rdata;
        bit error;
        for (int reads = 0; ; reads++) begin
            apb_access(1'b0, address, 32'h0, rdata, error);
            if (error) begin
                fail($sformatf("APB poll of %h: pslverr", address));
            end
            if ((rdata & mask) == value) begin
                break;
            end
            if (2 * reads > limit) begin
                fail($sformatf("APB poll of %h: %h under mask %h never became %h", address, rdata, mask, value));
            end
        end
    endtask

    task automatic wait_for(input string what, input int limit, input int pass, input int kind);
        int entry = (kind == OP_WAIT_IDLE || kind == OP_WAIT_LOADED) ? 0 : find_entry(pass);
        for (int waited = 0; ; waited++) begin
            bit done;
            case (kind)
                OP_WAIT_STARTED: done = entry_started[entry];
                OP_WAIT_ENDED: done = entry_ended[entry];
                OP_WAIT_LOADED: done = !u_act.busy() && !load_active;
                default: done = idle();
            endcase
            if (done) begin
                break;
            end
            if (waited > limit) begin
                fail($sformatf("timeout after %0d cycles waiting %s (passes ended %0d, results %0d, records %0d)",
                               limit, what, passes_ended, results_checked, records_checked));
            end
            core_cycles(1);
        end
    endtask

    task automatic core_reset(input int cycles, input int flags, input int waiting, input int position);
        int flushes = core_flushes;
        string kept = "";
        align_core();
        if ((flags & LATE_CAPTURE) != 0) begin
            late_core_reset(cycles, waiting, position);
        end else begin
            act_kept = (flags & KEEP_LOAD) != 0;
            weights_kept = (flags & KEEP_WEIGHTS) != 0;
            if (act_kept) begin
                kept = ", load source kept";
            end else begin
                u_act.flush();
            end
            if (weights_kept) begin
                kept = {kept, ", weight source kept until the reset acts"};
            end else begin
                u_weight.flush();
            end
            core_reset_left = cycles;
            $display("[%t] core reset for %0d cycles%s", $realtime, cycles, kept);
        end
        while (core_flushes == flushes || core_reset_left > 0 || !core_rst_n) begin
            core_cycles(1);
        end

        // Check that the reset found what the script set up
        if ((waiting & RESULT_WAITING) != 0 && !reset_found_result) begin
            fail("core reset: no result beat was waiting when core_rst_n fell");
        end
        if ((waiting & RECORD_WAITING) != 0 && !reset_found_record) begin
            fail("core reset: no record was waiting when core_rst_n fell");
        end
        if (act_kept && !reset_found_load) begin
            fail("core reset: no load beat was offered when core_rst_n fell");
        end
        if ((flags & KEEP_WEIGHTS) != 0 && !reset_found_weights) begin
            fail("core reset: no weight beat was offered when core_rst_n fell");
        end
        $display("[%t] core_rst_n released; at the fall result waiting %b, record waiting %b", $realtime,
                 reset_found_result, reset_found_record);
        $display("[%t] readies at the fall: weight %b, act %b; taken before the reset acted: %0d load, %0d weight",
                 $realtime, reset_found_weight_ready, reset_found_act_ready, reset_load_beats, reset_weight_beats);
    endtask

    // The next edge offers what the late capture is to find waiting
    function automatic bit late_waiting(input int waiting, input int position);
        int entry;
        if ((waiting & RECORD_WAITING) != 0) begin
            return accept_valid;
        end
        advance_results();
        entry = result_head;
        if (!res_tvalid || entry >= entry_count || !entry_started[entry]) begin
            return 1'b0;
        end
        return entry_result_next[entry] - pass_field(entry_pass[entry], RESULT_FIRST) >= position;
    endfunction

    // Late capture of a core reset. In hardware the fall reaches the valid
    // gates before edge E0 and the synchroniser only after it. Here core_rst_n
    // falls just after E0 and the monitor treats both valids as low at E0,
    // while the sinks keep their readies high. It rises just before the edge
    // that ends the given number of cycles from E0.
    task automatic late_core_reset(input int cycles, input int waiting, input int position);
        string what = (waiting & RECORD_WAITING) != 0 ? "the record" : $sformatf("result beat %0d", position);
        for (int waited = 0; ; waited++) begin
            @(negedge core_clk);
            #(LATE_SKEW_NS);
            if (late_waiting(waiting, position)) begin
                break;
            end
            if (waited > LATE_WAIT_LIMIT) begin
                fail($sformatf("core reset: %s was not offered within %0d cycles", what, LATE_WAIT_LIMIT));
            end
        end
        if ((waiting & RECORD_WAITING) == 0) begin
            int entry = result_head;
            int taken = entry_result_next[entry] - pass_field(entry_pass[entry], RESULT_FIRST);
            if (taken != position) begin
                fail($sformatf("core reset: result beat %0d expected at the fall, %0d already taken", position,
                               taken));
            end
            what = $sformatf("pass %0d result beat %0d of %0d", entry_pass[entry], position,
                             pass_field(entry_pass[entry], RESULT_COUNT));
        end

        if (!res_tready || !accept_ready) begin
            fail($sformatf("core reset: res_tready %b accept_ready %b at a late capture, both must be high",
                           res_tready, accept_ready));
        end

        // Sources drop their beats
        act_kept = 1'b0;
        weights_kept = 1'b0;
        u_act.flush();
        u_weight.flush();
        late_reset = 1'b1;
        late_fall = 1'b1;
        @(posedge core_clk);
        #(LATE_SKEW_NS);
        core_rst_n = 1'b0;
        $display("[%t] core reset for %0d cycles, late capture, %s offered at the edge before", $realtime, cycles,
                 what);
        repeat (cycles - 1) @(posedge core_clk);
        @(negedge core_clk);
        #(core_low_ns - LATE_SKEW_NS);
        core_rst_n = 1'b1;
        late_reset = 1'b0;
        at_core_edge = 1'b0;
        at_apb_edge = 1'b0;
    endtask

    // Reset both domains as at power-up and forget the last test
    task automatic restart();
        int flushes = core_flushes;
        align_core();
        act_kept = 1'b0;
        weights_kept = 1'b0;
        u_weight.flush();
        u_act.flush();
        for (int port = 0; port < 4; port++) begin
            set_policy(port, POLICY_ALWAYS, 0, 0);
        end
        watchdog_cycles = cycle + WATCHDOG_CYCLES;
        core_reset_left = INITIAL_CORE_RESET;
        apb_reset_left = INITIAL_APB_RESET;
        $display("[%t] core and APB reset before %s", $realtime, test);
        while (core_flushes == flushes || core_reset_left > 0 || !core_rst_n || apb_reset_left > 0 || !apb_rst_n) begin
            core_cycles(1);
        end

        entry_count = 0;
        weight_head = 0;
        result_head = 0;
        record_head = 0;
        commits_accepted = 0;
        rate_beats = 0;
        rate_cycles = 0;
        passes_ended = 0;
        results_checked = 0;
        records_checked = 0;
        apb_accesses = 0;
    endtask

    task automatic apb_reset(input int cycles);
        align_apb();
        apb_reset_left = cycles;

        // A pending commit is now either taken by one pass or withdrawn
        if (commit_loads.size() > 0) begin
            maybe_load = commit_loads.pop_back();
            maybe_commit = 1'b1;
        end
        $display("[%t] APB reset for %0d cycles", $realtime, cycles);
    endtask

    task automatic offer_pass(input int primary, input int alternate);
        int first = pass_field(primary, WEIGHT_FIRST);
        int count = pass_field(primary, WEIGHT_COUNT);
        if (entry_count >= MAX_ENTRIES) begin
            fail("too many passes in one run");
        end
        entry_primary[entry_count] = primary;
        entry_alternate[entry_count] = alternate;
        entry_commits[entry_count] = commits_accepted;
        entry_pass[entry_count] = primary;
        entry_started[entry_count] = 1'b0;
        entry_ended[entry_count] = 1'b0;
        entry_beats[entry_count] = 0;
        entry_record[entry_count] = -1;
        entry_count++;
        for (int beat = first; beat < first + count; beat++) begin
            u_weight.push(weight_beats[beat]);
        end
        $display("[%t] pass %0d offered, %0d beats", $realtime, primary, count);
    endtask

    task automatic set_policy(input int port, input int kind, input int percent, input int length);
        case (port)
            0: u_weight.u_stall.set_policy(kind, percent, length);
            1: u_act.u_stall.set_policy(kind, percent, length);
            2: u_result.u_stall.set_policy(kind, percent, length);
            default: u_accept.u_stall.set_policy(kind, percent, length);
        endcase
    endtask

    task automatic report_figure(input int name, input int low, input int high);
        longint value;
        if (rate_cycles == 0) begin
            fail($sformatf("figure %s: no pass was measured", figure_names[name]));
        end
        value = rate_beats * 10000 / rate_cycles;
        $display("FIGURE %s %0d.%02d", figure_names[name], value / 100, value % 100);
        if (value < low || value > high) begin
            fail($sformatf("%s is %0d.%02d, expected %0d.%02d to %0d.%02d", figure_names[name], value / 100,
                           value % 100, low / 100, low % 100, high / 100, high % 100));
        end
    endtask

    // Split +test at commas into the tests that the run replays in turn
    function automatic void split_tests(input string list, ref string names [$]);
        int start = 0;
        for (int index = 0; index <= list.len(); index++) begin
            if (index == list.len() || list[index] == ",") begin
                if (index == start) begin
                    fail($sformatf("empty test name in +test=%s", list));
                end
                names.push_back(list.substr(start, index - 1));
                start = index + 1;
            end
        end
    endfunction

    function automatic void find_cases(input string name);
        string files [6] = '{"script", "passes", "weights", "loads", "results", "records"};
        foreach (files[index]) begin
            string path = {"tests/cases/", name, "/", files[index], ".hex"};
            int descriptor = $fopen(path, "r");
            if (descriptor == 0) begin
                fail($sformatf("cannot open %s", path));
            end
            $fclose(descriptor);
        end
    endfunction

    task automatic load_cases();
        $readmemh({"tests/cases/", test, "/script.hex"}, script_words);
        $readmemh({"tests/cases/", test, "/passes.hex"}, pass_words);
        $readmemh({"tests/cases/", test, "/weights.hex"}, weight_beats);
        $readmemh({"tests/cases/", test, "/loads.hex"}, load_beats);
        $readmemh({"tests/cases/", test, "/results.hex"}, result_beats);
        $readmemh({"tests/cases/", test, "/records.hex"}, records);
    endtask

    // Replay the script of one test up to its END
    task automatic replay();
        int pc = 0;
        int op;
        int a;
        int b;
        int c;
        int d;
        forever begin
            op = int'(script_words[5 * pc]);
            a = int'(script_words[5 * pc + 1]);
            b = int'(script_words[5 * pc + 2]);
            c = int'(script_words[5 * pc + 3]);
            d = int'(script_words[5 * pc + 4]);
            pc++;
            if (pc >= MAX_COMMANDS) begin
                fail("script runs past its end");
            end
            case (op)
                OP_END: begin
                    // Keep watching for a stray transfer before the verdict
                    core_cycles(DRAIN_CYCLES);
                    if (!idle()) begin
                        fail("transfers outstanding at the end of the run");
                    end
                    $display("%0d passes, %0d result beats, %0d records, %0d APB accesses, %0d cycles",
                             passes_ended, results_checked, records_checked, apb_accesses, cycle);
                    return;
                end
                OP_WATCHDOG: watchdog_cycles = cycle + a;
                OP_POLICY: begin
                    align_core();
                    set_policy(a, b, c, d);
                end
                OP_LOAD: begin
                    align_core();
                    for (int beat = a; beat < a + b; beat++) begin
                        u_act.push(load_beats[beat]);
                    end
                    $display("[%t] load offered, %0d beats", $realtime, b);
                end
                OP_PASS: begin
                    align_core();
                    offer_pass(a, b - 1);
                end
                OP_WRITE: apb_write(a, b, c);
                OP_READ: apb_read(a, b, c, d);
                OP_POLL: apb_poll(a, b, c, d);
                OP_WAIT_CORE: core_cycles(a);
                OP_WAIT_APB: begin
                    repeat (a) @(posedge apb_clk);
                    at_apb_edge = 1'b1;
                    at_core_edge = 1'b0;
                end
                OP_WAIT_STARTED: wait_for($sformatf("for pass %0d to start", a), b, a, op);
                OP_WAIT_ENDED: wait_for($sformatf("for pass %0d to end", a), b, a, op);
                OP_WAIT_IDLE: wait_for("for every transfer", a, 0, op);
                OP_WAIT_LOADED: wait_for("for the load", a, 0, op);
                OP_CORE_RESET: core_reset(a, b, c, d);
                OP_APB_RESET: apb_reset(a);
                OP_RATE_CLEAR: begin
                    rate_beats = 0;
                    rate_cycles = 0;
                end
                OP_FIGURE: report_figure(a, b, c);
                OP_SKIP_IF_STARTED: begin
                    if (entry_started[find_entry(a)]) begin
                        pc += b;
                        $display("[%t] pass %0d took the old configuration", $realtime, a);
                    end
                end
                default: fail($sformatf("unknown script command %h", op));
            endcase
        end
    endtask

    initial begin : interpreter
        string list;
        string tests [$];
        if (!$value$plusargs("test=%s", list)) begin
            fail("no +test=<run> given");
        end
        void'($value$plusargs("seed=%d", seed));
        $timeformat(-9, 1, " ns", 12);
        test = list;
        split_tests(list, tests);
        foreach (tests[index]) begin
            find_cases(tests[index]);
        end

        // Let both resets act and release
        wait (core_rst_n && apb_rst_n);
        core_cycles(ACT_READY_BY + 4);

        // Replay each test from a fresh reset, with its own stall patterns
        foreach (tests[index]) begin
            test = tests[index];
            if (index > 0) begin
                restart();
                core_cycles(ACT_READY_BY + 4);
            end
            $display("run %s, seed %0d", test, seed);
            load_cases();
            u_weight.u_stall.seed(seed);
            u_act.u_stall.seed(seed);
            u_result.u_stall.seed(seed);
            u_accept.u_stall.seed(seed);
            replay();
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
