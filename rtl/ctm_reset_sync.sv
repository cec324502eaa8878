// Reset synchronizer

module ctm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  // Sample the raw reset without a clear so that assertion also waits for an edge
  always_ff @(posedge clk) begin
    first <= rst_in_n;
    second <= first;
  end

  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
