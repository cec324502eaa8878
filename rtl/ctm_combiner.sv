// Gain lookup and energy combination

module ctm_combiner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        rec_avail,
    input  logic        rec_pair,
    input  logic [11:0] rec_frame,
    input  logic [2:0]  rec_index,
    input  logic        rec_close,
    input  logic [1:0]  rec_matched,
    input  logic [5:0]  rec_reason,
    input  logic [5:0]  rec_slot,
    input  logic [1:0]  rec_charge,
    input  logic [1:0]  rec_run,
    input  logic [23:0] rec_momentum,
    input  logic [23:0] rec_energy,
    input  logic [23:0] rec_chi2,
    output logic        rec_take,

    input  logic [2:0]  queue_space,
    output logic        queue_push,
    output logic [95:0] queue_word,

    output logic [1:0]  credit_return,
    output logic [1:0]  busy_return,

    input  logic        tab_req,
    input  logic        tab_write,
    input  logic        tab_sel,
    input  logic [9:0]  tab_addr,
    input  logic [7:0]  tab_wdata,
    output logic        gn_tab_done,
    output logic [7:0]  gn_tab_rdata
);

    typedef struct packed {
        logic [11:0] frame;
        logic [1:0]  pair_index;
        logic        close;
        logic        pair;
    } word_t;

    typedef struct packed {
        logic        matched;
        logic        run;
        logic [2:0]  reason;
        logic [2:0]  slot;
        logic        charge;
        logic [11:0] chi2;
        logic [11:0] momentum;
        logic [12:0] value;
    } lane_t;

    typedef struct packed {
        logic [2:0]  reason;
        logic [2:0]  slot;
        logic        charge;
        logic [11:0] chi2;
        logic [12:0] upper_sum;
        logic [12:0] upper_carry;
        logic        lower_carry;
    } product_t;

    localparam logic [47:0] EMPTY_CANDIDATE = 48'hffff_ffff_ffff;

    logic     fetch_valid;
    word_t    fetch_word;
    lane_t    fetch_lane [2];
    logic     access_valid;
    word_t    access_word;
    lane_t    access_lane [2];
    logic     gain_valid;
    word_t    gain_word;
    lane_t    gain_lane [2];
    logic     product_valid;
    word_t    product_word;
    product_t product_lane [2];

    // Take a word when the queue has room for everything in flight
    logic [2:0] in_flight;

    assign in_flight = 3'(fetch_valid) + 3'(access_valid) + 3'(gain_valid) + 3'(product_valid);
    assign rec_take  = rec_avail & (in_flight < queue_space);

    // Resolve the outcome fields of each lane
    lane_t read_lane [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            read_lane[l].matched  = rec_matched[l];
            read_lane[l].run      = rec_run[l];
            read_lane[l].reason   = rec_matched[l] ? 3'd0 : rec_reason[3*l +: 3];
            read_lane[l].slot     = rec_matched[l] ? rec_slot[3*l +: 3] : 3'd0;
            read_lane[l].charge   = rec_charge[l];
            read_lane[l].chi2     = rec_matched[l] ? rec_chi2[12*l +: 12] : 12'hfff;
            read_lane[l].momentum = rec_momentum[12*l +: 12];
            read_lane[l].value    = {1'b0, rec_energy[12*l +: 12]};
        end
    end

    // Drive the gain table ports, configuration first on port 0
    logic       table_access;
    logic       lookup0;
    logic       lookup1;
    logic       p0_en;
    logic       p0_write;
    logic [9:0] p0_addr;
    logic [7:0] p0_wdata;
    logic [7:0] p0_rdata;
    logic       p1_en;
    logic [9:0] p1_addr;
    logic [7:0] p1_rdata;

    assign table_access = tab_req & tab_sel;
    assign lookup0      = rec_take & rec_matched[0];
    assign lookup1      = rec_take & rec_pair & rec_matched[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p0_en    <= 1'b0;
            p0_write <= 1'b0;
            p1_en    <= 1'b0;
        end else begin
            p0_en    <= table_access | lookup0;
            p0_write <= table_access & tab_write;
            p1_en    <= lookup1;
        end

        if (table_access) begin
            p0_addr  <= tab_addr;
            p0_wdata <= tab_wdata;
        end else if (lookup0) begin
            p0_addr  <= {rec_momentum[11:7], rec_energy[11:7]};
        end

        if (lookup1) begin
            p1_addr <= {rec_momentum[23:19], rec_energy[23:19]};
        end
    end

    ctm_sram_1024x8 u_gain_ram (
        .clk      (clk),
        .test_mode(test_mode),
        .p0_en    (p0_en),
        .p0_write (p0_write),
        .p0_addr  (p0_addr),
        .p0_wdata (p0_wdata),
        .p0_rdata (p0_rdata),
        .p1_en    (p1_en),
        .p1_addr  (p1_addr),
        .p1_rdata (p1_rdata)
    );

    // Answer a table access when its read data is captured
    logic table_issued;
    logic table_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_issued <= 1'b0;
            table_read   <= 1'b0;
            gn_tab_done  <= 1'b0;
        end else begin
            table_issued <= table_access;
            table_read   <= table_issued;
            gn_tab_done  <= table_read;
        end
    end

    assign gn_tab_rdata = p0_rdata;

    // Step the valid bits and return credits and busy counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid   <= 1'b0;
            access_valid  <= 1'b0;
            gain_valid    <= 1'b0;
            product_valid <= 1'b0;
            credit_return <= 2'd0;
            busy_return   <= 2'd0;
        end else begin
            fetch_valid   <= rec_take;
            access_valid  <= fetch_valid;
            gain_valid    <= access_valid;
            product_valid <= gain_valid;
            credit_return <= rec_take ? (rec_pair ? 2'd2 : 2'd1) : 2'd0;
            if (access_valid) begin
                busy_return <= 2'(access_lane[0].run) + 2'(access_word.pair & access_lane[1].run);
            end else begin
                busy_return <= 2'd0;
            end
        end
    end

    // Carry the record while the table is read, forming energy minus momentum on the way
    lane_t fetch_difference [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            fetch_difference[l]       = fetch_lane[l];
            fetch_difference[l].value = fetch_lane[l].value - {1'b0, fetch_lane[l].momentum};
        end
    end

    always_ff @(posedge clk) begin
        fetch_word.frame      <= rec_frame;
        fetch_word.pair_index <= rec_index[2:1];
        fetch_word.close      <= rec_close;
        fetch_word.pair       <= rec_pair;
        fetch_lane            <= read_lane;

        access_word <= fetch_word;
        access_lane <= fetch_difference;

        gain_word <= access_word;
        gain_lane <= access_lane;
    end

    // Reduce the gain partial products and the momentum to two rows
    function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
        logic [20:0] sum;
        logic [20:0] carry;
        sum   = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        return {sum, carry[19:0], 1'b0};
    endfunction

    logic [20:0] sum_row   [2];
    logic [20:0] carry_row [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            logic [20:0] difference;
            logic [20:0] row [9];
            logic [20:0] level1 [6];
            logic [20:0] level2 [4];
            logic [20:0] level3 [3];
            logic [7:0]  gain;

            gain       = gain_lane[l].matched ? ((l == 0) ? p0_rdata : p1_rdata) : 8'd0;
            difference = {{8{gain_lane[l].value[12]}}, gain_lane[l].value};
            for (int b = 0; b < 8; b++) begin
                row[b] = gain[b] ? (difference << b) : 21'd0;
            end
            row[8] = {1'b0, gain_lane[l].momentum, 8'd0};

            {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
            {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
            {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
            {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
            {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
            {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
            level3[2]              = level2[3];
            {sum_row[l], carry_row[l]} = compress(level3[0], level3[1], level3[2]);
        end
    end

    // Resolve the low byte now and carry it into the upper bits
    always_ff @(posedge clk) begin
        product_word <= gain_word;
        for (int l = 0; l < 2; l++) begin
            logic [8:0] lower;
            lower = {1'b0, sum_row[l][7:0]} + {1'b0, carry_row[l][7:0]};
            product_lane[l].reason      <= gain_lane[l].reason;
            product_lane[l].slot        <= gain_lane[l].slot;
            product_lane[l].charge      <= gain_lane[l].charge;
            product_lane[l].chi2        <= gain_lane[l].chi2;
            product_lane[l].upper_sum   <= sum_row[l][20:8];
            product_lane[l].upper_carry <= carry_row[l][20:8];
            product_lane[l].lower_carry <= lower[8];
        end
    end

    // Finish the sum and build the candidates
    logic [12:0] combined  [2];
    logic [47:0] candidate [2];

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            combined[l]  = product_lane[l].upper_sum + product_lane[l].upper_carry + 13'(product_lane[l].lower_carry);
            candidate[l] = {product_word.frame, product_word.pair_index, 1'(l), product_lane[l].reason,
                            product_lane[l].slot, product_word.close, product_lane[l].charge, combined[l],
                            product_lane[l].chi2};
        end
    end

    assign queue_push = product_valid;
    assign queue_word = {candidate[0], product_word.pair ? candidate[1] : EMPTY_CANDIDATE};

endmodule
