// Clock gate

module ctm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .GATE(enable),
    .SCE (scan_en),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
