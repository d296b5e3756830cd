// Reset synchronizer

module rb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Pass assertion and release through two flops.
  // They have no asynchronous clear, so both changes reach the domain on a clock edge and every reset
  // path behind them is timed.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // Bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
