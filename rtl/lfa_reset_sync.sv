// Two-flop reset synchronizer, without a reset of its own
module lfa_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_pin_n;
    stage2_n <= stage1_n;
  end

  assign reset_n = stage2_n;

endmodule
