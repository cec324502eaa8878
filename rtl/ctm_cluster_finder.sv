// Cluster finder

module ctm_cluster_finder #(
    parameter int NSLOT = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 test_mode,
    input  logic                 cell_valid,
    input  logic                 cell_first,
    input  logic                 cell_sync,
    input  logic [127:0]         cell_data,
    input  logic [7:0]           seed_threshold,
    input  logic [7:0]           grow_threshold,
    output logic [11:0]          frame_count,
    output logic                 frame_start,
    output logic                 sync_row,
    output logic [4:0]           ev_slot_overflow,
    output logic                 ev_frame_error,
    output logic                 buf_wr_req,
    output logic                 buf_wr_empty,
    output logic                 buf_wr_sync,
    output logic                 buf_wr_restart,
    output logic [NSLOT*32-1:0]  buf_wr_words,
    output logic                 buf_depth_clear
);

    // Token position that reaches the buffer's port flops one edge before the RAM write
    localparam int TOKEN_LAST = 25;
    localparam int LANE_W = 42;
    localparam int ENTRY_W = 46;

    // Port flip-flops
    logic         in_valid;
    logic         in_first;
    logic         in_sync;
    logic [127:0] in_data;
    logic [7:0]   seed_sample;
    logic [7:0]   grow_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_sync <= 1'b0;
        end else begin
            in_valid <= cell_valid;
            in_first <= cell_first;
            in_sync <= cell_sync;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= cell_data;
        seed_sample <= seed_threshold;
        grow_sample <= grow_threshold;
    end

    // Row framing
    logic [2:0] row_expected;
    logic       row_start;
    logic       row_follow;
    logic       row_stray;
    logic       row_taken;
    logic       frame_broken;
    logic [2:0] row_number;

    assign row_start = in_valid & in_first;
    assign row_follow = in_valid & ~in_first & (row_expected != 3'd0);
    assign row_stray = in_valid & ~in_first & (row_expected == 3'd0);
    assign row_taken = row_start | row_follow;
    assign frame_broken = (row_expected != 3'd0) & (~in_valid | in_first);
    assign row_number = row_start ? 3'd0 : row_expected;

    assign frame_start = row_start;
    assign sync_row = row_start & in_sync;
    assign buf_depth_clear = sync_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_expected <= 3'd0;
            frame_count <= 12'd0;
            ev_frame_error <= 1'b0;
        end else begin
            if (row_start) begin
                row_expected <= 3'd1;
            end else if (row_follow) begin
                row_expected <= row_expected + 3'd1;
            end else begin
                row_expected <= 3'd0;
            end
            if (row_start) begin
                frame_count <= in_sync ? 12'd0 : frame_count + 12'd1;
            end
            ev_frame_error <= frame_broken | row_stray;
        end
    end

    // Frame thresholds
    logic [7:0] seed_frame;
    logic [7:0] grow_frame;
    logic [7:0] seed_level;
    logic [7:0] grow_level;

    assign seed_level = row_start ? seed_sample : seed_frame;
    assign grow_level = row_start ? grow_sample : grow_frame;

    always_ff @(posedge clk) begin
        if (row_start) begin
            seed_frame <= seed_sample;
            grow_frame <= grow_sample;
        end
    end

    // Rows in flight: incoming, middle, centre of the window sums, row above
    logic [127:0] mid_data;
    logic [15:0]  mid_grow;
    logic [15:0]  mid_seed;
    logic [15:0]  mid_left;
    logic [15:0]  mid_up;
    logic [15:0]  mid_up_left;
    logic [15:0]  mid_up_right;
    logic         mid_valid;
    logic [2:0]   mid_row;
    logic [127:0] cen_data;
    logic [15:0]  cen_grow;
    logic [15:0]  cen_seed;
    logic         cen_valid;
    logic [2:0]   cen_row;
    logic [127:0] up_data;
    logic [15:0]  up_grow;

    // Compare the incoming row with thresholds and with the middle row
    logic [15:0] in_grow;
    logic [15:0] in_seed;
    logic [15:0] in_left;
    logic [15:0] in_up;
    logic [15:0] in_up_left;
    logic [15:0] in_up_right;

    always_comb begin
        in_left[0] = 1'b0;
        in_up_left[0] = 1'b0;
        in_up_right[15] = 1'b0;
        for (int c = 0; c < 16; c++) begin
            in_grow[c] = in_data[8*c +: 8] > grow_level;
            in_seed[c] = in_data[8*c +: 8] > seed_level;
            in_up[c] = in_data[8*c +: 8] > mid_data[8*c +: 8];
        end
        for (int c = 1; c < 16; c++) begin
            in_left[c] = in_data[8*c +: 8] > in_data[8*(c-1) +: 8];
            in_up_left[c] = in_data[8*c +: 8] > mid_data[8*(c-1) +: 8];
        end
        for (int c = 0; c < 15; c++) begin
            in_up_right[c] = in_data[8*c +: 8] > mid_data[8*(c+1) +: 8];
        end
    end

    always_ff @(posedge clk) begin
        mid_data <= in_data;
        mid_grow <= in_grow;
        mid_seed <= in_seed;
        mid_left <= in_left;
        mid_up <= in_up;
        mid_up_left <= in_up_left;
        mid_up_right <= in_up_right;
        mid_row <= row_number;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_valid <= 1'b0;
        end else begin
            mid_valid <= row_taken;
        end
    end

    // Seed test of the middle row, earlier neighbours strictly lower
    logic [15:0] left_ok;
    logic [15:0] right_ok;
    logic [15:0] above_ok;
    logic [15:0] below_ok;
    logic [15:0] seed;

    assign left_ok = mid_left | 16'h0001;
    assign right_ok = ~(mid_left >> 1);
    assign above_ok = (mid_row == 3'd0) ? 16'hffff : mid_up & (mid_up_left | 16'h0001) & (mid_up_right | 16'h8000);
    assign below_ok = (mid_row == 3'd7) ? 16'hffff : ~in_up & ~(in_up_right << 1) & ~(in_up_left >> 1);
    assign seed = {16{mid_valid}} & mid_seed & left_ok & right_ok & above_ok & below_ok;

    always_ff @(posedge clk) begin
        cen_data <= mid_data;
        cen_grow <= mid_grow;
        cen_seed <= seed;
        cen_row <= mid_row;
        up_data <= cen_data;
        up_grow <= cen_grow;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cen_valid <= 1'b0;
        end else begin
            cen_valid <= mid_valid;
        end
    end

    // Column sums of the window, centre cells only where grown; all three rows come from flops
    logic [9:0] window_sum [16];
    logic [8:0] window_diff [16];
    logic [1:0] window_count [16];

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            logic       up_hit;
            logic       down_hit;
            logic [7:0] up_cell;
            logic [7:0] mid_cell;
            logic [7:0] down_cell;
            up_hit = (cen_row != 3'd0) & up_grow[c];
            down_hit = (cen_row != 3'd7) & mid_grow[c];
            up_cell = up_hit ? up_data[8*c +: 8] : 8'd0;
            mid_cell = cen_grow[c] ? cen_data[8*c +: 8] : 8'd0;
            down_cell = down_hit ? mid_data[8*c +: 8] : 8'd0;
            window_sum[c] = {2'b00, up_cell} + {2'b00, mid_cell} + {2'b00, down_cell};
            window_diff[c] = {1'b0, down_cell} - {1'b0, up_cell};
            window_count[c] = {1'b0, up_hit} + {1'b0, cen_grow[c]} + {1'b0, down_hit};
        end
    end

    logic [9:0]  col_sum [16];
    logic [8:0]  col_diff [16];
    logic [1:0]  col_count [16];
    logic [15:0] col_seed;
    logic        col_valid;
    logic [2:0]  col_row;

    always_ff @(posedge clk) begin
        for (int c = 0; c < 16; c++) begin
            col_sum[c] <= window_sum[c];
            col_diff[c] <= window_diff[c];
            col_count[c] <= window_count[c];
        end
        col_seed <= cen_seed;
        col_row <= cen_row;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_valid <= 1'b0;
        end else begin
            col_valid <= cen_valid;
        end
    end

    // Cluster sums per lane; a lane is a column pair and holds at most one seed
    logic [9:0]        ext_sum [18];
    logic [10:0]       ext_diff [18];
    logic [1:0]        ext_count [18];
    logic [7:0]        lane_hit;
    logic [LANE_W-1:0] lane_next [8];

    always_comb begin
        ext_sum[0] = 10'd0;
        ext_diff[0] = 11'd0;
        ext_count[0] = 2'd0;
        ext_sum[17] = 10'd0;
        ext_diff[17] = 11'd0;
        ext_count[17] = 2'd0;
        for (int c = 0; c < 16; c++) begin
            ext_sum[c+1] = col_sum[c];
            ext_diff[c+1] = {{2{col_diff[c][8]}}, col_diff[c]};
            ext_count[c+1] = col_count[c];
        end
        for (int l = 0; l < 8; l++) begin
            logic        odd;
            logic [7:0]  seed_cell;
            logic        seed_grown;
            logic [10:0] pair_sum;
            logic [10:0] pair_diff;
            logic [2:0]  pair_count;
            logic [9:0]  outer_sum;
            logic [10:0] outer_diff;
            logic [1:0]  outer_count;
            logic [9:0]  side_left;
            logic [9:0]  side_right;
            logic [11:0] energy;
            logic [10:0] moment_x;
            logic [10:0] moment_y;
            logic [3:0]  cells;
            odd = col_seed[2*l+1];
            seed_cell = odd ? up_data[16*l+8 +: 8] : up_data[16*l +: 8];
            seed_grown = odd ? up_grow[2*l+1] : up_grow[2*l];

            // Add the lane's own two columns, then the outer one on the seed's side
            pair_sum = {1'b0, ext_sum[2*l+1]} + {1'b0, ext_sum[2*l+2]};
            pair_diff = ext_diff[2*l+1] + ext_diff[2*l+2];
            pair_count = {1'b0, ext_count[2*l+1]} + {1'b0, ext_count[2*l+2]};
            outer_sum = odd ? ext_sum[2*l+3] : ext_sum[2*l];
            outer_diff = odd ? ext_diff[2*l+3] : ext_diff[2*l];
            outer_count = odd ? ext_count[2*l+3] : ext_count[2*l];
            side_left = odd ? ext_sum[2*l+1] : ext_sum[2*l];
            side_right = odd ? ext_sum[2*l+3] : ext_sum[2*l+2];
            energy = {1'b0, pair_sum} + {2'b00, outer_sum} + {4'd0, seed_grown ? 8'd0 : seed_cell};
            moment_x = {1'b0, side_right} - {1'b0, side_left};
            moment_y = pair_diff + outer_diff;
            cells = {1'b0, pair_count} + {2'b00, outer_count} + {3'd0, ~seed_grown};
            lane_hit[l] = col_seed[2*l] | col_seed[2*l+1];
            lane_next[l] = {energy, moment_x, moment_y, cells, 3'(l), odd};
        end
    end

    // Slot assignment in scan order
    logic [3:0]       slot_base;
    logic [3:0]       base_now;
    logic [3:0]       seed_total;
    logic [2:0]       seed_before [8];
    logic [3:0]       room;
    logic [7:0]       slot_pick [NSLOT];

    assign base_now = (col_row == 3'd0) ? 4'd0 : slot_base;
    assign room = 4'(NSLOT) - base_now;

    // Count the seeds ahead of each lane, independent of the base for speed
    always_comb begin
        logic [3:0] count;
        count = 4'd0;
        for (int l = 0; l < 8; l++) begin
            seed_before[l] = count[2:0];
            count = count + {3'd0, lane_hit[l]};
        end
        seed_total = count;
    end

    always_comb begin
        for (int s = 0; s < NSLOT; s++) begin
            for (int l = 0; l < 8; l++) begin
                slot_pick[s][l] = lane_hit[l] & (base_now + {1'b0, seed_before[l]} == 4'(s));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_base <= 4'd0;
        end else if (col_valid) begin
            slot_base <= (seed_total > room) ? 4'(NSLOT) : base_now + seed_total;
        end
    end

    logic [LANE_W-1:0] lane [8];
    logic [7:0]        pick [NSLOT];
    logic              pick_valid;
    logic [2:0]        pick_row;
    logic [3:0]        pick_dropped;

    always_ff @(posedge clk) begin
        for (int l = 0; l < 8; l++) begin
            lane[l] <= lane_next[l];
        end
        for (int s = 0; s < NSLOT; s++) begin
            pick[s] <= col_valid ? slot_pick[s] : 8'd0;
        end
        pick_row <= col_row;
        pick_dropped <= (seed_total > room) ? seed_total - room : 4'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= col_valid;
        end
    end

    // Count the frame's dropped seeds and report them with its row 7
    logic [4:0] drop_count;
    logic [4:0] drop_now;

    assign drop_now = ((pick_row == 3'd0) ? 5'd0 : drop_count) + {1'b0, pick_dropped};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 5'd0;
            ev_slot_overflow <= 5'd0;
        end else begin
            if (pick_valid) begin
                drop_count <= drop_now;
            end
            ev_slot_overflow <= (pick_valid && pick_row == 3'd7) ? drop_now : 5'd0;
        end
    end

    // Fill the frame's slots
    logic [ENTRY_W-1:0] fill [NSLOT];
    logic               fill_done;

    always_ff @(posedge clk) begin
        for (int s = 0; s < NSLOT; s++) begin
            logic [LANE_W-1:0] chosen;
            chosen = '0;
            for (int l = 0; l < 8; l++) begin
                chosen = chosen | ({LANE_W{pick[s][l]}} & lane[l]);
            end
            if (pick[s] != 8'd0) begin
                fill[s] <= {1'b1, chosen, pick_row};
            end else if (pick_valid && pick_row == 3'd0) begin
                fill[s][ENTRY_W-1] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_done <= 1'b0;
        end else begin
            fill_done <= pick_valid && pick_row == 3'd7;
        end
    end

    // Hand a finished frame to the divider queue
    logic [ENTRY_W-1:0] queue [NSLOT];
    logic [3:0]         queue_left;

    always_ff @(posedge clk) begin
        for (int s = 0; s < NSLOT; s++) begin
            if (fill_done) begin
                queue[s] <= fill[s];
            end else if (s < NSLOT - 1) begin
                queue[s] <= queue[s+1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_left <= 4'd0;
        end else if (fill_done) begin
            queue_left <= 4'(NSLOT);
        end else if (queue_left != 4'd0) begin
            queue_left <= queue_left - 4'd1;
        end
    end

    // Centroid division, one slot per cycle, one quotient bit per stage
    function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [11:0] divisor);
        logic [12:0] twice;
        logic [13:0] trial;
        twice = {remainder, 1'b0};
        trial = {1'b0, twice} - {2'b00, divisor};
        if (trial[13]) begin
            divide_step = {1'b0, twice[11:0]};
        end else begin
            divide_step = {1'b1, trial[11:0]};
        end
    endfunction

    logic        div_active [1:4];
    logic [2:0]  div_slot [1:4];
    logic        div_valid [1:4];
    logic [11:0] div_energy [1:4];
    logic [3:0]  div_cells [1:4];
    logic [3:0]  div_col [1:4];
    logic [2:0]  div_row [1:4];
    logic        div_x_neg [1:4];
    logic        div_y_neg [1:4];
    logic [11:0] div_x_rem [1:4];
    logic [11:0] div_y_rem [1:4];
    logic [2:0]  div_x_quo [1:4];
    logic [2:0]  div_y_quo [1:4];

    logic [10:0] head_x;
    logic [10:0] head_y;

    assign head_x = queue[0][32:22];
    assign head_y = queue[0][21:11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= 4; k++) begin
                div_active[k] <= 1'b0;
            end
        end else begin
            div_active[1] <= queue_left != 4'd0;
            for (int k = 2; k <= 4; k++) begin
                div_active[k] <= div_active[k-1];
            end
        end
    end

    // Take the magnitudes, then find one quotient bit per stage
    always_ff @(posedge clk) begin
        div_slot[1] <= 3'(4'(NSLOT) - queue_left);
        div_valid[1] <= queue[0][ENTRY_W-1];
        div_energy[1] <= queue[0][44:33];
        div_cells[1] <= queue[0][10:7];
        div_col[1] <= queue[0][6:3];
        div_row[1] <= queue[0][2:0];
        div_x_neg[1] <= head_x[10];
        div_y_neg[1] <= head_y[10];
        div_x_rem[1] <= head_x[10] ? -{head_x[10], head_x} : {1'b0, head_x};
        div_y_rem[1] <= head_y[10] ? -{head_y[10], head_y} : {1'b0, head_y};
        div_x_quo[1] <= 3'd0;
        div_y_quo[1] <= 3'd0;
        for (int k = 2; k <= 4; k++) begin
            logic [12:0] x_step;
            logic [12:0] y_step;
            x_step = divide_step(div_x_rem[k-1], div_energy[k-1]);
            y_step = divide_step(div_y_rem[k-1], div_energy[k-1]);
            div_slot[k] <= div_slot[k-1];
            div_valid[k] <= div_valid[k-1];
            div_energy[k] <= div_energy[k-1];
            div_cells[k] <= div_cells[k-1];
            div_col[k] <= div_col[k-1];
            div_row[k] <= div_row[k-1];
            div_x_neg[k] <= div_x_neg[k-1];
            div_y_neg[k] <= div_y_neg[k-1];
            div_x_rem[k] <= x_step[11:0];
            div_y_rem[k] <= y_step[11:0];
            div_x_quo[k] <= {div_x_quo[k-1][1:0], x_step[12]};
            div_y_quo[k] <= {div_y_quo[k-1][1:0], y_step[12]};
        end
    end

    // Find the last quotient bit and compose the cluster word
    logic [12:0] x_last;
    logic [12:0] y_last;
    logic [3:0]  x_quotient;
    logic [3:0]  y_quotient;
    logic [7:0]  word_x;
    logic [6:0]  word_y;
    logic        word_active;
    logic [2:0]  word_slot;
    logic [31:0] word;

    assign x_last = divide_step(div_x_rem[4], div_energy[4]);
    assign y_last = divide_step(div_y_rem[4], div_energy[4]);
    assign x_quotient = {div_x_quo[4], x_last[12]};
    assign y_quotient = {div_y_quo[4], y_last[12]};
    assign word_x = div_x_neg[4] ? {div_col[4], 4'd0} - {4'd0, x_quotient} : {div_col[4], x_quotient};
    assign word_y = div_y_neg[4] ? {div_row[4], 4'd0} - {3'd0, y_quotient} : {div_row[4], y_quotient};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_active <= 1'b0;
        end else begin
            word_active <= div_active[4];
        end
    end

    always_ff @(posedge clk) begin
        word_slot <= div_slot[4];
        word <= div_valid[4] ? {1'b1, div_energy[4], word_x, word_y, div_cells[4]} : 32'd0;
    end

    // Keep the frame's words; they drive the RAM data pins directly
    logic [31:0] result [NSLOT];

    always_ff @(posedge clk) begin
        for (int s = 0; s < NSLOT; s++) begin
            if (word_active && word_slot == 3'(s)) begin
                result[s] <= word;
            end
        end
    end

    always_comb begin
        for (int s = 0; s < NSLOT; s++) begin
            buf_wr_words[32*s +: 32] = result[s];
        end
    end

    // Write tokens, one per frame started, carried to the write time of its row 7
    logic [TOKEN_LAST:1] token_valid;
    logic [TOKEN_LAST:1] token_sync;
    logic [TOKEN_LAST:1] token_restart;
    logic [TOKEN_LAST:1] token_broken;
    logic [TOKEN_LAST-1:1] break_mask;

    // Mark every token still within its eight rows; all but the newest belong to frames already broken
    assign break_mask = frame_broken ? (TOKEN_LAST-1)'(7'h7f) : '0;

    // Shift the tokens; a sync row takes the restart away from frames in flight, so their writes do not count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= '0;
            token_sync <= '0;
            token_restart <= '0;
            token_broken <= '0;
        end else begin
            token_valid <= {token_valid[TOKEN_LAST-1:1], row_start};
            token_sync <= {token_sync[TOKEN_LAST-1:1], in_sync};
            token_restart <= {token_restart[TOKEN_LAST-1:1] & ~{(TOKEN_LAST-1){sync_row}}, sync_row};
            token_broken <= {token_broken[TOKEN_LAST-1:1] | break_mask, 1'b0};
        end
    end

    assign buf_wr_req = token_valid[TOKEN_LAST];
    assign buf_wr_empty = token_broken[TOKEN_LAST];
    assign buf_wr_sync = token_sync[TOKEN_LAST];
    assign buf_wr_restart = token_restart[TOKEN_LAST] & ~sync_row;

endmodule
