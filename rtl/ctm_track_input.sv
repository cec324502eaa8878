// Track input stage

module ctm_track_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        trk_valid,
    input  logic [63:0] trk_data,
    output logic        trk_ready,

    input  logic        run,
    input  logic        frame_start,
    input  logic        sync_row,
    input  logic [11:0] written_frame,
    input  logic [8:0]  written_depth,
    input  logic        pending_write,
    input  logic [7:0]  pending_entry,
    input  logic [1:0]  credit_return,
    input  logic [1:0]  busy_return,

    output logic        buf_rd_en,
    output logic [7:0]  buf_rd_addr,
    output logic        xt_rd_en,
    output logic [8:0]  xt_rd_addr,

    output logic        synced,
    output logic        busy,
    output logic        ev_stale_track,
    output logic        ev_close_event,
    output logic        ev_extra_track,
    output logic        ev_sync_loss,

    output logic        track_valid,
    output logic        track_close_before,
    output logic        track_close_after,
    output logic        track_close_mark,
    output logic [2:0]  track_index,
    output logic [11:0] track_frame,
    output logic        track_charge,
    output logic [11:0] track_momentum,
    output logic [2:0]  track_reason,
    output logic        track_run,
    output logic [9:0]  track_x0,
    output logic [8:0]  track_y0,
    output logic [8:0]  track_tx,
    output logic [8:0]  track_ty
);

    localparam logic [2:0] NOT_RUNNING    = 3'd3;
    localparam logic [2:0] UNSYNCHRONIZED = 3'd4;
    localparam logic [2:0] NOT_WRITTEN    = 3'd5;
    localparam logic [2:0] STALE          = 3'd6;
    localparam logic [2:0] EXTRA          = 3'd7;

    localparam int CREDITS        = 32;
    localparam int GROUP_TIMEOUT  = 64;
    localparam int SYNC_LOSS_FRAMES = 3840;

    logic [63:0] port_word;
    logic        port_valid;
    logic        port_run;

    logic        group_open;
    logic [11:0] group_frame;
    logic [2:0]  group_count;
    logic [6:0]  group_timer;
    logic        extra_armed;

    logic [5:0]  outstanding;
    logic [5:0]  outstanding_next;
    logic [6:0]  busy_count;
    logic [11:0] stall_frames;

    // Port flip-flops, the word is taken on every edge
    always_ff @(posedge clk) begin
        port_word <= trk_data;
        port_run  <= run;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= trk_valid & trk_ready;
        end
    end

    // Read enables for the cluster buffer and the table; no reset on RAM pins
    always_ff @(posedge clk) begin
        buf_rd_en <= trk_valid & trk_ready & run;
        xt_rd_en  <= trk_valid & trk_ready & run;
    end

    assign buf_rd_addr = port_word[59:52];
    assign xt_rd_addr  = port_word[49:41];

    // Track fields
    logic [11:0] frame;
    logic        last;

    assign frame = port_word[63:52];
    assign last  = port_word[51];

    // Age check against the buffer state in cycle 0
    logic [11:0] age;
    logic        sync_now;
    logic [2:0]  reason;

    assign age      = written_frame - frame;

    // The entry read at et+1 may be overwritten at that same edge by frame FRAME+256
    logic overwritten;

    assign overwritten = pending_write & (pending_entry == frame[7:0]) & (age == 12'd255);
    assign sync_now = synced | sync_row;

    // Grouping decisions
    logic same_frame;
    logic timeout;
    logic close_before;
    logic join_group;
    logic extra;
    logic [2:0] index;
    logic close_after;
    logic close_mark;

    assign same_frame   = frame == group_frame;
    assign timeout      = group_open & (group_timer == 7'(GROUP_TIMEOUT));
    assign close_before = group_open & (timeout | (port_valid & ~same_frame));
    assign join_group   = group_open & ~timeout & same_frame;
    assign index        = join_group ? group_count : 3'd0;
    assign extra        = extra_armed & same_frame;
    assign close_after  = last | (index == 3'd7);
    assign close_mark   = ~last & (index == 3'd7);

    always_comb begin
        if (!port_run) begin
            reason = NOT_RUNNING;
        end else if (!sync_now) begin
            reason = UNSYNCHRONIZED;
        end else if (extra) begin
            reason = EXTRA;
        end else if (age[11]) begin
            reason = NOT_WRITTEN;
        end else if (age[10:8] != 3'd0) begin
            reason = STALE;
        end else if ({1'b0, age[7:0]} >= written_depth) begin
            reason = NOT_WRITTEN;
        end else if (overwritten) begin
            reason = STALE;
        end else begin
            reason = 3'd0;
        end
    end

    // Group state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_open  <= 1'b0;
            group_count <= 3'd0;
            group_timer <= 7'd0;
            extra_armed <= 1'b0;
        end else if (port_valid) begin
            group_open  <= ~close_after;
            group_count <= index + 3'd1;
            group_timer <= 7'd1;
            if (close_after) begin
                extra_armed <= 1'b1;
            end else if (!same_frame) begin
                extra_armed <= 1'b0;
            end
        end else if (group_open) begin
            if (timeout) begin
                group_open <= 1'b0;
            end else begin
                group_timer <= group_timer + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (port_valid) begin
            group_frame <= frame;
        end
    end

    // Record for the extrapolator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_valid        <= 1'b0;
            track_close_before <= 1'b0;
        end else begin
            track_valid        <= port_valid;
            track_close_before <= close_before;
        end
    end

    always_ff @(posedge clk) begin
        track_close_after <= close_after;
        track_close_mark  <= close_mark;
        track_index       <= index;
        track_frame       <= frame;
        track_charge      <= port_word[50];
        track_momentum    <= port_word[49:38];
        track_reason      <= reason;
        track_run         <= port_run;
        track_x0          <= port_word[37:28];
        track_y0          <= port_word[27:19];
        track_tx          <= port_word[18:10];
        track_ty          <= port_word[9:1];
    end

    // Event pulses
    logic sync_loss;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_stale_track <= 1'b0;
            ev_close_event <= 1'b0;
            ev_extra_track <= 1'b0;
            ev_sync_loss   <= 1'b0;
        end else begin
            ev_stale_track <= port_valid & (reason == UNSYNCHRONIZED | reason == NOT_WRITTEN | reason == STALE);
            ev_close_event <= close_before | (port_valid & close_mark);
            ev_extra_track <= port_valid & extra;
            ev_sync_loss   <= sync_loss & sync_now;
        end
    end

    // Count frame starts during a stall of trk_ready
    assign sync_loss = ~trk_ready & frame_start & (stall_frames == 12'(SYNC_LOSS_FRAMES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_frames <= 12'd0;
        end else if (trk_ready) begin
            stall_frames <= 12'd0;
        end else if (frame_start && stall_frames != 12'(SYNC_LOSS_FRAMES)) begin
            stall_frames <= stall_frames + 12'd1;
        end
    end

    // Synchronized flag, a loss wins over a sync row at the same edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
        end else if (sync_loss) begin
            synced <= 1'b0;
        end else if (sync_row) begin
            synced <= 1'b1;
        end
    end

    // Credits for tracks whose records the combiner has not read
    assign outstanding_next = outstanding + 6'(port_valid) - 6'(credit_return);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 6'd0;
            trk_ready   <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            // Reserve one credit for a transfer at the coming edge
            trk_ready   <= 7'(outstanding_next) + 7'(trk_ready) < 7'(CREDITS);
        end
    end

    // Running tracks in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_count <= 7'd0;
        end else begin
            busy_count <= busy_count + 7'(port_valid & port_run) - 7'(busy_return);
        end
    end

    assign busy = (busy_count != 7'd0) | (port_valid & port_run);

endmodule
