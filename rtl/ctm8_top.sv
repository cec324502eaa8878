// Calorimeter-track matcher, eight-slot derivative: the frozen core at NSLOT = 8, ten SRAM macros.
// The wrapper only sets the slot count; every port passes straight through to the core.

module ctm8_top (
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

  ctm_top #(
    .NSLOT(8)
  ) u_ctm (
    .clk           (clk),
    .rst_n         (rst_n),
    .cell_valid    (cell_valid),
    .cell_first    (cell_first),
    .cell_sync     (cell_sync),
    .cell_data     (cell_data),
    .trk_valid     (trk_valid),
    .trk_data      (trk_data),
    .trk_ready     (trk_ready),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cand_ready    (cand_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
