// Clock gate model for the formal checks. The enable is sampled on the falling edge, which gives what the
// kit's latch holds while the clock is high. Unlike the latch, the flop takes an initial value, so both
// copies of a miter start alike.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_low = 1'b0;

  always @(negedge CLK) begin
    enable_low <= ENA | SE;
  end

  assign GCLK = CLK & enable_low;

endmodule
