// Accept-prefix unit

module svb_accept (
    input  logic         clock,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         take,
    input  logic [4:0]   published_node_count,
    input  logic [59:0]  published_parent,
    input  logic [299:0] published_draft,

    input  logic         lm_end,
    input  logic         res_tvalid,
    input  logic         res_tready,
    input  logic [1:0]   res_mode,
    input  logic         res_tlast,
    input  logic [19:0]  res_key,

    output logic         idle,
    output logic         accept_valid,
    input  logic         accept_ready,
    output logic [95:0]  accept_data
);

    localparam logic [1:0] LM_HEAD = 2'd2;
    localparam logic [19:0] NO_KEY = 20'hFFFFF;

    typedef enum logic [2:0] {
        WAIT,
        COLLECT,
        WALK,
        CLIMB,
        OFFER
    } state_t;

    state_t      state;
    logic        copy_clock;
    logic [4:0]  node_count;
    logic [3:0]  parent_copy [1:15];
    logic [19:0] draft [1:15];
    logic [3:0]  parent [16];
    logic [19:0] argmax [16];
    logic [15:0] keyed;
    logic        beat;
    logic [3:0]  node;
    logic [15:1] accepted_walk;
    logic [3:0]  depth_walk [1:15];
    logic [15:0] accepted;
    logic [3:0]  depth [16];
    logic [3:0]  step_parent;
    logic        step_accepted;
    logic [3:0]  step_depth;
    logic        deeper;
    logic [3:0]  best;
    logic [3:0]  best_depth;
    logic [15:0] path;
    logic [19:0] bonus;

    // Copy the tables of every pass at its start
    svb_clock_gate u_copy_gate (
        .clock       (clock),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        node_count <= published_node_count;
        for (int n = 1; n < 16; n++) begin
            parent_copy[n] <= published_parent[4*(n-1) +: 4];
            draft[n] <= published_draft[20*(n-1) +: 20];
        end
    end

    // Keep the argmax key of each node as its result beat is transferred
    assign beat = res_tvalid & res_tready & (res_mode == LM_HEAD);

    // Note beside it whether any output was below KEY_LIMIT, so that the walk
    // compares one bit instead of the whole key index
    always_ff @(posedge clock) begin
        if (beat) begin
            argmax[node] <= res_key;
            keyed[node] <= res_key != NO_KEY;
        end
    end

    // Walk the nodes in order; a parent always has a lower index
    // A parent whose outputs were all pads keeps NO_KEY as its argmax, and
    // no draft token is taken as verified against it.
    assign step_parent = parent[node];
    assign step_accepted = ({1'b0, node} < node_count) & accepted[step_parent]
                         & keyed[step_parent]
                         & (draft[node] == argmax[step_parent]);
    assign step_depth = depth[step_parent] + 4'd1;
    assign deeper = (state == WALK) & step_accepted & (step_depth > best_depth);

    always_ff @(posedge clock) begin
        if (state == WALK) begin
            accepted_walk[node] <= step_accepted;
            depth_walk[node] <= step_depth;
        end
    end

    // Node 0 is the root
    assign parent[0] = 4'd0;
    assign accepted[0] = 1'b1;
    assign depth[0] = 4'd0;

    for (genvar n = 1; n < 16; n++) begin : g_node
        assign parent[n] = parent_copy[n];
        assign accepted[n] = accepted_walk[n];
        assign depth[n] = depth_walk[n];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            state <= WAIT;
            node <= 4'd0;
            accept_valid <= 1'b0;
        end else begin
            case (state)
                WAIT: begin
                    node <= 4'd0;
                    if (lm_end) begin
                        state <= COLLECT;
                    end
                end
                COLLECT: begin
                    if (beat) begin
                        node <= node + 4'd1;
                        if (res_tlast) begin
                            state <= WALK;
                            node <= 4'd1;
                        end
                    end
                end
                WALK: begin
                    node <= node + 4'd1;
                    if (node == 4'd15) begin
                        state <= CLIMB;
                        node <= deeper ? node : best;
                    end
                end
                CLIMB: begin
                    node <= parent[node];
                    if (node == 4'd0) begin
                        state <= OFFER;
                        accept_valid <= 1'b1;
                    end
                end
                // OFFER until the record is taken
                default: begin
                    if (accept_ready) begin
                        state <= WAIT;
                        accept_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign idle = (state == WAIT);

    // Deepest accepted node, the lower index on a tie
    always_ff @(posedge clock) begin
        if (state == COLLECT) begin
            best <= 4'd0;
            best_depth <= 4'd0;
        end else if (deeper) begin
            best <= node;
            best_depth <= step_depth;
        end
    end

    // Climb from the deepest node to the root to mark the path
    always_ff @(posedge clock) begin
        if (state == COLLECT) begin
            path <= 16'd0;
        end else if (state == CLIMB) begin
            path[node] <= 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (state == CLIMB) begin
            bonus <= argmax[best];
        end
    end

    assign accept_data = {16'd0, accepted, 16'd0, path, 2'd0, 1'b0, best, 1'b0, best_depth, bonus};

endmodule
