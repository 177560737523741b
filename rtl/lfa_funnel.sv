// Byte funnel: packs the bytes of every input behind the bytes already waiting, into 32-byte egress words.
// Each input arrives with its fill (the bytes waiting before it), and we rotate it left by the fill in two
// steps, by 16 and 8 bytes at edge 8 and by 4, 2 and 1 at edge 9, where it joins the waiting bytes. The
// scheduler has already decided whether the input completes a word, and the bytes that run past the word
// stay behind as the next partial word.
module lfa_funnel (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [4:0] in_fill,
  input  logic in_emit,
  input  logic in_last,
  input  logic [5:0] in_bytes,
  input  logic [255:0] in_word,

  output logic out_valid,
  output logic [255:0] out_data,
  output logic [5:0] out_bytes,
  output logic out_last
);

  // coarse rotation (edge 8)
  logic [255:0] rotate_16;
  logic [255:0] rotate_8;

  assign rotate_16 = in_fill[4] ? {in_word[127:0], in_word[255:128]} : in_word;
  assign rotate_8 = in_fill[3] ? {rotate_16[191:0], rotate_16[255:192]} : rotate_16;

  logic coarse_clk;
  logic [255:0] coarse_word;
  logic coarse_valid;
  logic [4:0] coarse_fill;
  logic coarse_emit;
  logic coarse_last;
  logic [5:0] coarse_bytes;

  lfa_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_word <= rotate_8;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    coarse_fill <= in_fill;
    coarse_emit <= in_emit;
    coarse_last <= in_last;
    coarse_bytes <= in_bytes;
  end

  // fine rotation (edge 9)
  logic [255:0] rotate_4;
  logic [255:0] rotate_2;
  logic [255:0] rotate_1;

  assign rotate_4 = coarse_fill[2] ? {coarse_word[223:0], coarse_word[255:224]} : coarse_word;
  assign rotate_2 = coarse_fill[1] ? {rotate_4[239:0], rotate_4[255:240]} : rotate_4;
  assign rotate_1 = coarse_fill[0] ? {rotate_2[247:0], rotate_2[255:248]} : rotate_2;

  // Below the fill, the rotated word holds the bytes that ran past the end of the word, which become the
  // next partial word. Bytes of the partial word at or above the fill are never read, so they are not cleared.
  logic [255:0] partial;
  logic [255:0] joined;
  logic [255:0] partial_next;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      joined[8*index +: 8] = 5'(index) < coarse_fill ? partial[8*index +: 8] : rotate_1[8*index +: 8];
    end
  end

  assign partial_next = coarse_emit ? rotate_1 : joined;

  logic partial_clk;

  lfa_clock_gate u_partial_gate (
    .clk(clk),
    .enable(coarse_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // The end mark completes every frame's last word, and its input is all zeros, so the bytes at or above
  // out_bytes are zero without a mask
  logic emit;
  logic data_clk;

  assign emit = coarse_valid && coarse_emit;

  lfa_clock_gate u_data_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= joined;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bytes <= 6'd0;
      out_last <= 1'b0;
    end else begin
      out_valid <= emit;
      if (emit) begin
        out_bytes <= coarse_bytes;
        out_last <= coarse_last;
      end
    end
  end

endmodule
