// Read data crossbar with field insertion and its output register (edge 7)
module lfa_crossbar
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic select_valid,
  input  logic [NUM_LANES-1:0][255:0] lane_data,
  input  logic [NUM_LANES-1:0] lane_select,
  input  logic field_select,
  input  logic [31:0] field_data,
  output logic [255:0] word
);

  // one-hot AND-OR
  logic [255:0] field_word;
  logic [255:0] merged;

  assign field_word = {224'd0, field_data & {32{field_select}}};

  always_comb begin
    merged = field_word;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      merged = merged | (lane_data[lane] & {256{lane_select[lane]}});
    end
  end

  // output register
  logic word_clk;

  lfa_clock_gate u_word_gate (
    .clk(clk),
    .enable(select_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= merged;
  end

endmodule
