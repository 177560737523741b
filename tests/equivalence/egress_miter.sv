// Frozen and present egress side by side on the same inputs
module egress_miter
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic out_valid,
  input  logic [255:0] out_data,
  input  logic [5:0] out_bytes,
  input  logic out_last,
  input  logic eg_ready
);

  logic frozen_credit, frozen_valid, frozen_last, frozen_done;
  logic [255:0] frozen_data;
  logic [5:0] frozen_bytes;
  logic present_credit, present_valid, present_last, present_done;
  logic [255:0] present_data;
  logic [5:0] present_bytes;

  lfa_egress_frozen frozen (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0),
    .out_valid(out_valid), .out_data(out_data), .out_bytes(out_bytes), .out_last(out_last),
    .out_credit(frozen_credit),
    .eg_valid(frozen_valid), .eg_data(frozen_data), .eg_bytes(frozen_bytes), .eg_last(frozen_last),
    .eg_ready(eg_ready), .frame_done(frozen_done)
  );

  lfa_egress present (
    .clk(clk), .reset_n(reset_n), .scan_en(1'b0),
    .out_valid(out_valid), .out_data(out_data), .out_bytes(out_bytes), .out_last(out_last),
    .out_credit(present_credit),
    .eg_valid(present_valid), .eg_data(present_data), .eg_bytes(present_bytes), .eg_last(present_last),
    .eg_ready(eg_ready), .frame_done(present_done)
  );

  // reset in the first cycle
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!reset_n);
    end
  end

  // FIFO occupancy, with every entry counted once 16 words are waiting
  logic [4:0] waiting;
  logic [15:0] occupied;
  assign waiting = frozen.write_pointer - frozen.read_pointer;
  always_comb begin
    logic [3:0] offset;
    for (int index = 0; index < 16; index++) begin
      offset = 4'(index) - frozen.read_pointer[3:0];
      occupied[index] = waiting >= 5'd16 || {1'b0, offset} < waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!first) begin
      // ports
      assert (present_valid == frozen_valid);
      assert (present_bytes == frozen_bytes);
      assert (present_last == frozen_last);
      assert (present_credit == frozen_credit);
      assert (present_done == frozen_done);
      if (frozen_valid) begin
        assert (present_data == frozen_data);
      end

      // shared state
      assert (present.write_pointer == frozen.write_pointer);
      assert (present.read_pointer == frozen.read_pointer);
      assert (present.read_select == frozen.read_select);
      assert (frozen.read_select == 16'(1) << frozen.read_pointer[3:0]);
      assert (present.slice_valid == frozen.slice_valid);
      if (frozen.slice_valid) begin
        assert (present.slice_word == frozen.slice_word);
      end
      for (int index = 0; index < 16; index++) begin
        if (occupied[index]) begin
          assert (present.entries[index] == frozen.entries[index]);
        end
      end
      assert (present.skid_valid == frozen.skid_valid);
      if (frozen.skid_valid) begin
        assert (present.skid_word == frozen.skid_word);
      end
      assert (present.output_taken == frozen.output_taken);
      assert (present.last_shown == frozen.last_shown);
    end
  end

endmodule
