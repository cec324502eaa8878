// Track extrapolation to the crystal face

module ctm_extrapolator #(
    parameter int NSLOT = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [7:0]  lever_arm,

    input  logic        tab_req,
    input  logic        tab_write,
    input  logic        tab_sel,
    input  logic [9:0]  tab_addr,
    input  logic [31:0] tab_wdata,
    output logic        xt_tab_done,
    output logic [31:0] xt_tab_rdata,

    input  logic        xt_rd_en,
    input  logic [8:0]  xt_rd_addr,

    input  logic        track_valid,
    input  logic        track_close_before,
    input  logic        track_close_after,
    input  logic        track_close_mark,
    input  logic [2:0]  track_index,
    input  logic [11:0] track_frame,
    input  logic        track_charge,
    input  logic [11:0] track_momentum,
    input  logic [2:0]  track_reason,
    input  logic        track_run,
    input  logic [9:0]  track_x0,
    input  logic [8:0]  track_y0,
    input  logic [8:0]  track_tx,
    input  logic [8:0]  track_ty,

    output logic        extrap_valid,
    output logic        extrap_close_before,
    output logic        extrap_close_after,
    output logic        extrap_close_mark,
    output logic [2:0]  extrap_index,
    output logic [11:0] extrap_frame,
    output logic        extrap_charge,
    output logic [11:0] extrap_momentum,
    output logic [2:0]  extrap_reason,
    output logic        extrap_run,
    output logic [13:0] extrap_xt,
    output logic [13:0] extrap_yt,
    output logic [7:0]  extrap_wx,
    output logic [7:0]  extrap_wy
);

    // Positions are carried times 16 so that the >>> 4 of the slope term
    // becomes a plain bit select after the final add.
    localparam int W = 18;

    // Table access on port 0
    logic        table_en;
    logic        table_write;
    logic [8:0]  table_addr;
    logic [31:0] table_wdata;
    logic [31:0] table_rdata;
    logic        table_wait;
    logic [31:0] lookup_word;

    always_ff @(posedge clk) begin
        table_en    <= tab_req & ~tab_sel;
        table_write <= tab_write;
        table_addr  <= tab_addr[8:0];
        table_wdata <= tab_wdata;
    end

    ctm_sram_512x32 u_table (
        .clk       (clk),
        .test_mode (test_mode),
        .p0_en     (table_en),
        .p0_write  (table_write),
        .p0_addr   (table_addr),
        .p0_wdata  (table_wdata),
        .p0_rdata  (table_rdata),
        .p1_en     (xt_rd_en),
        .p1_addr   (xt_rd_addr),
        .p1_rdata  (lookup_word)
    );

    // Signal completion when the read data has been captured
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_wait  <= 1'b0;
            xt_tab_done <= 1'b0;
        end else begin
            table_wait  <= table_en;
            xt_tab_done <= table_wait;
        end
    end

    assign xt_tab_rdata = table_rdata;

    // Record stages, cycles 2 to 5
    logic [3:0]  valid_pipe;
    logic [3:0]  close_before_pipe;
    logic        close_after_pipe  [2:4];
    logic        close_mark_pipe   [2:4];
    logic [2:0]  index_pipe        [2:4];
    logic [11:0] frame_pipe        [2:4];
    logic        charge_pipe       [2:4];
    logic [11:0] momentum_pipe     [2:4];
    logic [2:0]  reason_pipe       [2:4];
    logic        run_pipe          [2:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe        <= 4'd0;
            close_before_pipe <= 4'd0;
        end else begin
            valid_pipe        <= {valid_pipe[2:0], track_valid};
            close_before_pipe <= {close_before_pipe[2:0], track_close_before};
        end
    end

    always_ff @(posedge clk) begin
        close_after_pipe[2] <= track_close_after;
        close_mark_pipe[2]  <= track_close_mark;
        index_pipe[2]       <= track_index;
        frame_pipe[2]       <= track_frame;
        charge_pipe[2]      <= track_charge;
        momentum_pipe[2]    <= track_momentum;
        reason_pipe[2]      <= track_reason;
        run_pipe[2]         <= track_run;
        for (int s = 3; s <= 4; s++) begin
            close_after_pipe[s] <= close_after_pipe[s-1];
            close_mark_pipe[s]  <= close_mark_pipe[s-1];
            index_pipe[s]       <= index_pipe[s-1];
            frame_pipe[s]       <= frame_pipe[s-1];
            charge_pipe[s]      <= charge_pipe[s-1];
            momentum_pipe[s]    <= momentum_pipe[s-1];
            reason_pipe[s]      <= reason_pipe[s-1];
            run_pipe[s]         <= run_pipe[s-1];
        end
        extrap_close_after <= close_after_pipe[4];
        extrap_close_mark  <= close_mark_pipe[4];
        extrap_index       <= index_pipe[4];
        extrap_frame       <= frame_pipe[4];
        extrap_charge      <= charge_pipe[4];
        extrap_momentum    <= momentum_pipe[4];
        extrap_reason      <= reason_pipe[4];
        extrap_run         <= run_pipe[4];
    end

    assign extrap_valid        = valid_pipe[3];
    assign extrap_close_before = close_before_pipe[3];

    // Geometry stages, cycles 2 and 3
    logic [9:0]  x0_pipe [2:3];
    logic [8:0]  y0_pipe [2:3];
    logic [8:0]  tx_pipe [2:3];
    logic [8:0]  ty_pipe [2:3];
    logic [11:0] bend;
    logic [7:0]  wx_pipe [3:4];
    logic [7:0]  wy_pipe [3:4];

    always_ff @(posedge clk) begin
        x0_pipe[2] <= track_x0;
        y0_pipe[2] <= track_y0;
        tx_pipe[2] <= track_tx;
        ty_pipe[2] <= track_ty;
        x0_pipe[3] <= x0_pipe[2];
        y0_pipe[3] <= y0_pipe[2];
        tx_pipe[3] <= tx_pipe[2];
        ty_pipe[3] <= ty_pipe[2];
        bend       <= lookup_word[27:16];
        wx_pipe[3] <= lookup_word[15:8];
        wy_pipe[3] <= lookup_word[7:0];
        wx_pipe[4] <= wx_pipe[3];
        wy_pipe[4] <= wy_pipe[3];
        extrap_wx  <= wx_pipe[4];
        extrap_wy  <= wy_pipe[4];
    end

    // Build the rows of XT*16 and YT*16 in cycle 3
    logic [W-1:0] x_rows [10];
    logic [W-1:0] y_rows [9];
    logic [W-1:0] tx_wide;
    logic [W-1:0] ty_wide;

    assign tx_wide = W'($signed(tx_pipe[3]));
    assign ty_wide = W'($signed(ty_pipe[3]));

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            x_rows[i] = lever_arm[i] ? tx_wide << i : '0;
            y_rows[i] = lever_arm[i] ? ty_wide << i : '0;
        end
        // Minus BEND is ~BEND + 1, the +1 lands in a free bit of row 5
        x_rows[5][4] = charge_pipe[3];
        x_rows[8] = W'($signed({x0_pipe[3], 4'd0}));
        x_rows[9] = W'($signed({bend ^ {12{charge_pipe[3]}}, 4'd0}));
        y_rows[8] = W'($signed({y0_pipe[3], 4'd0}));
    end

    // Reduce each set of rows to two in carry-save form
    logic [W-1:0] x_queue [26];
    logic [W-1:0] y_queue [23];

    always_comb begin
        for (int i = 0; i < 10; i++) begin
            x_queue[i] = x_rows[i];
        end
        for (int k = 0; k < 8; k++) begin
            x_queue[10 + 2*k]     = x_queue[3*k] ^ x_queue[3*k+1] ^ x_queue[3*k+2];
            x_queue[10 + 2*k + 1] = ((x_queue[3*k] & x_queue[3*k+1]) | (x_queue[3*k] & x_queue[3*k+2])
                                    | (x_queue[3*k+1] & x_queue[3*k+2])) << 1;
        end
    end

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            y_queue[i] = y_rows[i];
        end
        for (int k = 0; k < 7; k++) begin
            y_queue[9 + 2*k]     = y_queue[3*k] ^ y_queue[3*k+1] ^ y_queue[3*k+2];
            y_queue[9 + 2*k + 1] = ((y_queue[3*k] & y_queue[3*k+1]) | (y_queue[3*k] & y_queue[3*k+2])
                                   | (y_queue[3*k+1] & y_queue[3*k+2])) << 1;
        end
    end

    logic [W-1:0] x_sum;
    logic [W-1:0] x_carry;
    logic [W-1:0] y_sum;
    logic [W-1:0] y_carry;

    always_ff @(posedge clk) begin
        x_sum   <= x_queue[24];
        x_carry <= x_queue[25];
        y_sum   <= y_queue[21];
        y_carry <= y_queue[22];
    end

    // Final add in cycle 4
    logic [W-1:0] x_total;
    logic [W-1:0] y_total;

    assign x_total = x_sum + x_carry;
    assign y_total = y_sum + y_carry;

    always_ff @(posedge clk) begin
        extrap_xt <= x_total[W-1:4];
        extrap_yt <= y_total[W-1:4];
    end

endmodule
