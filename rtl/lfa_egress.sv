// Egress path from the packer's output register to the north edge: a slice register, a 16-entry FIFO and two
// output banks that drive eg_data in turn. The packer holds a credit for every word it has in flight, and a
// credit goes back when a word leaves the FIFO, so the FIFO never overflows and has no full flag. The FIFO pops
// whenever a bank is empty, and eg_ready reaches only the flags that say which bank is shown and which are
// full, the valid flag, the byte count and last flag, and the flag that tells the frame counter a word was taken.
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

  // output banks
  // Two banks hold the words that have left the FIFO, shown in turn at eg_data through a 2:1 select. A bank
  // loads only while it is empty, which registers alone decide, so eg_ready reaches the valid and select
  // flags and the byte count, 12 registers by the north edge, and none of the 256 data bits.
  logic [1:0] bank_full;
  logic [1:0][WORD_BITS-1:0] bank_word;
  logic write_bank;
  logic show_bank;
  logic both_full;
  logic output_taken_now;

  assign both_full = &bank_full;
  assign pop = fifo_nonempty && !both_full;
  assign output_taken_now = eg_valid && eg_ready;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;
    logic bank_load;
    logic [WORD_BITS-1:0] word;

    assign bank_load = pop && write_bank == 1'(bank);

    lfa_clock_gate u_bank_gate (
      .clk(clk),
      .enable(bank_load),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= head;
    end

    assign bank_word[bank] = word;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_full[bank] <= 1'b0;
      end else if (bank_load) begin
        bank_full[bank] <= 1'b1;
      end else if (output_taken_now && show_bank == 1'(bank)) begin
        bank_full[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank <= 1'b0;
      show_bank <= 1'b0;
    end else begin
      write_bank <= write_bank ^ pop;
      show_bank <= show_bank ^ output_taken_now;
    end
  end

  assign eg_data = show_bank ? bank_word[1][255:0] : bank_word[0][255:0];

  // valid flag, byte count and last flag
  // These stay registers of their own, so they hold the last word's values once the banks are empty. A word
  // that loads them comes from the FIFO head, or from the bank not shown while both are full.
  logic output_free;
  logic output_load;
  logic [6:0] next_fields;

  assign output_free = eg_ready || !eg_valid;
  assign output_load = output_free && (both_full || fifo_nonempty);
  assign next_fields = both_full ? bank_word[!show_bank][262:256] : head[262:256];

  logic output_taken;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_valid <= 1'b0;
      eg_bytes <= 6'd0;
      eg_last <= 1'b0;
      output_taken <= 1'b0;
    end else begin
      eg_valid <= (eg_valid && !eg_ready) || both_full || fifo_nonempty;
      output_taken <= output_load;
      if (output_load) begin
        eg_bytes <= next_fields[5:0];
        eg_last <= next_fields[6];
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
