// Configuration registers and counters

module ctm_config #(
  parameter int NSLOT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [1:0]  ack_status,
  output logic [31:0] ack_rdata,
  output logic        core_ready,
  output logic        run,
  output logic [7:0]  seed_threshold,
  output logic [7:0]  grow_threshold,
  output logic [7:0]  lever_arm,
  output logic [15:0] chi2_cut,
  input  logic        synced,
  input  logic        busy,
  input  logic [11:0] frame_count,
  input  logic [4:0]  ev_slot_overflow,
  input  logic        ev_frame_error,
  input  logic        ev_stale_track,
  input  logic        ev_close_event,
  input  logic        ev_extra_track,
  input  logic        ev_sync_loss,
  output logic        tab_req,
  output logic        tab_write,
  output logic        tab_sel,
  output logic [9:0]  tab_addr,
  output logic [31:0] tab_wdata,
  input  logic        xt_tab_done,
  input  logic [31:0] xt_tab_rdata,
  input  logic        gn_tab_done,
  input  logic [7:0]  gn_tab_rdata
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd3;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SEED_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_GROW_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_LEVER_ARM = 8'h04;
  localparam logic [7:0] ADDR_CHI2_CUT = 8'h05;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h06;
  localparam logic [7:0] ADDR_NSLOT = 8'h07;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h08;
  localparam logic [7:0] ADDR_TABLE_DATA = 8'h09;
  localparam logic [7:0] ADDR_SLOT_OVERFLOWS = 8'h10;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_STALE_TRACKS = 8'h12;
  localparam logic [7:0] ADDR_CLOSE_EVENTS = 8'h13;
  localparam logic [7:0] ADDR_EXTRA_TRACKS = 8'h14;
  localparam logic [7:0] ADDR_REFUSALS = 8'h15;
  localparam logic [7:0] ADDR_SYNC_LOSSES = 8'h16;
  localparam logic [7:0] ADDR_COUNTER_CLEAR = 8'h1F;

  localparam int COUNTERS = 7;
  localparam logic [4:0] SETTLE_CYCLES = 5'd28;

  logic        req_sync;
  logic [4:0]  settle_count;
  logic        settled;
  logic        armed;
  logic        table_busy;
  logic [10:0] table_addr;
  logic [15:0] counter_value [COUNTERS];
  logic [4:0]  counter_event [COUNTERS];

  // Synchronize the request
  ctm_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // Start an access
  logic start;
  logic execute;

  assign settled = settle_count == SETTLE_CYCLES;
  assign start = settled && req_sync && !ack && !table_busy;
  assign execute = start && armed;

  // Decode the register address
  logic        known;
  logic        writable;
  logic        guarded;
  logic [31:0] read_value;

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    guarded = 1'b0;
    read_value = 32'd0;
    case (req_addr)
      ADDR_CONTROL: begin
        writable = 1'b1;
        read_value[0] = run;
      end
      ADDR_STATUS: begin
        read_value[1:0] = {busy, synced};
      end
      ADDR_SEED_THRESHOLD: begin
        writable = 1'b1;
        read_value[7:0] = seed_threshold;
      end
      ADDR_GROW_THRESHOLD: begin
        writable = 1'b1;
        read_value[7:0] = grow_threshold;
      end
      ADDR_LEVER_ARM: begin
        writable = 1'b1;
        guarded = 1'b1;
        read_value[7:0] = lever_arm;
      end
      ADDR_CHI2_CUT: begin
        writable = 1'b1;
        guarded = 1'b1;
        read_value[15:0] = chi2_cut;
      end
      ADDR_FRAME_COUNT: begin
        read_value[11:0] = frame_count;
      end
      ADDR_NSLOT: begin
        read_value[3:0] = 4'(NSLOT);
      end
      ADDR_TABLE_ADDR: begin
        writable = 1'b1;
        read_value[10:0] = table_addr;
      end
      ADDR_TABLE_DATA: begin
        writable = 1'b1;
        guarded = 1'b1;
      end
      ADDR_SLOT_OVERFLOWS: begin
        read_value[15:0] = counter_value[0];
      end
      ADDR_FRAME_ERRORS: begin
        read_value[15:0] = counter_value[1];
      end
      ADDR_STALE_TRACKS: begin
        read_value[15:0] = counter_value[2];
      end
      ADDR_CLOSE_EVENTS: begin
        read_value[15:0] = counter_value[3];
      end
      ADDR_EXTRA_TRACKS: begin
        read_value[15:0] = counter_value[4];
      end
      ADDR_REFUSALS: begin
        read_value[15:0] = counter_value[5];
      end
      ADDR_SYNC_LOSSES: begin
        read_value[15:0] = counter_value[6];
      end
      ADDR_COUNTER_CLEAR: begin
        writable = 1'b1;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Judge the access
  logic [1:0] decided_status;
  logic       accepted;
  logic       refused;
  logic       table_access;

  always_comb begin
    if (!known || (req_write && !writable)) begin
      decided_status = STATUS_UNKNOWN;
    end else if (guarded && (run || busy)) begin
      decided_status = STATUS_REFUSED;
    end else begin
      decided_status = STATUS_OK;
    end
  end

  assign accepted = execute && decided_status == STATUS_OK;
  assign refused = execute && decided_status == STATUS_REFUSED;
  assign table_access = accepted && req_addr == ADDR_TABLE_DATA;

  // Strobe the register writes
  logic write_control;
  logic write_seed;
  logic write_grow;
  logic write_lever;
  logic write_chi2;
  logic write_table_addr;
  logic counter_clear;

  assign write_control = accepted && req_write && req_addr == ADDR_CONTROL;
  assign write_seed = accepted && req_write && req_addr == ADDR_SEED_THRESHOLD;
  assign write_grow = accepted && req_write && req_addr == ADDR_GROW_THRESHOLD;
  assign write_lever = accepted && req_write && req_addr == ADDR_LEVER_ARM;
  assign write_chi2 = accepted && req_write && req_addr == ADDR_CHI2_CUT;
  assign write_table_addr = accepted && req_write && req_addr == ADDR_TABLE_ADDR;
  assign counter_clear = accepted && req_write && req_addr == ADDR_COUNTER_CLEAR;

  // Finish a table access
  logic table_done;

  assign table_done = table_busy && (xt_tab_done || gn_tab_done);

  // Run the handshake
  // core_ready stays low for 28 cycles after the reset, so that the ring node's synchronizer sees even the shortest
  // core reset at every allowed ring clock period. A request that the node raised before it saw the reset reaches the
  // request synchronizer inside that window and is acknowledged as stale, and a fresh one can only rise after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      settle_count <= 5'd0;
      armed <= 1'b0;
      ack <= 1'b0;
      table_busy <= 1'b0;
      tab_req <= 1'b0;
      tab_write <= 1'b0;
    end else begin
      core_ready <= settled;
      tab_req <= table_access;
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      if (!req_sync) begin
        armed <= settled;
        ack <= 1'b0;
      end else if (table_done || (start && !table_access)) begin
        ack <= 1'b1;
      end
      if (table_access) begin
        table_busy <= 1'b1;
        tab_write <= req_write;
      end else if (table_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // Hold the result while the acknowledge is high
  logic load_result;
  logic result_clk;

  assign load_result = start || (table_done && !tab_write);

  ctm_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (load_result),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  // Echo the request data unless a register or table read returns data, so that a table write finds it here
  always_ff @(posedge result_clk) begin
    if (table_busy) begin
      ack_status <= STATUS_OK;
      ack_rdata <= tab_sel ? {24'd0, gn_tab_rdata} : xt_tab_rdata;
    end else begin
      ack_status <= armed ? decided_status : STATUS_RESET;
      if (accepted && !req_write && req_addr != ADDR_TABLE_DATA) begin
        ack_rdata <= read_value;
      end else begin
        ack_rdata <= req_wdata;
      end
    end
  end

  assign tab_wdata = ack_rdata;
  assign tab_sel = table_addr[10];
  assign tab_addr = table_addr[9:0];

  // Update the control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_control) begin
      run <= req_wdata[0];
    end
  end

  // Gate the setting registers
  // The gates stay open in reset, because a simulation that starts with rst_n already low gives these flip-flops
  // no reset edge.
  logic seed_clk;
  logic grow_clk;
  logic lever_clk;
  logic chi2_clk;
  logic table_addr_clk;

  ctm_clock_gate u_seed_gate (
    .clk      (clk),
    .enable   (write_seed || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(seed_clk)
  );

  ctm_clock_gate u_grow_gate (
    .clk      (clk),
    .enable   (write_grow || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(grow_clk)
  );

  ctm_clock_gate u_lever_gate (
    .clk      (clk),
    .enable   (write_lever || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(lever_clk)
  );

  ctm_clock_gate u_chi2_gate (
    .clk      (clk),
    .enable   (write_chi2 || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(chi2_clk)
  );

  ctm_clock_gate u_table_addr_gate (
    .clk      (clk),
    .enable   (write_table_addr || table_done || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(table_addr_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_threshold <= 8'h20;
    end else begin
      seed_threshold <= req_wdata[7:0];
    end
  end

  always_ff @(posedge grow_clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_threshold <= 8'h08;
    end else begin
      grow_threshold <= req_wdata[7:0];
    end
  end

  always_ff @(posedge lever_clk or negedge rst_n) begin
    if (!rst_n) begin
      lever_arm <= 8'h10;
    end else begin
      lever_arm <= req_wdata[7:0];
    end
  end

  always_ff @(posedge chi2_clk or negedge rst_n) begin
    if (!rst_n) begin
      chi2_cut <= 16'h0400;
    end else begin
      chi2_cut <= req_wdata[15:0];
    end
  end

  // Advance the entry within the selected table's size
  always_ff @(posedge table_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= 11'd0;
    end else if (table_busy) begin
      if (table_addr[10]) begin
        table_addr[9:0] <= table_addr[9:0] + 10'd1;
      end else begin
        table_addr[9:0] <= {1'b0, table_addr[8:0] + 9'd1};
      end
    end else begin
      table_addr <= req_wdata[10:0];
    end
  end

  // Count events
  assign counter_event[0] = ev_slot_overflow;
  assign counter_event[1] = {4'd0, ev_frame_error};
  assign counter_event[2] = {4'd0, ev_stale_track};
  assign counter_event[3] = {4'd0, ev_close_event};
  assign counter_event[4] = {4'd0, ev_extra_track};
  assign counter_event[5] = {4'd0, refused};
  assign counter_event[6] = {4'd0, ev_sync_loss};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter_value[i]} + {12'd0, counter_event[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_value[i] <= 16'd0;
      end else if (counter_clear) begin
        counter_value[i] <= 16'd0;
      end else if (sum[16]) begin
        counter_value[i] <= 16'hFFFF;
      end else begin
        counter_value[i] <= sum[15:0];
      end
    end
  end

endmodule
