// Egress path from the packer's output register to the north edge: a slice register, a 16-entry FIFO, a skid
// register and the output register that drives eg_*. The packer holds a credit for every word it has in flight,
// and a credit goes back when a word leaves the FIFO, so the FIFO never overflows and has no full flag. The FIFO
// pops whenever the skid register is empty, and a word that the output register can't take waits there, so
// eg_ready reaches only the output register, the valid flags and the flag that tells the frame counter a word
// was taken, never the FIFO or the skid word.
module lfa_egress
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic out_valid,
  input  logic [255:0] out_data,
  input  logic [5:0] out_bytes,
  input  logic out_last,
  output logic out_credit,

  output logic eg_valid,
  output logic [255:0] eg_data,
  output logic [5:0] eg_bytes,
  output logic eg_last,
  input  logic eg_ready,

  output logic frame_done
);

  localparam int DEPTH = 16;
  localparam int WORD_BITS = 256 + 6 + 1;

  // slice register
  logic slice_valid;
  logic [WORD_BITS-1:0] slice_word;
  logic slice_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= out_valid;
    end
  end

  lfa_clock_gate u_slice_gate (
    .clk(clk),
    .enable(out_valid),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_word <= {out_last, out_bytes, out_data};
  end

  // FIFO pointers, one wrap bit above the index
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic fifo_nonempty;
  logic pop;

  assign fifo_nonempty = write_pointer != read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
    end else if (slice_valid) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 5'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  // FIFO entries, each on its own gated clock
  logic [DEPTH-1:0][WORD_BITS-1:0] entries;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WORD_BITS-1:0] entry_word;

    lfa_clock_gate u_entry_gate (
      .clk(clk),
      .enable(slice_valid && write_pointer[3:0] == 4'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= slice_word;
    end

    assign entries[index] = entry_word;
  end

  // one-hot read select, so the head is an AND-OR of the entries
  logic [DEPTH-1:0] read_select;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  logic [WORD_BITS-1:0] head;
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entries[index] & {WORD_BITS{read_select[index]}});
    end
  end

  // skid and output registers
  // The output register is free when it is empty or its word is taken. A word popped while it is not free goes
  // to the skid register, and the FIFO stops popping until the skid register has moved on.
  logic skid_valid;
  logic [WORD_BITS-1:0] skid_word;
  logic output_free;
  logic output_load;

  assign pop = fifo_nonempty && !skid_valid;
  assign output_free = eg_ready || !eg_valid;
  assign output_load = output_free && (skid_valid || fifo_nonempty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  logic [WORD_BITS-1:0] output_word;
  assign output_word = skid_valid ? skid_word : head;

  // The skid word follows the head while the skid register is empty, so its load never waits for eg_ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= head;
    end
  end

  // eg_ready arrives 624 ps into the cycle and has to reach 256 data registers. Their load enable is only
  // output_free, one gate after the input, and they load whatever the head holds when no word is waiting,
  // because eg_data means nothing while eg_valid is low. They load through their D inputs, not behind a
  // clock gate, whose enable would have to be set up 51 ps before a gate clock that runs up to 150 ps
  // ahead of the registers behind it.
  always_ff @(posedge clk) begin
    if (output_free) begin
      eg_data <= output_word[255:0];
    end
  end

  logic output_taken;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_valid <= 1'b0;
      eg_bytes <= 6'd0;
      eg_last <= 1'b0;
      output_taken <= 1'b0;
    end else begin
      eg_valid <= (eg_valid && !eg_ready) || skid_valid || fifo_nonempty;
      output_taken <= output_load;
      if (output_load) begin
        eg_bytes <= output_word[261:256];
        eg_last <= output_word[262];
      end
    end
  end

  // credit back to the packer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_credit <= 1'b0;
    end else begin
      out_credit <= pop;
    end
  end

  // A last word has left eg_* when it was valid and the output register then took a new word or went empty.
  // Working this out a cycle late keeps eg_ready off the frame counter.
  logic last_shown;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_shown <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      last_shown <= eg_valid && eg_last;
      frame_done <= last_shown && (output_taken || !eg_valid);
    end
  end

endmodule
