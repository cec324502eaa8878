// Group arbiter and record store

module ctm_arbiter #(
    parameter int NSLOT = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        arb_valid,
    input  logic        arb_close_before,
    input  logic        arb_close_after,
    input  logic        arb_close_mark,
    input  logic [2:0]  arb_index,
    input  logic [11:0] arb_frame,
    input  logic        arb_charge,
    input  logic [11:0] arb_momentum,
    input  logic [2:0]  arb_reason,
    input  logic        arb_run,
    input  logic        arb_claim,
    input  logic [2:0]  arb_slot,
    input  logic [15:0] arb_chi2,
    input  logic [11:0] arb_energy,

    input  logic        rec_take,
    output logic        rec_avail,
    output logic        rec_pair,
    output logic [11:0] rec_frame,
    output logic [2:0]  rec_index,
    output logic        rec_close,
    output logic [1:0]  rec_matched,
    output logic [5:0]  rec_reason,
    output logic [5:0]  rec_slot,
    output logic [1:0]  rec_charge,
    output logic [1:0]  rec_run,
    output logic [23:0] rec_momentum,
    output logic [23:0] rec_energy,
    output logic [23:0] rec_chi2
);

    localparam int DEPTH = 32;

    localparam logic [2:0] REASON_NO_MATCH = 3'd1;
    localparam logic [2:0] REASON_LOST     = 3'd2;

    typedef struct packed {
        logic [11:0] frame;
        logic [2:0]  index;
        logic [2:0]  reason;
        logic [2:0]  slot;
        logic        charge;
        logic        run;
        logic [11:0] momentum;
        logic [11:0] energy;
        logic [11:0] chi2;
    } record_t;

    logic [5:0]       write_ptr;
    logic [5:0]       closed_ptr;
    logic [5:0]       read_ptr;
    logic [4:0]       group_base;
    logic             group_open;
    logic             close_hold;

    logic [NSLOT-1:0] slot_held;
    logic [15:0]      slot_chi2  [NSLOT];
    logic [4:0]       slot_entry [NSLOT];

    logic [DEPTH-1:0] matched;
    logic [DEPTH-1:0] close_mark;

    // Decode the closes of this cycle
    logic       close_open;
    logic       close_entry;
    logic       entry_first;
    logic [4:0] entry_base;

    assign close_open  = arb_close_before & group_open;
    assign close_entry = arb_valid & arb_close_after;
    assign entry_first = arb_close_before | ~group_open;
    assign entry_base  = entry_first ? write_ptr[4:0] : group_base;

    // Look up the holder of the claimed slot
    logic        held;
    logic [15:0] held_chi2;
    logic [4:0]  held_entry;

    always_comb begin
        held       = 1'b0;
        held_chi2  = '0;
        held_entry = '0;
        for (int s = 0; s < NSLOT; s++) begin
            if (arb_slot == 3'(s)) begin
                held       = slot_held[s];
                held_chi2  = slot_chi2[s];
                held_entry = slot_entry[s];
            end
        end
    end

    // Compare against the holder, the earlier track keeps a tie
    logic win;
    logic unseat;

    assign win    = arb_valid & arb_claim & (arb_close_before | ~held | (arb_chi2 < held_chi2));
    assign unseat = win & held & ~arb_close_before;

    // Update the slot holders
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_held <= '0;
        end else begin
            for (int s = 0; s < NSLOT; s++) begin
                if (close_entry) begin
                    slot_held[s] <= 1'b0;
                end else if (win && arb_slot == 3'(s)) begin
                    slot_held[s] <= 1'b1;
                end else if (arb_close_before) begin
                    slot_held[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < NSLOT; s++) begin
            if (win && arb_slot == 3'(s)) begin
                slot_chi2[s]  <= arb_chi2;
                slot_entry[s] <= write_ptr[4:0];
            end
        end
    end

    // Keep the win flags of the open group current
    always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            if (arb_valid && write_ptr[4:0] == 5'(e)) begin
                matched[e] <= win;
            end else if (unseat && held_entry == 5'(e)) begin
                matched[e] <= 1'b0;
            end
        end
    end

    // Mark a closed group at its first entry
    always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            if (close_open && group_base == 5'(e)) begin
                close_mark[e] <= 1'b1;
            end else if (close_entry && entry_base == 5'(e)) begin
                close_mark[e] <= arb_close_mark;
            end
        end
    end

    // Advance the group and store pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr  <= '0;
            closed_ptr <= '0;
            group_base <= '0;
            group_open <= 1'b0;
        end else begin
            if (arb_valid) begin
                write_ptr  <= write_ptr + 6'd1;
                group_open <= ~arb_close_after;
            end else if (arb_close_before) begin
                group_open <= 1'b0;
            end

            if (arb_valid && entry_first) begin
                group_base <= write_ptr[4:0];
            end

            if (close_entry) begin
                closed_ptr <= write_ptr + 6'd1;
            end else if (close_open) begin
                closed_ptr <= write_ptr;
            end
        end
    end

    // Build the incoming record
    record_t incoming;

    always_comb begin
        incoming.frame    = arb_frame;
        incoming.index    = arb_index;
        incoming.slot     = arb_slot;
        incoming.charge   = arb_charge;
        incoming.run      = arb_run;
        incoming.momentum = arb_momentum;
        incoming.energy   = arb_energy;
        incoming.chi2     = (arb_chi2[15:12] != 4'd0) ? 12'hfff : arb_chi2[11:0];
        if (arb_reason != 3'd0) begin
            incoming.reason = arb_reason;
        end else if (arb_claim) begin
            incoming.reason = REASON_LOST;
        end else begin
            incoming.reason = REASON_NO_MATCH;
        end
    end

    // Write one gated entry per record, even entries in one bank and odd in the other
    record_t even_bank [DEPTH/2];
    record_t odd_bank  [DEPTH/2];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic    entry_clk;
        record_t entry;

        ctm_clock_gate u_gate (
            .clk      (clk),
            .enable   (arb_valid && write_ptr[4:0] == 5'(e)),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= incoming;
        end

        if (e % 2 == 0) begin : g_even
            assign even_bank[e/2] = entry;
        end else begin : g_odd
            assign odd_bank[e/2] = entry;
        end
    end

    // Read the head entry and the one after it
    logic [3:0] even_row;
    logic [4:0] next_ptr;
    record_t    even_record;
    record_t    odd_record;
    record_t    lane0;
    record_t    lane1;

    assign even_row    = read_ptr[4:1] + {3'd0, read_ptr[0]};
    assign next_ptr    = read_ptr[4:0] + 5'd1;
    assign even_record = even_bank[even_row];
    assign odd_record  = odd_bank[read_ptr[4:1]];
    assign lane0       = read_ptr[0] ? odd_record : even_record;
    assign lane1       = read_ptr[0] ? even_record : odd_record;

    // Offer closed records, a pair only within one group
    logic [5:0] closed_count;
    logic       lane0_first;

    assign closed_count = closed_ptr - read_ptr;
    assign lane0_first  = lane0.index == 3'd0;
    assign rec_avail    = closed_count != 6'd0;
    assign rec_pair     = (closed_count[5:1] != 5'd0) & lane1.index[0];

    assign rec_frame    = lane0.frame;
    assign rec_index    = lane0.index;
    assign rec_close    = lane0_first ? close_mark[read_ptr[4:0]] : close_hold;
    assign rec_matched  = {matched[next_ptr], matched[read_ptr[4:0]]};
    assign rec_reason   = {lane1.reason, lane0.reason};
    assign rec_slot     = {lane1.slot, lane0.slot};
    assign rec_charge   = {lane1.charge, lane0.charge};
    assign rec_run      = {lane1.run, lane0.run};
    assign rec_momentum = {lane1.momentum, lane0.momentum};
    assign rec_energy   = {lane1.energy, lane0.energy};
    assign rec_chi2     = {lane1.chi2, lane0.chi2};

    // Release the records taken by the combiner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr   <= '0;
            close_hold <= 1'b0;
        end else if (rec_take) begin
            read_ptr   <= read_ptr + (rec_pair ? 6'd2 : 6'd1);
            close_hold <= rec_close;
        end
    end

endmodule
