// Two-flop reset synchronizer that asserts and releases on the clock
module icd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage_one;
  logic stage_two;

  always_ff @(posedge clk) begin
    stage_one <= reset_n_in;
    stage_two <= stage_one;
  end

  // Scan takes the reset straight from the pin so that test patterns control it
  assign reset_n_out = test_mode ? reset_n_in : stage_two;

endmodule
