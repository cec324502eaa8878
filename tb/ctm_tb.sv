// Calorimeter-track matcher testbench

`timescale 1ns/1ps

// The block under test: ctm_top (six slots), or another top of the same ports that the design description
// names through the bench define CTM_DUT, such as ctm8_top (eight slots). The cases follow the slot count
// that the block reports over the ring.
`ifndef CTM_DUT
`define CTM_DUT ctm_top
`endif

module ctm_tb;

  localparam int MAX_RECORDS = 16384;
  localparam int REPLY_LIMIT = 16;
  localparam real RING_PHASE_NS = 37.3;

  // plusargs and clocks
  real period_ns;
  real ring_period_ns;
  string test_name;
  string case_name;
  int seed_arg;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic cell_valid;
  logic cell_first;
  logic cell_sync;
  logic [127:0] cell_data;
  logic trk_valid;
  logic [63:0] trk_data;
  logic trk_ready;
  logic cand_valid;
  logic [95:0] cand_data;
  logic cand_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `CTM_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .cell_valid(cell_valid),
    .cell_first(cell_first),
    .cell_sync(cell_sync),
    .cell_data(cell_data),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(trk_ready),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case records
  logic [191:0] stim [MAX_RECORDS];
  logic [191:0] expect_rec [MAX_RECORDS];

  logic [127:0] pattern_rows [];
  int frame_start [$];
  int frame_vmask [$];
  int frame_fmask [$];
  int frame_sync [$];
  int frame_pattern [$];
  int frame_repeat [$];
  int frame_period [$];
  int frame_cycle [$];
  int track_offer [$];
  logic [63:0] track_word [$];
  int track_early [$];
  longint track_late [$];
  int track_edge [];
  int ready_cycle [$];
  int ready_mode [$];
  int reset_low [$];
  int reset_len [$];
  int reset_frac [$];
  int ring_start [$];
  int ring_kind [$];
  logic [7:0] ring_header [$];
  logic [7:0] ring_addr [$];
  logic [31:0] ring_data [$];
  logic [7:0] ring_exp_header [$];
  logic [31:0] ring_exp_data [$];
  logic [31:0] ring_exp_mask [$];
  int ring_aux1 [$];
  int ring_aux2 [$];
  int ring_aux3 [$];
  int exp_kind [$];
  int exp_flags [$];
  int exp_reset [$];
  int exp_class [$];
  logic [95:0] exp_value [$];
  logic [95:0] exp_alt [$];
  longint exp_key [$];
  int exp_first_track [$];
  int end_cycle;
  int ready_seed;
  int case_flags;
  int track_count;
  int expected_words;
  int nslot;

  // run state
  int edge_count = 0;
  int base;
  bit started = 1'b0;
  bit finished = 1'b0;
  bit ring_done = 1'b0;
  int errors;
  int words_seen;
  int words_optional_dropped;
  int tracks_sent;
  longint max_latency;
  int first_track_edge;
  int last_track_edge;
  longint max_primary_key [256];
  longint min_alt_key [256];
  int ring_accesses;
  int ring_cycle = 0;

  // error reporting
  function automatic void fail(string msg);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count + 1 - base, msg);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // stops the run; $finish only ends the time step, so the calling process is parked
  task automatic fatal(string msg);
    $display("ERROR: %s", msg);
    $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  function automatic string cand_text(logic [47:0] c);
    return $sformatf("frame %0d index %0d reason %0d slot %0d close %0d charge %0d combined %0d chi2 %0d",
                     c[47:36], c[35:33], c[32:30], c[29:27], c[26], c[25], c[24:12], c[11:0]);
  endfunction

  function automatic string word_text(logic [95:0] w);
    return $sformatf("%024h [%s] [%s]", w, cand_text(w[95:48]),
                     (w[47:0] == 48'hFFFF_FFFF_FFFF) ? "empty" : cand_text(w[47:0]));
  endfunction

  // clocks
  initial begin
    period_ns = 12.5;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_shift_ns stretches the next low phase once, to move ring_clk against clk
  real ring_shift_ns = 0.0;

  initial begin
    real stretch;
    ring_period_ns = 100.0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 100.0;
    if (ring_period_ns < 10.0) begin
      fatal($sformatf("ring clock period %0.3f ns is too short", ring_period_ns));
    end
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      stretch = ring_shift_ns;
      ring_shift_ns = 0.0;
      #(ring_period_ns / 2.0 + stretch);
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(negedge ring_clk) ring_cycle <= ring_cycle + 1;

  // times of the recent rising ring edges, by the ring cycle counted at the falling edge before
  real ring_rise_at [64];

  always @(posedge ring_clk) ring_rise_at[ring_cycle % 64] = $realtime;

  // watchdog
  bit directed = 1'b0;
  int trial_edge = 0;

  always @(posedge clk) begin
    if (!finished && ((started && edge_count - base > end_cycle + 20000)
        || (!started && !directed && edge_count > 60000) || (directed && edge_count - trial_edge > 40000))) begin
      fatal($sformatf("watchdog expired at cycle %0d", edge_count - base));
    end
  end

  // ring byte receiver
  logic [7:0] rx_data [$];
  int rx_cycle [$];

  // sample after the cycle count has moved, and before the master looks
  always @(negedge ring_clk) begin
    #0.5;
    if (ring_out_valid === 1'b1) begin
      rx_data.push_back(ring_out_data);
      rx_cycle.push_back(ring_cycle);
    end
  end

  task automatic ring_tick();
    @(negedge ring_clk);
    #1;
  endtask

  task automatic ring_wait(int n);
    repeat (n) ring_tick();
  endtask

  task automatic ring_send(input logic [7:0] bytes [6], input int count, output int sent_cycle [6]);
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      sent_cycle[i] = ring_cycle;
      ring_tick();
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // waits for the first reply byte and returns six consecutive bytes
  task automatic ring_receive(input int last_sent, output logic [7:0] bytes [6], output bit ok);
    int deadline;
    ok = 1'b0;
    deadline = last_sent + 1 + REPLY_LIMIT;
    while (rx_data.size() == 0 && ring_cycle <= deadline) ring_tick();
    if (rx_data.size() == 0) begin
      fail($sformatf("no ring reply within %0d ring cycles", REPLY_LIMIT));
      return;
    end
    for (int i = 0; i < 6; i++) begin
      int wait_cycles;
      wait_cycles = 0;
      while (rx_data.size() == 0 && wait_cycles < 3) begin
        ring_tick();
        wait_cycles++;
      end
      if (rx_data.size() == 0) begin
        fail($sformatf("ring reply cut after %0d bytes", i));
        return;
      end
      bytes[i] = rx_data.pop_front();
      void'(rx_cycle.pop_front());
    end
    ok = 1'b1;
  endtask

  task automatic ring_access(input logic [7:0] header, input logic [7:0] addr, input logic [31:0] data,
                             output logic [7:0] reply [6], output bit ok);
    logic [7:0] bytes [6];
    int sent [6];
    bytes[0] = header;
    bytes[1] = addr;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    ring_send(bytes, 6, sent);
    ring_receive(sent[5], reply, ok);
  endtask

  task automatic ring_flush();
    rx_data.delete();
    rx_cycle.delete();
  endtask

  task automatic ring_op(int k);
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    int sent [6];
    bit ok;
    logic [31:0] got;
    bytes[0] = ring_header[k];
    bytes[1] = ring_addr[k];
    bytes[2] = ring_data[k][31:24];
    bytes[3] = ring_data[k][23:16];
    bytes[4] = ring_data[k][15:8];
    bytes[5] = ring_data[k][7:0];
    if (rx_data.size() != 0) begin
      fail($sformatf("unexpected ring output %02h before ring access %0d", rx_data[0], k));
      ring_flush();
    end
    case (ring_kind[k])
      0: begin
        ring_send(bytes, 6, sent);
        ring_receive(sent[5], reply, ok);
        if (ok) begin
          logic [7:0] loose;
          // header bits that may take either value, the status of an access cut by a core reset
          loose = 8'(ring_aux1[k]);
          got = {reply[2], reply[3], reply[4], reply[5]};
          if ((reply[0] & ~loose) !== (ring_exp_header[k] & ~loose) || reply[1] !== ring_addr[k]
              || ((got ^ ring_exp_data[k]) & ring_exp_mask[k]) != 0)
            fail($sformatf("ring access %0d (addr %02h %s %08h): reply %02h %02h %08h, expected %02h %02h %08h mask %08h",
                           k, ring_addr[k], ring_header[k][6] ? "write" : "read", ring_data[k],
                           reply[0], reply[1], got, ring_exp_header[k], ring_addr[k], ring_exp_data[k],
                           ring_exp_mask[k]));
        end
      end
      1: begin
        int delay;
        ring_send(bytes, 6, sent);
        bytes[0] = ring_exp_header[k];
        delay = -1;
        for (int i = 0; i < 6; i++) begin
          int wait_cycles;
          wait_cycles = 0;
          while (rx_data.size() == 0 && wait_cycles < 4) begin
            ring_tick();
            wait_cycles++;
          end
          if (rx_data.size() == 0) begin
            fail($sformatf("ring packet %0d: forwarded byte %0d missing", k, i));
            break;
          end
          // one ring cycle after the node takes the byte, so one or two after the master drives it
          if (delay < 0) delay = rx_cycle[0] - sent[i];
          if (rx_data[0] !== bytes[i] || rx_cycle[0] != sent[i] + delay || delay < 1 || delay > 2)
            fail($sformatf("ring packet %0d: forwarded byte %0d is %02h in ring cycle +%0d, expected %02h in +%0d",
                           k, i, rx_data[0], rx_cycle[0] - sent[i], bytes[i], delay));
          void'(rx_data.pop_front());
          void'(rx_cycle.pop_front());
        end
      end
      2: begin
        ring_send(bytes, ring_aux1[k], sent);
        ring_wait(REPLY_LIMIT + 8);
        ring_flush();
      end
      default: begin
        if (ring_aux1[k] == 1) begin
          ring_send(bytes, ring_aux2[k], sent);
        end else begin
          ring_send(bytes, 6, sent);
          if (ring_aux1[k] == 2) begin
            ring_wait(ring_aux2[k]);
          end else begin
            int waited;
            waited = 0;
            while (rx_data.size() == 0 && waited < REPLY_LIMIT + 1) begin
              ring_tick();
              waited++;
            end
            if (rx_data.size() == 0) fail($sformatf("ring access %0d: no reply to cut", k));
          end
        end
        ring_rst_n = 1'b0;
        ring_wait(ring_aux3[k]);
        ring_rst_n = 1'b1;
        ring_flush();

        // Offer a foreign header on the two edges that still find the node in reset. The node takes bytes again
        // from the third rising edge after the release, so it must forward nothing.
        ring_in_valid = 1'b1;
        ring_in_data = 8'h03;
        ring_wait(2);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        ring_wait(1);
        if (rx_data.size() != 0)
          fail($sformatf("ring access %0d: node forwarded %02h offered while its reset was still held", k, rx_data[0]));
        ring_flush();
      end
    endcase
  endtask

  // ring master
  task automatic ring_master();
    for (int k = 0; k < ring_start.size(); k++) begin
      if (ring_start[k] != -1) begin
        if (edge_count - base > ring_start[k] + 8)
          fail($sformatf("ring access %0d due at cycle %0d started late", k, ring_start[k]));
        while (edge_count - base < ring_start[k]) ring_tick();
      end
      ring_op(k);
      ring_accesses++;
      // a ring reset access already ends where the next byte is due
      if (ring_kind[k] != 3) ring_wait(1);
    end
    ring_done = 1'b1;
  endtask

  // core resets
  task automatic reset_driver();
    for (int r = 0; r < reset_low.size(); r++) begin
      // change rst_n between the edge before the one that must see it and that edge
      while (edge_count + 1 < base + reset_low[r] - 1) @(negedge clk);
      @(posedge clk);
      #(period_ns * reset_frac[r] / 256.0);
      rst_n = 1'b0;
      while (edge_count + 1 < base + reset_low[r] + reset_len[r] - 1) @(negedge clk);
      @(posedge clk);
      #(period_ns * reset_frac[r] / 256.0);
      rst_n = 1'b1;
    end
  endtask

  // drops the words of tracks that the design took just before a core reset, which the reset removed
  function automatic void skip_lost_tracks();
    while (exp_kind.size() > 0 && exp_kind[0] == 0 && (exp_flags[0] & 16) != 0
           && track_edge[exp_first_track[0]] >= 0
           && track_edge[exp_first_track[0]] <= reset_low[exp_reset[0]] + 2) begin
      words_optional_dropped++;
      void'(exp_kind.pop_front());
      void'(exp_flags.pop_front());
      void'(exp_reset.pop_front());
      void'(exp_class.pop_front());
      void'(exp_value.pop_front());
      void'(exp_alt.pop_front());
      void'(exp_key.pop_front());
      void'(exp_first_track.pop_front());
    end
  endfunction

  // candidate check
  function automatic void check_word(logic [95:0] w, int s);
    bit is_primary;
    bit is_alt;
    skip_lost_tracks();
    if (exp_kind.size() == 0) begin
      fail($sformatf("unexpected candidate word %s", word_text(w)));
      return;
    end
    if (exp_kind[0] != 0) begin
      fail($sformatf("candidate word %s arrived where the reset %0d cut the stream", word_text(w), exp_reset[0]));
      return;
    end
    if ((exp_flags[0] & 1) != 0) begin
      is_primary = (w === exp_value[0]);
      is_alt = (w === exp_alt[0]);
      if (!is_primary && !is_alt) begin
        fail($sformatf("word %0d: %s, expected %s or %s", words_seen, word_text(w), word_text(exp_value[0]),
                       word_text(exp_alt[0])));
      end else if (is_primary && !is_alt) begin
        if (exp_key[0] > max_primary_key[exp_class[0]]) max_primary_key[exp_class[0]] = exp_key[0];
      end else if (is_alt && !is_primary) begin
        if (exp_key[0] < min_alt_key[exp_class[0]]) min_alt_key[exp_class[0]] = exp_key[0];
      end
      if (max_primary_key[exp_class[0]] >= min_alt_key[exp_class[0]])
        fail($sformatf("word %0d: setting change %0d applied out of order (old at %0d, new at %0d)", words_seen,
                       exp_class[0], max_primary_key[exp_class[0]], min_alt_key[exp_class[0]]));
    end else if (w !== exp_value[0]) begin
      fail($sformatf("word %0d: %s, expected %s", words_seen, word_text(w), word_text(exp_value[0])));
    end
    if ((exp_flags[0] & 8) != 0 && (exp_flags[0] & 4) != 0) begin
      longint latency;
      latency = s - track_edge[exp_first_track[0]];
      if (latency > max_latency) max_latency = latency;
    end
    void'(exp_kind.pop_front());
    void'(exp_flags.pop_front());
    void'(exp_reset.pop_front());
    void'(exp_class.pop_front());
    void'(exp_value.pop_front());
    void'(exp_alt.pop_front());
    void'(exp_key.pop_front());
    void'(exp_first_track.pop_front());
    words_seen++;
    if (words_seen % 200 == 0)
      $display("progress: %0d candidate words checked, %0d tracks sent, cycle %0d", words_seen, tracks_sent, s);
  endfunction

  function automatic void reset_marker(int r);
    while (exp_kind.size() > 0 && exp_kind[0] == 0 && (exp_flags[0] & 2) != 0 && exp_reset[0] == r) begin
      words_optional_dropped++;
      void'(exp_kind.pop_front());
      void'(exp_flags.pop_front());
      void'(exp_reset.pop_front());
      void'(exp_class.pop_front());
      void'(exp_value.pop_front());
      void'(exp_alt.pop_front());
      void'(exp_key.pop_front());
      void'(exp_first_track.pop_front());
    end
    if (exp_kind.size() == 0 || exp_kind[0] != 1 || exp_reset[0] != r) begin
      if (exp_kind.size() > 0 && exp_kind[0] == 0)
        fail($sformatf("reset %0d: candidate word %s never arrived", r, word_text(exp_value[0])));
      else
        fail($sformatf("reset %0d: no marker in the expected list", r));
      while (exp_kind.size() > 0 && !(exp_kind[0] == 1 && exp_reset[0] == r)) begin
        void'(exp_kind.pop_front());
        void'(exp_flags.pop_front());
        void'(exp_reset.pop_front());
        void'(exp_class.pop_front());
        void'(exp_value.pop_front());
        void'(exp_alt.pop_front());
        void'(exp_key.pop_front());
        void'(exp_first_track.pop_front());
      end
    end
    if (exp_kind.size() > 0) begin
      void'(exp_kind.pop_front());
      void'(exp_flags.pop_front());
      void'(exp_reset.pop_front());
      void'(exp_class.pop_front());
      void'(exp_value.pop_front());
      void'(exp_alt.pop_front());
      void'(exp_key.pop_front());
      void'(exp_first_track.pop_front());
    end
  endfunction

  // case file loading
  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("case file %s not found", path));
    end
    $fclose(fd);
  endtask

  task automatic parse_stimulus();
    int i;
    int npatterns;
    npatterns = 0;
    for (i = 0; i < MAX_RECORDS && stim[i][7:0] != 8'hFF; i++)
      if (stim[i][7:0] == 8'h01 && int'(stim[i][23:8]) + 1 > npatterns) npatterns = int'(stim[i][23:8]) + 1;
    if (i == MAX_RECORDS) begin
      fatal("stimulus file has no end record");
    end
    pattern_rows = new[npatterns + 8];
    foreach (pattern_rows[j]) pattern_rows[j] = '0;
    end_cycle = -1;
    for (i = 0; i < MAX_RECORDS && stim[i][7:0] != 8'hFF; i++) begin
      logic [191:0] r;
      r = stim[i];
      case (r[7:0])
        8'h01: pattern_rows[r[23:8]] = r[151:24];
        8'h02: begin
          frame_start.push_back(int'(r[39:8]));
          frame_vmask.push_back(int'(r[47:40]));
          frame_fmask.push_back(int'(r[55:48]));
          frame_sync.push_back(int'(r[56]));
          frame_pattern.push_back(int'(r[79:64]));
          frame_repeat.push_back(int'(r[95:80]));
          frame_period.push_back(int'(r[103:96]));
          frame_cycle.push_back(r[111:104] == 0 ? 1 : int'(r[111:104]));
        end
        8'h03: begin
          track_offer.push_back(int'(r[39:8]));
          track_word.push_back(r[103:40]);
          track_early.push_back(int'(r[119:104]));
          track_late.push_back(longint'(r[151:120]));
        end
        8'h04: begin
          ready_cycle.push_back(int'(r[39:8]));
          ready_mode.push_back(int'(r[47:40]));
        end
        8'h05: begin
          reset_low.push_back(int'(r[39:8]));
          reset_len.push_back(int'(r[71:40]));
          reset_frac.push_back(int'(r[79:72]));
        end
        8'h0A: begin
          end_cycle = int'(r[39:8]);
          ready_seed = int'(r[71:40]);
          case_flags = int'(r[79:72]);
          track_count = int'(r[111:80]);
        end
        default: begin
          fatal($sformatf("unknown stimulus record %h", r));
        end
      endcase
    end
    if (end_cycle < 0 || track_count != track_offer.size()) begin
      fatal("stimulus file is incomplete");
    end
  endtask

  bit words_shared;

  task automatic parse_expected();
    int i;
    for (i = 0; i < MAX_RECORDS && expect_rec[i][7:0] != 8'hFF; i++) begin
      logic [191:0] r;
      r = expect_rec[i];
      case (r[7:0])
        8'h06: begin
          ring_start.push_back(r[39:8] == 32'hFFFF_FFFF ? -1 : int'(r[39:8]));
          ring_kind.push_back(int'(r[47:40]));
          ring_header.push_back(r[55:48]);
          ring_addr.push_back(r[63:56]);
          ring_data.push_back(r[95:64]);
          ring_exp_header.push_back(r[103:96]);
          ring_exp_data.push_back(r[135:104]);
          ring_exp_mask.push_back(r[167:136]);
          ring_aux1.push_back(int'(r[175:168]));
          ring_aux2.push_back(int'(r[183:176]));
          ring_aux3.push_back(int'(r[191:184]));
        end
        8'h07: begin
          exp_kind.push_back(0);
          exp_flags.push_back(int'(r[15:8]));
          exp_reset.push_back(int'(r[23:16]));
          exp_class.push_back(int'(r[31:24]));
          exp_value.push_back(r[127:32]);
          exp_alt.push_back('0);
          exp_key.push_back(longint'(r[159:128]));
          exp_first_track.push_back(int'(r[183:160]));
        end
        8'h08: exp_alt[exp_alt.size() - 1] = r[127:32];
        8'h09: begin
          exp_kind.push_back(1);
          exp_flags.push_back(0);
          exp_reset.push_back(int'(r[15:8]));
          exp_class.push_back(0);
          exp_value.push_back('0);
          exp_alt.push_back('0);
          exp_key.push_back(0);
          exp_first_track.push_back(0);
        end
        8'h0B: expected_words = int'(r[39:8]);
        8'h0C: words_shared = 1'b1;
        8'h0D: ;
        default: begin
          fatal($sformatf("unknown expected record %h", r));
        end
      endcase
    end
    if (i == MAX_RECORDS) begin
      fatal("expected file is incomplete");
    end
  endtask

  // cycle driver and port checks
  task automatic core_driver();
    int fi;
    int ti;
    bit offered;
    int ri;
    int mode;
    int rr;
    logic [31:0] lfsr;
    bit prev_stalled;
    logic [95:0] prev_word;
    fi = 0;
    ti = 0;
    offered = 1'b0;
    ri = 0;
    rr = 0;
    mode = 1;
    lfsr = ready_seed;
    prev_stalled = 1'b0;
    prev_word = '0;
    first_track_edge = -1;
    last_track_edge = -1;
    while (edge_count + 1 - base <= end_cycle) begin
      int s;
      int low;
      int high;
      bit take_track;
      bit take_word;
      bit ready_now;
      bit valid_now;
      bit near_reset;
      logic [95:0] word_now;
      @(negedge clk);
      s = edge_count + 1 - base;

      // sample the outputs that edge s sees
      ready_now = (trk_ready === 1'b1);
      valid_now = (cand_valid === 1'b1);
      word_now = cand_data;
      if ($isunknown(cand_valid) || $isunknown(trk_ready)) fail("unknown value on cand_valid or trk_ready");

      // core reset windows: rst_n is first sampled low at edge low and high at edge high
      while (rr < reset_low.size() && s > reset_low[rr] + reset_len[rr] + 3) rr++;
      near_reset = 1'b0;
      if (rr < reset_low.size()) begin
        low = reset_low[rr];
        high = reset_low[rr] + reset_len[rr];
        near_reset = s >= low && s <= high + 3;
        if (s >= low + 3 && s <= high + 2 && ready_now) fail("trk_ready high during the core reset");
        if (s >= low + 3 && s <= high + 2 && valid_now) fail("cand_valid high during the core reset");
        if (s == low + 3) reset_marker(rr);
      end

      // cell rows
      while (fi < frame_start.size()
             && s >= frame_start[fi] + (frame_repeat[fi] - 1) * frame_period[fi] + 8) fi++;
      while (fi + 1 < frame_start.size() && s >= frame_start[fi + 1]) fi++;
      cell_valid = 1'b0;
      cell_first = 1'b0;
      cell_sync = 1'b0;
      cell_data = '0;
      if (fi < frame_start.size() && s >= frame_start[fi]) begin
        int rep;
        int row;
        rep = (s - frame_start[fi]) / frame_period[fi];
        row = (s - frame_start[fi]) % frame_period[fi];
        if (rep < frame_repeat[fi] && row < 8) begin
          cell_data = pattern_rows[(frame_pattern[fi] + rep % frame_cycle[fi]) * 8 + row];
          if (((frame_vmask[fi] >> row) & 1) != 0) begin
            cell_valid = 1'b1;
            cell_first = ((frame_fmask[fi] >> row) & 1) != 0;
            cell_sync = frame_sync[fi] != 0 && row == 0;
          end
        end
      end

      // tracks, each held until taken
      if (!offered) begin
        trk_valid = 1'b0;
        trk_data = '0;
        if (ti < track_offer.size() && s >= track_offer[ti]) begin
          offered = 1'b1;
          trk_valid = 1'b1;
          trk_data = track_word[ti];
        end
      end
      take_track = offered && ready_now;
      if ((case_flags & 1) != 0 && first_track_edge >= 0 && ti < track_offer.size() && !ready_now)
        fail("trk_ready low during the workload");

      // candidate ready pattern
      lfsr = lfsr ^ (lfsr << 13);
      lfsr = lfsr ^ (lfsr >> 17);
      lfsr = lfsr ^ (lfsr << 5);
      while (ri < ready_cycle.size() && ready_cycle[ri] <= s) begin
        mode = ready_mode[ri];
        ri++;
      end
      case (mode)
        0: cand_ready = 1'b0;
        1: cand_ready = 1'b1;
        2: cand_ready = (s % 2) == 0;
        3: cand_ready = lfsr[8:7] != 2'b00;
        default: cand_ready = lfsr[11];
      endcase

      // an offered word stays until taken, except when the core reset removes it
      if (prev_stalled && !near_reset) begin
        if (!valid_now) fail("cand_valid fell before the word was taken");
        else if (word_now !== prev_word)
          fail($sformatf("offered word changed before it was taken: %s -> %s", word_text(prev_word),
                         word_text(word_now)));
      end
      take_word = valid_now && cand_ready;
      prev_stalled = valid_now && !cand_ready;
      prev_word = word_now;

      // transfers at edge s
      if (take_track) begin
        if (s < track_offer[ti] + track_early[ti] || (track_late[ti] != 64'hFFFF_FFFF
            && s > track_offer[ti] + track_late[ti]))
          fail($sformatf("track %0d offered at %0d transferred at %0d, outside [%0d, %0d]", ti, track_offer[ti], s,
                         track_offer[ti] + track_early[ti], track_offer[ti] + track_late[ti]));
        track_edge[ti] = s;
        if (first_track_edge < 0) first_track_edge = s;
        last_track_edge = s;
        ti++;
        tracks_sent++;
        offered = 1'b0;
      end
      if (take_word) check_word(word_now, s);
    end
    @(negedge clk);
    trk_valid = 1'b0;
    cell_valid = 1'b0;
    if (ti != track_offer.size())
      fail($sformatf("only %0d of %0d tracks were taken", ti, track_offer.size()));
  endtask

  // Put bit 11 into the momentum of tracks answered NOT_RUNNING. The cases keep every momentum below 2048, and
  // such a candidate carries the momentum as its combined energy, so the top bit reaches the output unchanged.
  // A track is changed only when its frame, charge and momentum name it and its candidate alone.
  localparam logic [2:0] REASON_NOT_RUNNING = 3'd3;

  int high_momentum_tracks;

  function automatic logic [24:0] track_key(logic [63:0] word);
    return {word[63:52], word[50], word[49:38]};
  endfunction

  function automatic logic [24:0] candidate_key(logic [47:0] c);
    return {c[47:36], c[25], c[23:12]};
  endfunction

  function automatic bit lane_present(logic [95:0] w, int l);
    return l == 0 || w[47:0] != 48'hFFFF_FFFF_FFFF;
  endfunction

  function automatic void raise_idle_momentum();
    int track_uses [logic [24:0]];
    int candidate_uses [logic [24:0]];
    int track_of [logic [24:0]];

    // count the keys on both sides
    foreach (track_word[i]) begin
      logic [24:0] key;
      key = track_key(track_word[i]);
      track_uses[key] = track_uses.exists(key) ? track_uses[key] + 1 : 1;
      track_of[key] = i;
    end
    foreach (exp_value[j]) begin
      if (exp_kind[j] != 0) continue;
      for (int l = 0; l < 2; l++) begin
        logic [24:0] key;
        if (!lane_present(exp_value[j], l)) continue;
        key = candidate_key(exp_value[j][48 * (1 - l) +: 48]);
        candidate_uses[key] = candidate_uses.exists(key) ? candidate_uses[key] + 1 : 1;

        // bar the keys of words with two outcomes
        if ((exp_flags[j] & 1) != 0) candidate_uses[key] += 2;
      end
    end

    // change each track and candidate that match one to one
    high_momentum_tracks = 0;
    foreach (exp_value[j]) begin
      if (exp_kind[j] != 0 || (exp_flags[j] & 1) != 0) continue;
      for (int l = 0; l < 2; l++) begin
        logic [47:0] c;
        logic [24:0] key;
        if (!lane_present(exp_value[j], l)) continue;
        c = exp_value[j][48 * (1 - l) +: 48];
        key = candidate_key(c);
        if (c[32:30] != REASON_NOT_RUNNING || c[23] || candidate_uses[key] != 1 || !track_uses.exists(key)
            || track_uses[key] != 1)
          continue;
        track_word[track_of[key]][49] = 1'b1;
        exp_value[j][48 * (1 - l) + 23] = 1'b1;
        high_momentum_tracks++;
      end
    end
  endfunction

  // settle window of the core after a reset
  localparam int SETTLE_EDGES = 28;
  localparam real FALL_LEAD_NS = 3.75;
  localparam logic [9:0] SETTLE_ENTRY = 10'h2C3;
  localparam logic [7:0] SETTLE_DATA = 8'h5A;
  localparam logic [7:0] GAIN_FILL = 8'hA5;
  localparam logic [31:0] ENTRY_ZERO = 32'h3C96_0F00;

  int settle_trials;
  int settle_ok;
  int settle_reset;
  int settle_taken;
  int settle_failed;
  int timing_checked;
  int timing_loaded;
  int timing_ambiguous;

  function automatic string also(string list, string item);
    return list == "" ? item : {list, ", ", item};
  endfunction

  // a register access that the settled core must answer OK
  task automatic settled_access(input logic [7:0] header, input logic [7:0] addr, input logic [31:0] data,
                                output logic [31:0] value, output bit ok);
    logic [7:0] reply [6];
    ring_access(header, addr, data, reply, ok);
    value = {reply[2], reply[3], reply[4], reply[5]};
    if (ok && (reply[0] !== (header | 8'h80) || reply[1] !== addr)) begin
      fail($sformatf("settle trial %0d: %s of %02h answered %02h %02h %08h", settle_trials,
                     header[6] ? "write" : "read", addr, reply[0], reply[1], value));
      ok = 1'b0;
    end
    ring_wait(1);
  endtask

  // Stretch one low phase of ring_clk so that the time offset_ns after the edge that samples the packet's last
  // byte lies FALL_LEAD_NS before a clk edge, for a packet that starts gap falling edges on.
  task automatic place_packet(input int gap, input real offset_ns, output real sample_at);
    real shift;
    ring_tick();
    sample_at = $realtime - 1.0 + (real'(gap) + 5.5) * ring_period_ns;
    shift = period_ns / 2.0 - FALL_LEAD_NS - (sample_at + offset_ns);
    shift = shift - period_ns * $floor(shift / period_ns);
    ring_shift_ns = shift;
    sample_at = sample_at + shift;
  endtask

  // Ring edge after which a reply header leaves, counted from edge s that samples the last byte. Edge s is the
  // rising edge after the falling edge that counted sent_last, and the receiver logs a byte that leaves after edge
  // s + k at the next falling edge, as ring cycle sent_last + k + 1.
  task automatic reply_edge(input int sent_last, output int header_edge);
    while (rx_data.size() == 0 && ring_cycle <= sent_last + 1 + REPLY_LIMIT) ring_tick();
    header_edge = rx_cycle.size() > 0 ? rx_cycle[0] - sent_last - 1 : -1;
  endtask

  // The node acts on the core's ready level from edge n, two ring edges after the first one that samples it low,
  // and sends its own RESET after edge s + 3, or after n + 1 once n is past s + 2. A core RESET needs the
  // acknowledge at e31 to cross the same synchronizer, so it leaves two ring edges after e31 at the earliest.
  // A ready fall within 1 ns of a ring edge may be taken at that edge or the next, so either reply edge is allowed.
  function automatic void check_reset_edge(real sample_at, real fall_at, real settled_at, int cycles,
                                           logic [7:0] header, int header_edge);
    real enter_at;
    real position;
    real nearest;
    int first_low;
    int node_edge;
    int core_edge;
    bit ambiguous;
    string phase;
    enter_at = fall_at + FALL_LEAD_NS + period_ns;
    position = (enter_at - sample_at) / ring_period_ns;
    nearest = $floor(position + 0.5);
    ambiguous = (position - nearest) * ring_period_ns < 1.0 && (nearest - position) * ring_period_ns < 1.0;
    first_low = ambiguous ? int'(nearest) : int'($ceil(position));
    node_edge = first_low + 3 > 3 ? first_low + 3 : 3;
    core_edge = int'($floor((settled_at - 1.0 - sample_at) / ring_period_ns)) + 3;
    // Build the text in parts: a concatenated format string comes out garbled in the simulator
    phase = $sformatf("%0d-cycle reset entered %0.2f ns (%0.3f ring cycle) from edge s, ", cycles,
                      enter_at - sample_at, position);
    phase = {phase, $sformatf("n = s + %0d%s, e31 %0.2f ns from edge s", first_low + 2,
                              ambiguous ? $sformatf(" or s + %0d", first_low + 3) : "", settled_at - sample_at)};
    if (ambiguous) timing_ambiguous++;

    // no request reaches the core once the node has seen the reset before edge s + 3
    if (first_low + (ambiguous ? 3 : 2) <= 2 && header !== 8'hD0)
      fail($sformatf("settle trial %0d: reply %02h, not the node's own RESET; %s", settle_trials, header, phase));
    if (header !== 8'hD0 || header_edge >= core_edge) return;
    if (ambiguous) begin
      if (header_edge != node_edge && header_edge != (first_low + 4 > 3 ? first_low + 4 : 3))
        fail($sformatf("settle trial %0d: the node's RESET left after edge s + %0d; %s", settle_trials,
                       header_edge, phase));
      return;
    end
    timing_checked++;
    if (first_low == 0) timing_loaded++;
    if (header_edge != node_edge)
      fail($sformatf("settle trial %0d: the node's RESET left after edge s + %0d, not s + %0d; %s", settle_trials,
                     header_edge, node_edge, phase));
  endfunction

  task automatic send_packet(input int gap, input logic [7:0] bytes [6], output int sent [6]);
    ring_wait(gap);
    if (rx_data.size() != 0) fail($sformatf("settle trial %0d: stray ring output %02h", settle_trials + 1, rx_data[0]));
    ring_flush();
    ring_send(bytes, 6, sent);
  endtask

  // A TABLE_DATA write to gain entry SETTLE_ENTRY meets a core reset of the given length, whose rst_n falls
  // fall_ns after the ring edge that samples the last byte.
  task automatic table_trial(input real fall_ns, input int cycles);
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    int sent [6];
    int gap;
    int header_edge;
    bit ok;
    bit replied;
    real sample_at;
    real fall_at;
    real settled_at;
    logic [31:0] echo;
    logic [31:0] table_addr;
    logic [31:0] entry_zero;
    logic [31:0] gain;
    string faults;
    int errors_before;
    trial_edge = edge_count;
    errors_before = errors;
    bytes = '{8'h40, 8'h09, 8'h00, 8'h00, 8'h00, SETTLE_DATA};

    // address the gain entry
    settled_access(8'h40, 8'h08, 32'h400 | 32'(SETTLE_ENTRY), echo, ok);

    // drive the write and the core reset
    gap = 2;
    place_packet(gap, fall_ns, sample_at);
    fall_at = sample_at + fall_ns;
    settled_at = fall_at + FALL_LEAD_NS + real'(cycles + SETTLE_EDGES + 2) * period_ns;

    // The node must not see the core ready again before it takes the packet, or the write may run after the reset
    if (settled_at <= sample_at + ring_period_ns)
      fatal($sformatf("settle trial %0d: e31 %0.2f ns after the last byte's sample edge is too early",
                      settle_trials + 1, settled_at - sample_at));
    fork
      send_packet(gap, bytes, sent);
      begin
        #(fall_at - $realtime);
        rst_n = 1'b0;
        #(real'(cycles) * period_ns);
        rst_n = 1'b1;
      end
    join
    if (ring_rise_at[sent[5] % 64] - sample_at > 0.01 || sample_at - ring_rise_at[sent[5] % 64] > 0.01)
      fatal($sformatf("settle trial %0d: the last byte was sampled at %0.3f ns, not at %0.3f ns", settle_trials + 1,
                      ring_rise_at[sent[5] % 64], sample_at));
    reply_edge(sent[5], header_edge);
    ring_receive(sent[5], reply, replied);
    settle_trials++;
    if (replied) check_reset_edge(sample_at, fall_at, settled_at, cycles, reply[0], header_edge);

    // read back once the node has seen the core settled
    while ($realtime < settled_at) @(posedge clk);
    ring_wait(4);
    if (rx_data.size() != 0) begin
      fail($sformatf("settle trial %0d: ring output %02h after the reply", settle_trials, rx_data[0]));
      ring_flush();
    end
    settled_access(8'h00, 8'h08, 32'h0, table_addr, ok);
    if (table_addr !== 32'h0) settled_access(8'h40, 8'h08, 32'h0, echo, ok);
    settled_access(8'h00, 8'h09, 32'h0, entry_zero, ok);
    settled_access(8'h40, 8'h08, 32'h400 | 32'(SETTLE_ENTRY), echo, ok);
    settled_access(8'h00, 8'h09, 32'h0, gain, ok);

    // judge the reply by what the tables hold
    echo = {reply[2], reply[3], reply[4], reply[5]};
    faults = "";
    if (!replied) faults = "no reply";
    else if ((reply[0] !== 8'hC0 && reply[0] !== 8'hD0) || reply[1] !== 8'h09 || echo !== 32'(SETTLE_DATA))
      faults = "malformed reply";
    if (table_addr !== 32'h0) faults = also(faults, "TABLE_ADDR advanced after the reset");
    if (entry_zero !== ENTRY_ZERO) faults = also(faults, "extrapolation entry 0 written");
    if (replied && reply[0] === 8'hC0 && gain !== 32'(SETTLE_DATA))
      faults = also(faults, "OK without the gain write");
    if (gain !== 32'(SETTLE_DATA) && gain !== 32'(GAIN_FILL)) faults = also(faults, "gain entry corrupted");
    if (replied && reply[0] === 8'hC0) begin
      settle_ok++;
    end else if (replied && reply[0] === 8'hD0) begin
      settle_reset++;
      if (gain === 32'(SETTLE_DATA)) settle_taken++;
    end
    if (faults != "")
      fail({$sformatf("settle trial %0d: %s; %0d-cycle reset falling %0.2f ns (%0.3f ring cycle) after the last ",
                      settle_trials, faults, cycles, fall_ns, fall_ns / ring_period_ns),
            $sformatf("byte's sample edge: reply %02h %02h %08h, TABLE_ADDR %03h, extrapolation entry 0 %08h, ",
                      reply[0], reply[1], echo, table_addr, entry_zero),
            $sformatf("gain entry %03h %02h", SETTLE_ENTRY, gain)});

    // restore what the write changed
    if (entry_zero !== ENTRY_ZERO) begin
      settled_access(8'h40, 8'h08, 32'h0, echo, ok);
      settled_access(8'h40, 8'h09, ENTRY_ZERO, echo, ok);
    end
    if (gain !== 32'(GAIN_FILL)) begin
      settled_access(8'h40, 8'h08, 32'h400 | 32'(SETTLE_ENTRY), echo, ok);
      settled_access(8'h40, 8'h09, 32'(GAIN_FILL), echo, ok);
    end
    if (errors != errors_before) settle_failed++;
  endtask

  // A SEED write arrives as the core leaves a long reset, with e31 ready_ns before the ring edge that samples the
  // last byte. The node raises the request only after it has seen the core ready, so the core must not answer it
  // RESET, and a write answered RESET by the node is lost.
  task automatic fresh_trial(input logic [7:0] value, input real ready_ns);
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    int sent [6];
    int header_edge;
    int gap;
    bit ok;
    real sample_at;
    real release_at;
    real offset;
    logic [31:0] seed;
    int errors_before;
    trial_edge = edge_count;
    errors_before = errors;
    bytes = '{8'h40, 8'h02, 8'h00, 8'h00, 8'h00, value};

    // release rst_n just before e1, 30 edges ahead of e31
    rst_n = 1'b0;
    offset = -ready_ns - FALL_LEAD_NS - real'(SETTLE_EDGES + 2) * period_ns;
    gap = 2 + int'($ceil((8.0 * period_ns - offset) / ring_period_ns));
    place_packet(gap, offset, sample_at);
    release_at = sample_at + offset;
    fork
      send_packet(gap, bytes, sent);
      begin
        #(release_at - $realtime);
        rst_n = 1'b1;
      end
    join

    // take the reply and note how long the node took
    reply_edge(sent[5], header_edge);
    ring_receive(sent[5], reply, ok);
    settle_trials++;
    if (!ok) begin
      settle_failed++;
      return;
    end
    if (reply[0] == 8'hC0) settle_ok++;
    else if (reply[0] == 8'hD0) settle_reset++;
    if ((reply[0] !== 8'hC0 && reply[0] !== 8'hD0) || reply[1] !== 8'h02
        || {reply[2], reply[3], reply[4], reply[5]} !== {24'd0, value})
      fail($sformatf("settle trial %0d: reply %02h %02h %02h%02h%02h%02h to SEED write %02h", settle_trials,
                     reply[0], reply[1], reply[2], reply[3], reply[4], reply[5], value));
    // The node has seen the reset long before the packet, so its own RESET leaves after edge s + 3. One from the
    // core would need its acknowledge, at edge s + 5 or later.
    if (reply[0] == 8'hD0 && header_edge != 3)
      fail($sformatf("settle trial %0d: RESET left after edge s + %0d, not s + 3, e31 %0.2f ns %s", settle_trials,
                     header_edge, ready_ns, "before the last byte's sample edge"));

    // a last byte sampled four ring edges after e31 or later
    if (ready_ns > 3.0 * ring_period_ns && reply[0] !== 8'hC0)
      fail($sformatf("settle trial %0d: SEED write answered %02h, e31 %0.2f ns before the last byte's sample edge",
                     settle_trials, reply[0], ready_ns));

    // read SEED
    ring_wait(1);
    settled_access(8'h00, 8'h02, 32'h0, seed, ok);
    if (!ok) begin
      settle_failed++;
      return;
    end
    if (reply[0] == 8'hD0 && seed !== 32'h20)
      fail($sformatf("settle trial %0d: SEED write %02h answered RESET but SEED reads %02h, e31 %0.2f ns %s",
                     settle_trials, value, seed, ready_ns, "before the last byte's sample edge"));
    else if (reply[0] == 8'hC0 && seed !== 32'(value))
      fail($sformatf("settle trial %0d: SEED reads %02h after a write of %02h answered OK", settle_trials, seed,
                     value));
    if (errors != errors_before) settle_failed++;
  endtask

  // Trials with rst_n falling from `from` to `to` ring cycles after the last byte's sample edge
  task automatic table_sweep(input int cycles, input real from, input real to, input int count);
    int trials;
    int ok_count;
    int reset_count;
    int failed;
    trials = settle_trials;
    ok_count = settle_ok;
    reset_count = settle_reset;
    failed = settle_failed;
    for (int m = 0; m < count; m++) begin
      table_trial(ring_period_ns * (from + (to - from) * (real'(m) + 0.5) / real'(count)), cycles);
      if (m % 16 == 15)
        $display("progress: settle %0d-cycle resets, %0d trials, %0d OK, %0d RESET, %0d failed", cycles,
                 settle_trials, settle_ok, settle_reset, settle_failed);
    end
    $display("%0d-cycle resets from %0.2f to %0.2f ring cycle: %0d trials, %0d OK, %0d RESET, %0d failed", cycles,
             from, to, settle_trials - trials, settle_ok - ok_count, settle_reset - reset_count,
             settle_failed - failed);
  endtask

  task automatic settle_test();
    int lengths [3] = '{5, 8, 12};
    int trials;
    int ok_count;
    int reset_count;
    int failed;
    logic [31:0] echo;
    bit ok;
    settle_trials = 0;
    settle_ok = 0;
    settle_reset = 0;
    settle_taken = 0;
    settle_failed = 0;
    timing_checked = 0;
    timing_loaded = 0;
    timing_ambiguous = 0;
    trial_edge = edge_count;

    // known contents where the write could land
    settled_access(8'h40, 8'h08, 32'h0, echo, ok);
    settled_access(8'h40, 8'h09, ENTRY_ZERO, echo, ok);
    settled_access(8'h40, 8'h08, 32'h400 | 32'(SETTLE_ENTRY), echo, ok);
    settled_access(8'h40, 8'h09, 32'(GAIN_FILL), echo, ok);
    if (errors != 0) fatal("table set-up for the settle test failed");

    // The node can take the packet before it sees the reset when rst_n falls from 0.3 ring cycle before the last
    // byte's sample edge to 0.5 after it, so a 3-cycle reset crosses that range in steps of 1/120 ring cycle.
    // Coarse steps before it cover a reset during the packet, and after it the execution of the write.
    table_sweep(3, -1.5, -0.3, 12);
    table_sweep(3, -0.3, 0.5, 96);
    table_sweep(3, 0.5, 3.5, 24);
    foreach (lengths[l]) table_sweep(lengths[l], -1.5, 0.5, 40);
    $display("%0d RESET replies of the node on time, %0d of them with n = s + 2; %0d trials with n %s",
             timing_checked, timing_loaded, timing_ambiguous, "one of two edges, not timed exactly");
    if (timing_loaded == 0) fail("no settle trial put n at s + 2");

    // Sweep e31 of a long reset from one ring cycle after the last byte's sample edge to two before it, where the
    // node first sees the core ready and the packet can complete on the first edge that loads it. Then over the
    // fourth ring cycle after e31.
    trials = settle_trials;
    ok_count = settle_ok;
    reset_count = settle_reset;
    failed = settle_failed;
    for (int m = 0; m < 56; m++) begin
      if (m < 48) fresh_trial(8'h80 + 8'(m), ring_period_ns * ((real'(m) + 0.5) / 16.0 - 1.0));
      else fresh_trial(8'h80 + 8'(m), ring_period_ns * (3.0 + (real'(m - 48) + 0.5) / 8.0));
      if (m % 8 == 7)
        $display("progress: settle long resets, %0d trials, %0d OK, %0d RESET", settle_trials, settle_ok,
                 settle_reset);
    end
    $display("long resets, e31 from -1 to 2 and 3 to 4 ring cycles before the last byte's sample edge: %s",
             $sformatf("%0d trials, %0d OK, %0d RESET, %0d failed", settle_trials - trials, settle_ok - ok_count,
                       settle_reset - reset_count, settle_failed - failed));
    $display("%0d settle trials, %0d answered OK, %0d answered RESET (%0d of them %s), %0d failed", settle_trials,
             settle_ok, settle_reset, settle_taken, "written before the reset", settle_failed);
  endtask

  // schedule processes
  bit core_done = 1'b0;

  initial begin
    #1;
    wait (started);
    core_driver();
    core_done = 1'b1;
  end

  initial begin
    #1;
    wait (started);
    ring_master();
  end

  initial begin
    #1;
    wait (started);
    reset_driver();
  end

  // main sequence
  initial begin
    logic [7:0] reply [6];
    bit ok;
    string path;
    base = 0;
    errors = 0;
    words_seen = 0;
    words_optional_dropped = 0;
    tracks_sent = 0;
    max_latency = -1;
    ring_accesses = 0;
    end_cycle = 0;
    for (int i = 0; i < 256; i++) begin
      max_primary_key[i] = -1;
      min_alt_key[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cell_valid = 1'b0;
    cell_first = 1'b0;
    cell_sync = 1'b0;
    cell_data = '0;
    trk_valid = 1'b0;
    trk_data = '0;
    cand_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    if (!$value$plusargs("test=%s", test_name)) begin
      fatal("no +test= given");
    end
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed_arg)) case_name = $sformatf("%s_%0d", test_name, seed_arg);
    $display("test %s, clock period %0.3f ns, ring clock period %0.3f ns", case_name, period_ns, ring_period_ns);

    // power-up reset of both domains
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(4);

    // drop what the node sent before its reset acted: flip-flops start at any value
    rx_data.delete();
    rx_cycle.delete();

    // the slot count selects the expected results
    ring_access(8'h00, 8'h07, 32'h0, reply, ok);
    if (!ok || reply[0] !== 8'h80 || reply[1] !== 8'h07 || reply[2] !== 8'h00 || reply[3] !== 8'h00
        || reply[4] !== 8'h00 || reply[5][7:4] !== 4'h0 || reply[5] < 6 || reply[5] > 8) begin
      fatal($sformatf("NSLOT read failed: %02h %02h %02h%02h%02h%02h", reply[0], reply[1], reply[2], reply[3],
               reply[4], reply[5]));
    end
    nslot = reply[5];
    $display("NSLOT %0d", nslot);
    if (scan_out !== 8'h00) fail("scan_out not 0 in functional mode");

    // the settle test needs no case file
    if (test_name == "settle") begin
      directed = 1'b1;
      settle_test();
    end else begin
      for (int i = 0; i < MAX_RECORDS; i++) begin
        stim[i] = '0;
        expect_rec[i] = '0;
      end
      path = $sformatf("tests/cases/%s.hex", case_name);
      require_file(path);
      $readmemh(path, stim);
      path = $sformatf("tests/cases/nslot%0d/%s.hex", nslot, case_name);
      require_file(path);
      $readmemh(path, expect_rec);
      parse_stimulus();
      words_shared = 1'b0;
      expected_words = -1;
      parse_expected();
      // candidate words that do not depend on NSLOT are kept once for all slot counts
      if (words_shared) begin
        for (int i = 0; i < MAX_RECORDS; i++) expect_rec[i] = '0;
        path = $sformatf("tests/cases/%s_words.hex", case_name);
        require_file(path);
        $readmemh(path, expect_rec);
        parse_expected();
      end
      if (expected_words < 0) begin
        fatal("expected candidate count missing");
      end
      raise_idle_momentum();
      if (high_momentum_tracks > 0)
        $display("%0d tracks answered NOT_RUNNING carry momentum bit 11", high_momentum_tracks);
      track_edge = new[track_offer.size() + 1];
      foreach (track_edge[i]) track_edge[i] = -1;
      $display("%0d tracks, %0d frame entries, %0d ring accesses, %0d candidate words expected, %0d cycles",
               track_offer.size(), frame_start.size(), ring_start.size(), expected_words, end_cycle);

      // align the schedule to a multiple of eight core cycles
      @(negedge clk);
      while ((edge_count + 2) % 8 != 0) @(negedge clk);
      base = edge_count + 2;
      started = 1'b1;
      while (!core_done || !ring_done) ring_tick();
    end

    // results
    skip_lost_tracks();
    if (exp_kind.size() != 0) begin
      fail($sformatf("%0d expected candidate words never arrived, next %s", exp_kind.size(),
                     word_text(exp_value[0])));
    end
    if (rx_data.size() != 0) fail("unexpected ring output at the end");
    $display("%0d candidate words checked, %0d optional words dropped at resets, %0d tracks, %0d ring accesses",
             words_seen, words_optional_dropped, tracks_sent, ring_accesses);
    if ((case_flags & 2) != 0) begin
      if (tracks_sent > 0)
        $display("FIGURE cycles_per_frame %0.2f", real'(last_track_edge - first_track_edge + 1) / (real'(tracks_sent) / 8.0));
      $display("FIGURE latency_cycles %0d", max_latency);
      if (max_latency > 32) fail($sformatf("latency %0d cycles exceeds 32", max_latency));
    end
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
