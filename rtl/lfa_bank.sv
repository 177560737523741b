// Eight SRAM macros holding the raw and encoded rings, with their write and read ports.
// Rows of each copy wait in a two-entry buffer until both the ring write and the hash
// have taken them. A write goes to macro (ring row mod 4) of its copy and waits while a
// read uses that macro. The read is a fixed four-edge pipeline: lane read port, address
// at the foot of each spine, spine AND-OR after the macro, and the raw/encoded merge.
module lfa_bank
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // read port
  input  logic              rd_valid,
  input  logic              rd_copy,
  input  logic [7:0]        rd_row,
  output logic [255:0]      rd_data,

  // rows in, indexed by copy (0 raw, 1 encoded)
  input  logic [1:0]        row_valid,
  output logic [1:0]        row_ready,
  input  logic [1:0]        row_allow,
  input  logic [1:0][255:0] row_data,
  input  logic [1:0][5:0]   row_bytes,
  input  logic [1:0]        row_first,
  input  logic [1:0]        row_last,
  input  logic [1:0][1:0]   row_index,
  input  logic [1:0][7:0]   row_ring,

  // rows out to the hashes
  output logic [1:0]        hash_valid,
  input  logic [1:0]        hash_ready,
  output logic [1:0][255:0] hash_data,
  output logic [1:0][5:0]   hash_bytes,
  output logic [1:0]        hash_first,
  output logic [1:0]        hash_last,
  output logic [1:0][1:0]   hash_index,

  output logic              written
);

  // lane read port register
  logic       read_valid;
  logic       read_copy;
  logic [7:0] read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_copy <= rd_copy;
    read_row <= rd_row;
  end

  // row buffers and write requests
  logic [1:0]        write_issue;
  logic [1:0][7:0]   write_ring;
  logic [1:0][255:0] write_data;
  logic [1:0]        copy_written;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic [1:0][255:0] entry_data;
    logic [1:0][5:0]   entry_bytes;
    logic [1:0]        entry_first;
    logic [1:0]        entry_last;
    logic [1:0][1:0]   entry_index;
    logic [1:0][7:0]   entry_ring;
    logic [1:0]        write_pending;
    logic [1:0]        hash_pending;
    logic              push_pointer;
    logic              write_pointer;
    logic              hash_pointer;
    logic              push;
    logic              read_here;
    logic              write_entry;

    assign row_ready[c] = row_allow[c] && !write_pending[push_pointer] && !hash_pending[push_pointer];
    assign push = row_valid[c] && row_ready[c];

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         entry_clk;
      logic [255:0] data;
      logic [5:0]   bytes;
      logic         first;
      logic         last;
      logic [1:0]   index;
      logic [7:0]   ring;

      lfa_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push && push_pointer == 1'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= row_data[c];
        bytes <= row_bytes[c];
        first <= row_first[c];
        last <= row_last[c];
        index <= row_index[c];
        ring <= row_ring[c];
      end

      assign entry_data[e] = data;
      assign entry_bytes[e] = bytes;
      assign entry_first[e] = first;
      assign entry_last[e] = last;
      assign entry_index[e] = index;
      assign entry_ring[e] = ring;
    end

    // The read has priority. A write to the macro that this cycle's read uses waits
    // one cycle, and the next read goes to the following macro of the ring.
    assign write_ring[c] = entry_ring[write_pointer];
    assign read_here = read_valid && read_copy == 1'(c) && read_row[1:0] == write_ring[c][1:0];
    assign write_issue[c] = write_pending[write_pointer] && !read_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pending <= 2'b00;
        hash_pending <= 2'b00;
        push_pointer <= 1'b0;
        write_pointer <= 1'b0;
        hash_pointer <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (push && push_pointer == 1'(e)) begin
            write_pending[e] <= 1'b1;
            hash_pending[e] <= 1'b1;
          end else begin
            if (write_issue[c] && write_pointer == 1'(e)) begin
              write_pending[e] <= 1'b0;
            end
            if (hash_ready[c] && hash_pointer == 1'(e)) begin
              hash_pending[e] <= 1'b0;
            end
          end
        end
        if (push) begin
          push_pointer <= !push_pointer;
        end
        if (write_issue[c]) begin
          write_pointer <= !write_pointer;
        end
        if (hash_ready[c]) begin
          hash_pointer <= !hash_pointer;
        end
      end
    end

    // The macro takes its write data straight from the buffer entry, selected by a
    // pointer registered with the address. The entry can be refilled at the edge where
    // the macro samples it at the earliest, which is an ordinary hold check, so the
    // bank needs no write data register.
    always_ff @(posedge clk) begin
      if (write_issue[c]) begin
        write_entry <= write_pointer;
      end
    end

    assign write_data[c] = entry_data[write_entry];

    assign hash_valid[c] = hash_pending[hash_pointer];
    assign hash_data[c] = entry_data[hash_pointer];
    assign hash_bytes[c] = entry_bytes[hash_pointer];
    assign hash_first[c] = entry_first[hash_pointer];
    assign hash_last[c] = entry_last[hash_pointer];
    assign hash_index[c] = entry_index[hash_pointer];
    assign copy_written[c] = write_pending == 2'b00;
  end

  assign written = copy_written[0] && copy_written[1];

  // macros, with address and enables registered at the foot of each spine
  logic [7:0]         macro_select;
  logic [7:0]         read_select;
  logic [7:0][255:0]  macro_rdata;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam int COPY = m / 4;
    localparam int COLUMN = m % 4;
    logic       read_hit;
    logic       write_hit;
    logic       ce;
    logic       we;
    logic [5:0] addr;

    assign read_hit = read_valid && read_copy == 1'(COPY) && read_row[1:0] == 2'(COLUMN);
    assign write_hit = write_issue[COPY] && write_ring[COPY][1:0] == 2'(COLUMN);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
        macro_select[m] <= 1'b0;
      end else begin
        ce <= read_hit || write_hit;
        we <= write_hit;
        macro_select[m] <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      addr <= read_hit ? read_row[7:2] : write_ring[COPY][7:2];
    end

    lfa_sram u_sram (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(write_data[COPY]),
      .rdata(macro_rdata[m])
    );
  end

  // select travels with the read while the macro samples its address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 8'd0;
    end else begin
      read_select <= macro_select;
    end
  end

  // Spine AND-OR of the four macros of each copy. The data registers have no reset: they
  // are cleared in the cycle after each read, and the merge below masks them until then.
  logic [1:0]        spine_valid;
  logic [1:0][255:0] spine_data;

  for (genvar c = 0; c < 2; c++) begin : g_spine
    logic [3:0]   select;
    logic [255:0] merged;
    logic         spine_clk;

    assign select = read_select[4 * c +: 4];

    always_comb begin
      merged = '0;
      for (int column = 0; column < 4; column++) begin
        merged = merged | (macro_rdata[4 * c + column] & {256{select[column]}});
      end
    end

    lfa_clock_gate u_spine_gate (
      .clk(clk),
      .enable(select != 4'd0 || spine_valid[c]),
      .test_enable(scan_en),
      .gated_clk(spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_data[c] <= merged;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_valid[c] <= 1'b0;
      end else begin
        spine_valid[c] <= select != 4'd0;
      end
    end
  end

  // raw/encoded merge at the lane read port
  // The output register is cleared in the cycle after each read and during reset, when
  // output_clear is set and both selects are low, so rd_data is zero outside reads
  // without a reset term on its 256 bits.
  logic [1:0] merge_select;
  logic       output_clear;
  logic       output_clk;

  assign merge_select = spine_valid;

  lfa_clock_gate u_output_gate (
    .clk(clk),
    .enable(merge_select != 2'b00 || output_clear),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= (spine_data[0] & {256{merge_select[0]}}) | (spine_data[1] & {256{merge_select[1]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_clear <= 1'b1;
    end else begin
      output_clear <= merge_select != 2'b00;
    end
  end

endmodule
