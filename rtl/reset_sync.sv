// Two-flop reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1_n;
  logic stage2_n;

  // Both edges pass through the two stages, so the logic enters and
  // leaves reset at a clock edge of this domain.
  always_ff @(posedge clk) begin
    stage1_n <= reset_n_in;
    stage2_n <= stage1_n;
  end

  assign reset_n_out = stage2_n;

endmodule
