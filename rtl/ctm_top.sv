// Calorimeter-track matcher

module ctm_top #(
  parameter int NSLOT = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cell_valid,
  input  logic         cell_first,
  input  logic         cell_sync,
  input  logic [127:0] cell_data,
  input  logic         trk_valid,
  input  logic [63:0]  trk_data,
  output logic         trk_ready,
  output logic         cand_valid,
  output logic [95:0]  cand_data,
  input  logic         cand_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Synchronize the resets
  logic core_rst_n;
  logic ring_node_rst_n;

  ctm_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  ctm_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_node_rst_n)
  );

  // Configuration
  logic        run;
  logic [7:0]  seed_threshold;
  logic [7:0]  grow_threshold;
  logic [7:0]  lever_arm;
  logic [15:0] chi2_cut;
  logic        tab_req;
  logic        tab_write;
  logic        tab_sel;
  logic [9:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic        xt_tab_done;
  logic [31:0] xt_tab_rdata;
  logic        gn_tab_done;
  logic [7:0]  gn_tab_rdata;

  // Ring handshake
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;
  logic        core_ready;

  // Cluster finder and buffer
  logic [11:0]          frame_count;
  logic                 frame_start;
  logic                 sync_row;
  logic [4:0]           ev_slot_overflow;
  logic                 ev_frame_error;
  logic                 buf_wr_req;
  logic                 buf_wr_empty;
  logic                 buf_wr_sync;
  logic                 buf_wr_restart;
  logic [NSLOT*32-1:0]  buf_wr_words;
  logic                 buf_depth_clear;
  logic                 buf_rd_en;
  logic [7:0]           buf_rd_addr;
  logic [11:0]          written_frame;
  logic [8:0]           written_depth;
  logic                 pending_write;
  logic [7:0]           pending_entry;
  logic [NSLOT*32-1:0]  buf_rd_words;

  // Track input
  logic        synced;
  logic        busy;
  logic        ev_stale_track;
  logic        ev_close_event;
  logic        ev_extra_track;
  logic        ev_sync_loss;
  logic [1:0]  credit_return;
  logic [1:0]  busy_return;
  logic        xt_rd_en;
  logic [8:0]  xt_rd_addr;
  logic        track_valid;
  logic        track_close_before;
  logic        track_close_after;
  logic        track_close_mark;
  logic [2:0]  track_index;
  logic [11:0] track_frame;
  logic        track_charge;
  logic [11:0] track_momentum;
  logic [2:0]  track_reason;
  logic        track_run;
  logic [9:0]  track_x0;
  logic [8:0]  track_y0;
  logic [8:0]  track_tx;
  logic [8:0]  track_ty;

  // Extrapolated track
  logic        extrap_valid;
  logic        extrap_close_before;
  logic        extrap_close_after;
  logic        extrap_close_mark;
  logic [2:0]  extrap_index;
  logic [11:0] extrap_frame;
  logic        extrap_charge;
  logic [11:0] extrap_momentum;
  logic [2:0]  extrap_reason;
  logic        extrap_run;
  logic [13:0] extrap_xt;
  logic [13:0] extrap_yt;
  logic [7:0]  extrap_wx;
  logic [7:0]  extrap_wy;

  // Match result
  logic        arb_valid;
  logic        arb_close_before;
  logic        arb_close_after;
  logic        arb_close_mark;
  logic [2:0]  arb_index;
  logic [11:0] arb_frame;
  logic        arb_charge;
  logic [11:0] arb_momentum;
  logic [2:0]  arb_reason;
  logic        arb_run;
  logic        arb_claim;
  logic [2:0]  arb_slot;
  logic [15:0] arb_chi2;
  logic [11:0] arb_energy;

  // Record store to combiner
  logic        rec_take;
  logic        rec_avail;
  logic        rec_pair;
  logic [11:0] rec_frame;
  logic [2:0]  rec_index;
  logic        rec_close;
  logic [1:0]  rec_matched;
  logic [5:0]  rec_reason;
  logic [5:0]  rec_slot;
  logic [1:0]  rec_charge;
  logic [1:0]  rec_run;
  logic [23:0] rec_momentum;
  logic [23:0] rec_energy;
  logic [23:0] rec_chi2;

  // Combiner to output queue
  logic [2:0]  queue_space;
  logic        queue_push;
  logic [95:0] queue_word;

  ctm_cluster_finder #(
    .NSLOT(NSLOT)
  ) u_cluster_finder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cell_valid      (cell_valid),
    .cell_first      (cell_first),
    .cell_sync       (cell_sync),
    .cell_data       (cell_data),
    .seed_threshold  (seed_threshold),
    .grow_threshold  (grow_threshold),
    .frame_count     (frame_count),
    .frame_start     (frame_start),
    .sync_row        (sync_row),
    .ev_slot_overflow(ev_slot_overflow),
    .ev_frame_error  (ev_frame_error),
    .buf_wr_req      (buf_wr_req),
    .buf_wr_empty    (buf_wr_empty),
    .buf_wr_sync     (buf_wr_sync),
    .buf_wr_restart  (buf_wr_restart),
    .buf_wr_words    (buf_wr_words),
    .buf_depth_clear (buf_depth_clear)
  );

  ctm_cluster_buffer #(
    .NSLOT(NSLOT)
  ) u_cluster_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .buf_wr_req     (buf_wr_req),
    .buf_wr_empty   (buf_wr_empty),
    .buf_wr_sync    (buf_wr_sync),
    .buf_wr_restart (buf_wr_restart),
    .buf_wr_words   (buf_wr_words),
    .buf_depth_clear(buf_depth_clear),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_addr    (buf_rd_addr),
    .written_frame  (written_frame),
    .written_depth  (written_depth),
    .pending_write  (pending_write),
    .pending_entry  (pending_entry),
    .buf_rd_words   (buf_rd_words)
  );

  ctm_track_input u_track_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .trk_valid         (trk_valid),
    .trk_data          (trk_data),
    .trk_ready         (trk_ready),
    .run               (run),
    .frame_start       (frame_start),
    .sync_row          (sync_row),
    .written_frame     (written_frame),
    .written_depth     (written_depth),
    .pending_write     (pending_write),
    .pending_entry     (pending_entry),
    .credit_return     (credit_return),
    .busy_return       (busy_return),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .xt_rd_en          (xt_rd_en),
    .xt_rd_addr        (xt_rd_addr),
    .synced            (synced),
    .busy              (busy),
    .ev_stale_track    (ev_stale_track),
    .ev_close_event    (ev_close_event),
    .ev_extra_track    (ev_extra_track),
    .ev_sync_loss      (ev_sync_loss),
    .track_valid       (track_valid),
    .track_close_before(track_close_before),
    .track_close_after (track_close_after),
    .track_close_mark  (track_close_mark),
    .track_index       (track_index),
    .track_frame       (track_frame),
    .track_charge      (track_charge),
    .track_momentum    (track_momentum),
    .track_reason      (track_reason),
    .track_run         (track_run),
    .track_x0          (track_x0),
    .track_y0          (track_y0),
    .track_tx          (track_tx),
    .track_ty          (track_ty)
  );

  ctm_extrapolator #(
    .NSLOT(NSLOT)
  ) u_extrapolator (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .lever_arm          (lever_arm),
    .tab_req            (tab_req),
    .tab_write          (tab_write),
    .tab_sel            (tab_sel),
    .tab_addr           (tab_addr),
    .tab_wdata          (tab_wdata),
    .xt_tab_done        (xt_tab_done),
    .xt_tab_rdata       (xt_tab_rdata),
    .xt_rd_en           (xt_rd_en),
    .xt_rd_addr         (xt_rd_addr),
    .track_valid        (track_valid),
    .track_close_before (track_close_before),
    .track_close_after  (track_close_after),
    .track_close_mark   (track_close_mark),
    .track_index        (track_index),
    .track_frame        (track_frame),
    .track_charge       (track_charge),
    .track_momentum     (track_momentum),
    .track_reason       (track_reason),
    .track_run          (track_run),
    .track_x0           (track_x0),
    .track_y0           (track_y0),
    .track_tx           (track_tx),
    .track_ty           (track_ty),
    .extrap_valid       (extrap_valid),
    .extrap_close_before(extrap_close_before),
    .extrap_close_after (extrap_close_after),
    .extrap_close_mark  (extrap_close_mark),
    .extrap_index       (extrap_index),
    .extrap_frame       (extrap_frame),
    .extrap_charge      (extrap_charge),
    .extrap_momentum    (extrap_momentum),
    .extrap_reason      (extrap_reason),
    .extrap_run         (extrap_run),
    .extrap_xt          (extrap_xt),
    .extrap_yt          (extrap_yt),
    .extrap_wx          (extrap_wx),
    .extrap_wy          (extrap_wy)
  );

  ctm_match_array #(
    .NSLOT(NSLOT)
  ) u_match_array (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .chi2_cut           (chi2_cut),
    .buf_rd_words       (buf_rd_words),
    .extrap_valid       (extrap_valid),
    .extrap_close_before(extrap_close_before),
    .extrap_close_after (extrap_close_after),
    .extrap_close_mark  (extrap_close_mark),
    .extrap_index       (extrap_index),
    .extrap_frame       (extrap_frame),
    .extrap_charge      (extrap_charge),
    .extrap_momentum    (extrap_momentum),
    .extrap_reason      (extrap_reason),
    .extrap_run         (extrap_run),
    .extrap_xt          (extrap_xt),
    .extrap_yt          (extrap_yt),
    .extrap_wx          (extrap_wx),
    .extrap_wy          (extrap_wy),
    .arb_valid          (arb_valid),
    .arb_close_before   (arb_close_before),
    .arb_close_after    (arb_close_after),
    .arb_close_mark     (arb_close_mark),
    .arb_index          (arb_index),
    .arb_frame          (arb_frame),
    .arb_charge         (arb_charge),
    .arb_momentum       (arb_momentum),
    .arb_reason         (arb_reason),
    .arb_run            (arb_run),
    .arb_claim          (arb_claim),
    .arb_slot           (arb_slot),
    .arb_chi2           (arb_chi2),
    .arb_energy         (arb_energy)
  );

  ctm_arbiter #(
    .NSLOT(NSLOT)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .arb_valid       (arb_valid),
    .arb_close_before(arb_close_before),
    .arb_close_after (arb_close_after),
    .arb_close_mark  (arb_close_mark),
    .arb_index       (arb_index),
    .arb_frame       (arb_frame),
    .arb_charge      (arb_charge),
    .arb_momentum    (arb_momentum),
    .arb_reason      (arb_reason),
    .arb_run         (arb_run),
    .arb_claim       (arb_claim),
    .arb_slot        (arb_slot),
    .arb_chi2        (arb_chi2),
    .arb_energy      (arb_energy),
    .rec_take        (rec_take),
    .rec_avail       (rec_avail),
    .rec_pair        (rec_pair),
    .rec_frame       (rec_frame),
    .rec_index       (rec_index),
    .rec_close       (rec_close),
    .rec_matched     (rec_matched),
    .rec_reason      (rec_reason),
    .rec_slot        (rec_slot),
    .rec_charge      (rec_charge),
    .rec_run         (rec_run),
    .rec_momentum    (rec_momentum),
    .rec_energy      (rec_energy),
    .rec_chi2        (rec_chi2)
  );

  ctm_combiner u_combiner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .rec_avail    (rec_avail),
    .rec_pair     (rec_pair),
    .rec_frame    (rec_frame),
    .rec_index    (rec_index),
    .rec_close    (rec_close),
    .rec_matched  (rec_matched),
    .rec_reason   (rec_reason),
    .rec_slot     (rec_slot),
    .rec_charge   (rec_charge),
    .rec_run      (rec_run),
    .rec_momentum (rec_momentum),
    .rec_energy   (rec_energy),
    .rec_chi2     (rec_chi2),
    .rec_take     (rec_take),
    .queue_space  (queue_space),
    .queue_push   (queue_push),
    .queue_word   (queue_word),
    .credit_return(credit_return),
    .busy_return  (busy_return),
    .tab_req      (tab_req),
    .tab_write    (tab_write),
    .tab_sel      (tab_sel),
    .tab_addr     (tab_addr),
    .tab_wdata    (tab_wdata[7:0]),
    .gn_tab_done  (gn_tab_done),
    .gn_tab_rdata (gn_tab_rdata)
  );

  ctm_output_queue u_output_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .queue_push (queue_push),
    .queue_word (queue_word),
    .queue_space(queue_space),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready)
  );

  ctm_config #(
    .NSLOT(NSLOT)
  ) u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_status      (ack_status),
    .ack_rdata       (ack_rdata),
    .core_ready      (core_ready),
    .run             (run),
    .seed_threshold  (seed_threshold),
    .grow_threshold  (grow_threshold),
    .lever_arm       (lever_arm),
    .chi2_cut        (chi2_cut),
    .synced          (synced),
    .busy            (busy),
    .frame_count     (frame_count),
    .ev_slot_overflow(ev_slot_overflow),
    .ev_frame_error  (ev_frame_error),
    .ev_stale_track  (ev_stale_track),
    .ev_close_event  (ev_close_event),
    .ev_extra_track  (ev_extra_track),
    .ev_sync_loss    (ev_sync_loss),
    .tab_req         (tab_req),
    .tab_write       (tab_write),
    .tab_sel         (tab_sel),
    .tab_addr        (tab_addr),
    .tab_wdata       (tab_wdata),
    .xt_tab_done     (xt_tab_done),
    .xt_tab_rdata    (xt_tab_rdata),
    .gn_tab_done     (gn_tab_done),
    .gn_tab_rdata    (gn_tab_rdata)
  );

  ctm_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .rst_n         (ring_node_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_status    (ack_status),
    .ack_rdata     (ack_rdata),
    .core_ready    (core_ready)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
