// Track-cluster match engines and slot argmin

module ctm_match_array #(
    parameter int NSLOT = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [15:0]        chi2_cut,

    input  logic [NSLOT*32-1:0] buf_rd_words,

    input  logic               extrap_valid,
    input  logic               extrap_close_before,
    input  logic               extrap_close_after,
    input  logic               extrap_close_mark,
    input  logic [2:0]         extrap_index,
    input  logic [11:0]        extrap_frame,
    input  logic               extrap_charge,
    input  logic [11:0]        extrap_momentum,
    input  logic [2:0]         extrap_reason,
    input  logic               extrap_run,
    input  logic [13:0]        extrap_xt,
    input  logic [13:0]        extrap_yt,
    input  logic [7:0]         extrap_wx,
    input  logic [7:0]         extrap_wy,

    output logic               arb_valid,
    output logic               arb_close_before,
    output logic               arb_close_after,
    output logic               arb_close_mark,
    output logic [2:0]         arb_index,
    output logic [11:0]        arb_frame,
    output logic               arb_charge,
    output logic [11:0]        arb_momentum,
    output logic [2:0]         arb_reason,
    output logic               arb_run,
    output logic               arb_claim,
    output logic [2:0]         arb_slot,
    output logic [15:0]        arb_chi2,
    output logic [11:0]        arb_energy
);

    // Record stages, cycles 6 to 12
    logic [6:0]  valid_pipe;
    logic [6:0]  close_before_pipe;
    logic        close_after_pipe [6:12];
    logic        close_mark_pipe  [6:12];
    logic [2:0]  index_pipe       [6:12];
    logic [11:0] frame_pipe       [6:12];
    logic        charge_pipe      [6:12];
    logic [11:0] momentum_pipe    [6:12];
    logic [2:0]  reason_pipe      [6:12];
    logic        run_pipe         [6:12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe        <= 7'd0;
            close_before_pipe <= 7'd0;
            arb_valid         <= 1'b0;
            arb_close_before  <= 1'b0;
        end else begin
            valid_pipe        <= {valid_pipe[5:0], extrap_valid};
            close_before_pipe <= {close_before_pipe[5:0], extrap_close_before};
            arb_valid         <= valid_pipe[6];
            arb_close_before  <= close_before_pipe[6];
        end
    end

    always_ff @(posedge clk) begin
        close_after_pipe[6] <= extrap_close_after;
        close_mark_pipe[6]  <= extrap_close_mark;
        index_pipe[6]       <= extrap_index;
        frame_pipe[6]       <= extrap_frame;
        charge_pipe[6]      <= extrap_charge;
        momentum_pipe[6]    <= extrap_momentum;
        reason_pipe[6]      <= extrap_reason;
        run_pipe[6]         <= extrap_run;
        for (int s = 7; s <= 12; s++) begin
            close_after_pipe[s] <= close_after_pipe[s-1];
            close_mark_pipe[s]  <= close_mark_pipe[s-1];
            index_pipe[s]       <= index_pipe[s-1];
            frame_pipe[s]       <= frame_pipe[s-1];
            charge_pipe[s]      <= charge_pipe[s-1];
            momentum_pipe[s]    <= momentum_pipe[s-1];
            reason_pipe[s]      <= reason_pipe[s-1];
            run_pipe[s]         <= run_pipe[s-1];
        end
        arb_close_after <= close_after_pipe[12];
        arb_close_mark  <= close_mark_pipe[12];
        arb_index       <= index_pipe[12];
        arb_frame       <= frame_pipe[12];
        arb_charge      <= charge_pipe[12];
        arb_momentum    <= momentum_pipe[12];
        arb_reason      <= reason_pipe[12];
        arb_run         <= run_pipe[12];
    end

    // Track position and weights, shared by all engines
    logic [13:0] xt;
    logic [13:0] yt;
    logic [7:0]  wx_pipe [6:9];
    logic [7:0]  wy_pipe [6:9];

    always_ff @(posedge clk) begin
        xt         <= extrap_xt;
        yt         <= extrap_yt;
        wx_pipe[6] <= extrap_wx;
        wy_pipe[6] <= extrap_wy;
        for (int s = 7; s <= 9; s++) begin
            wx_pipe[s] <= wx_pipe[s-1];
            wy_pipe[s] <= wy_pipe[s-1];
        end
    end

    // Multiples of the weights for radix-4 digits, ready in cycle 9
    logic [9:0] wx_multiple [4];
    logic [9:0] wy_multiple [4];
    logic [9:0] wx_triple;
    logic [9:0] wy_triple;

    always_ff @(posedge clk) begin
        wx_triple <= 10'(wx_pipe[8]) + {1'b0, wx_pipe[8], 1'b0};
        wy_triple <= 10'(wy_pipe[8]) + {1'b0, wy_pipe[8], 1'b0};
    end

    assign wx_multiple[0] = 10'd0;
    assign wx_multiple[1] = 10'(wx_pipe[9]);
    assign wx_multiple[2] = {1'b0, wx_pipe[9], 1'b0};
    assign wx_multiple[3] = wx_triple;
    assign wy_multiple[0] = 10'd0;
    assign wy_multiple[1] = 10'(wy_pipe[9]);
    assign wy_multiple[2] = {1'b0, wy_pipe[9], 1'b0};
    assign wy_multiple[3] = wy_triple;

    // Slots not built are never within the cut
    localparam int NPAD = 8;

    logic        in_cut      [NPAD];
    logic [15:0] slot_chi2   [NPAD];
    logic [11:0] slot_energy [NPAD];
    logic        eligible;

    assign eligible = valid_pipe[5] & (reason_pipe[11] == 3'd0);

    for (genvar s = 0; s < NPAD; s++) begin : g_slot
        if (s < NSLOT) begin : g_engine
            logic [31:0] word;
            logic        cluster_valid [3:11];
            logic [11:0] energy        [3:11];
            logic [7:0]  x             [3:6];
            logic [6:0]  y             [3:6];

            assign word = buf_rd_words[32*s +: 32];

            // Carry the cluster fields alongside the track
            always_ff @(posedge clk) begin
                cluster_valid[3] <= word[31];
                energy[3]        <= word[30:19];
                x[3]             <= word[18:11];
                y[3]             <= word[10:4];
                for (int c = 4; c <= 11; c++) begin
                    cluster_valid[c] <= cluster_valid[c-1];
                    energy[c]        <= energy[c-1];
                end
                for (int c = 4; c <= 6; c++) begin
                    x[c] <= x[c-1];
                    y[c] <= y[c-1];
                end
            end

            // Residuals, cycle 6
            logic [14:0] dx;
            logic [14:0] dy;
            logic [14:0] dx_ones;
            logic [14:0] dy_ones;
            logic        x_big;
            logic        y_big;
            logic [7:0]  ax;
            logic [7:0]  ay;

            assign dx      = {7'd0, x[6]} - {xt[13], xt};
            assign dy      = {8'd0, y[6]} - {yt[13], yt};
            assign dx_ones = dx ^ {15{dx[14]}};
            assign dy_ones = dy ^ {15{dy[14]}};

            // A negative residual is ones' complement plus one; clip at 255
            assign x_big = (dx_ones[13:8] != 6'd0) | (dx[14] & (dx_ones[7:0] == 8'hff));
            assign y_big = (dy_ones[13:8] != 6'd0) | (dy[14] & (dy_ones[7:0] == 8'hff));

            always_ff @(posedge clk) begin
                ax <= x_big ? 8'hff : dx_ones[7:0] + 8'(dx[14]);
                ay <= y_big ? 8'hff : dy_ones[7:0] + 8'(dy[14]);
            end

            // Square partial products, cycle 7
            logic [15:0] x_square_rows [8];
            logic [15:0] y_square_rows [8];

            always_comb begin
                for (int i = 0; i < 8; i++) begin
                    x_square_rows[i] = '0;
                    y_square_rows[i] = '0;
                    x_square_rows[i][2*i] = ax[i];
                    y_square_rows[i][2*i] = ay[i];
                    for (int j = i + 1; j < 8; j++) begin
                        x_square_rows[i][i+j+1] = ax[i] & ax[j];
                        y_square_rows[i][i+j+1] = ay[i] & ay[j];
                    end
                end
            end

            logic [15:0] x_square_queue [20];
            logic [15:0] y_square_queue [20];

            always_comb begin
                for (int i = 0; i < 8; i++) begin
                    x_square_queue[i] = x_square_rows[i];
                    y_square_queue[i] = y_square_rows[i];
                end
                for (int k = 0; k < 6; k++) begin
                    x_square_queue[8 + 2*k]     = x_square_queue[3*k] ^ x_square_queue[3*k+1] ^ x_square_queue[3*k+2];
                    x_square_queue[8 + 2*k + 1] = ((x_square_queue[3*k] & x_square_queue[3*k+1])
                                                  | (x_square_queue[3*k] & x_square_queue[3*k+2])
                                                  | (x_square_queue[3*k+1] & x_square_queue[3*k+2])) << 1;
                    y_square_queue[8 + 2*k]     = y_square_queue[3*k] ^ y_square_queue[3*k+1] ^ y_square_queue[3*k+2];
                    y_square_queue[8 + 2*k + 1] = ((y_square_queue[3*k] & y_square_queue[3*k+1])
                                                  | (y_square_queue[3*k] & y_square_queue[3*k+2])
                                                  | (y_square_queue[3*k+1] & y_square_queue[3*k+2])) << 1;
                end
            end

            logic [15:0] x_square_sum;
            logic [15:0] x_square_carry;
            logic [15:0] y_square_sum;
            logic [15:0] y_square_carry;

            always_ff @(posedge clk) begin
                x_square_sum   <= x_square_queue[18];
                x_square_carry <= x_square_queue[19];
                y_square_sum   <= y_square_queue[18];
                y_square_carry <= y_square_queue[19];
            end

            // Squares, cycle 8
            logic [15:0] ax_square;
            logic [15:0] ay_square;

            always_ff @(posedge clk) begin
                ax_square <= x_square_sum + x_square_carry;
                ay_square <= y_square_sum + y_square_carry;
            end

            // Weighted partial products of both axes, cycle 9, one row per radix-4 digit of the square
            logic [24:0] weight_queue [44];

            always_comb begin
                for (int i = 0; i < 8; i++) begin
                    weight_queue[i]     = 25'(wx_multiple[ax_square[2*i +: 2]]) << 2*i;
                    weight_queue[8 + i] = 25'(wy_multiple[ay_square[2*i +: 2]]) << 2*i;
                end
                for (int k = 0; k < 14; k++) begin
                    weight_queue[16 + 2*k]     = weight_queue[3*k] ^ weight_queue[3*k+1] ^ weight_queue[3*k+2];
                    weight_queue[16 + 2*k + 1] = ((weight_queue[3*k] & weight_queue[3*k+1])
                                                 | (weight_queue[3*k] & weight_queue[3*k+2])
                                                 | (weight_queue[3*k+1] & weight_queue[3*k+2])) << 1;
                end
            end

            logic [24:0] weight_sum;
            logic [24:0] weight_carry;

            always_ff @(posedge clk) begin
                weight_sum   <= weight_queue[42];
                weight_carry <= weight_queue[43];
            end

            // Sum, shift and clip, cycle 10
            logic [24:0] total;
            logic [15:0] chi2;

            assign total = weight_sum + weight_carry;

            always_ff @(posedge clk) begin
                chi2 <= total[24] ? 16'hffff : total[23:8];
            end

            // Copy the cut beside the engine
            logic [15:0] local_cut;

            // Keep every copy, or synthesis merges them back into one register that drives all engines
            (* keep *)
            always_ff @(posedge clk) begin
                local_cut <= chi2_cut;
            end

            // Cut, cycle 11
            assign in_cut[s]      = eligible & cluster_valid[11] & (chi2 < local_cut);
            assign slot_chi2[s]   = chi2;
            assign slot_energy[s] = energy[11];
        end else begin : g_pad
            assign in_cut[s]      = 1'b0;
            assign slot_chi2[s]   = '0;
            assign slot_energy[s] = '0;
        end
    end

    // Argmin over slot pairs, cycle 11; the compare runs beside the cut
    logic        pair_in_cut [4];
    logic [15:0] pair_chi2   [4];
    logic [2:0]  pair_slot   [4];
    logic [11:0] pair_energy [4];
    logic        pick_upper  [4];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            pick_upper[p] = in_cut[2*p+1] & (~in_cut[2*p] | (slot_chi2[2*p+1] < slot_chi2[2*p]));
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            pair_in_cut[p] <= in_cut[2*p] | in_cut[2*p+1];
            pair_chi2[p]   <= pick_upper[p] ? slot_chi2[2*p+1] : slot_chi2[2*p];
            pair_slot[p]   <= 3'(2*p) + 3'(pick_upper[p]);
            pair_energy[p] <= pick_upper[p] ? slot_energy[2*p+1] : slot_energy[2*p];
        end
    end

    // Pick one of four pairs, cycle 12; all six compares run in parallel
    logic [3:0]  winner;
    logic [2:0]  best_slot;
    logic [15:0] best_chi2;
    logic [11:0] best_energy;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            winner[p] = pair_in_cut[p];
            for (int q = 0; q < 4; q++) begin
                if (q < p) begin
                    winner[p] &= ~pair_in_cut[q] | (pair_chi2[p] < pair_chi2[q]);
                end else if (q > p) begin
                    winner[p] &= ~pair_in_cut[q] | (pair_chi2[p] <= pair_chi2[q]);
                end
            end
        end
        best_slot   = '0;
        best_chi2   = '0;
        best_energy = '0;
        for (int p = 0; p < 4; p++) begin
            best_slot   |= winner[p] ? pair_slot[p] : 3'd0;
            best_chi2   |= winner[p] ? pair_chi2[p] : 16'd0;
            best_energy |= winner[p] ? pair_energy[p] : 12'd0;
        end
    end

    always_ff @(posedge clk) begin
        arb_claim  <= |winner;
        arb_slot   <= best_slot;
        arb_chi2   <= best_chi2;
        arb_energy <= best_energy;
    end

endmodule
