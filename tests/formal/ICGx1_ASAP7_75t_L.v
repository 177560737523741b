// Clock gate model for the formal checks. The enable is sampled on the falling edge, which is what the
// kit's latch passes on while the clock is low, and a flop with an initial value keeps sby to one
// clock domain after clk2fflogic.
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
