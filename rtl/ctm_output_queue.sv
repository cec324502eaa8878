// Candidate output queue

module ctm_output_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        queue_push,
    input  logic [95:0] queue_word,
    output logic [2:0]  queue_space,

    output logic        cand_valid,
    output logic [95:0] cand_data,
    input  logic        cand_ready
);

    localparam int         DEPTH    = 5;
    localparam logic [2:0] CAPACITY = 3'(DEPTH + 1);
    localparam logic [2:0] LAST     = 3'(DEPTH - 1);

    typedef struct packed {
        logic [2:0] write_ptr;
        logic [2:0] read_ptr;
        logic [2:0] count;
        logic [2:0] space;
    } state_t;

    localparam state_t EMPTY_STATE = '{write_ptr: 3'd0, read_ptr: 3'd0, count: 3'd0, space: CAPACITY};

    // Keep both outcomes of the last edge and pick with the registered ready
    state_t state_taken;
    state_t state_held;
    state_t state;
    logic   ready_seen;
    logic   empty;

    assign state       = ready_seen ? state_taken : state_held;
    assign empty       = state.count == 3'd0;
    assign queue_space = state.space;

    // Store words behind the output register, one gated entry each
    logic [95:0] stored [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [95:0] entry;

        ctm_clock_gate u_gate (
            .clk      (clk),
            .enable   (queue_push && state.write_ptr == 3'(e)),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= queue_word;
        end

        assign stored[e] = entry;
    end

    // Work out the next state for a taken and for a held word
    logic   push_taken;
    logic   push_held;
    state_t next_taken;
    state_t next_held;

    function automatic logic [2:0] step(input logic [2:0] ptr, input logic advance);
        if (!advance) begin
            return ptr;
        end
        return (ptr == LAST) ? 3'd0 : ptr + 3'd1;
    endfunction

    logic refill;

    assign refill     = queue_push | ~empty;
    assign push_taken = queue_push & ~empty;
    assign push_held  = queue_push & cand_valid;

    always_comb begin
        next_taken.write_ptr = step(state.write_ptr, push_taken);
        next_taken.read_ptr  = step(state.read_ptr, ~empty);
        next_taken.count     = empty ? state.count : state.count - 3'd1 + 3'(queue_push);
        next_taken.space     = state.space + 3'(cand_valid) - 3'(queue_push);

        next_held.write_ptr  = step(state.write_ptr, push_held);
        next_held.read_ptr   = state.read_ptr;
        next_held.count      = state.count + 3'(push_held);
        next_held.space      = state.space - 3'(queue_push);
    end

    // Register both, so that cand_ready reaches only a few flip-flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_taken <= EMPTY_STATE;
            state_held  <= EMPTY_STATE;
            ready_seen  <= 1'b0;
            cand_valid  <= 1'b0;
        end else begin
            state_taken <= next_taken;
            state_held  <= next_held;
            ready_seen  <= cand_ready;
            cand_valid  <= refill | (cand_valid & ~cand_ready);
        end
    end

    // Load the output register from the oldest word, or straight from the combiner
    always_ff @(posedge clk) begin
        if (cand_ready || !cand_valid) begin
            cand_data <= empty ? queue_word : stored[state.read_ptr];
        end
    end

endmodule
