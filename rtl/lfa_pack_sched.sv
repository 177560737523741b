// Command queue and issue for the packer. Commands wait in a four-entry queue, and the op registers hold the
// one being issued, which sends one funnel input per cycle (a field or a row read) while egress credits last.
// We track the funnel's fill here, so every input leaves with its shift, its output word and its last flag
// already decided, and we charge a credit only for a word that the input will really complete. The next
// command is loaded in the cycle the current one issues its last input, so blocks follow with no gap.
module lfa_pack_sched
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cmd_valid,
  input  logic [1:0] cmd_kind,
  input  logic [1:0] cmd_lane,
  input  logic [3:0] cmd_len,
  input  logic [87:0] cmd_header,
  output logic cmd_credit,

  input  logic [NUM_LANES-1:0] blk_valid,
  input  logic [NUM_LANES-1:0] blk_tag,
  input  logic [NUM_LANES-1:0] blk_raw,
  input  logic [NUM_LANES-1:0][7:0] blk_start,
  input  logic [NUM_LANES-1:0][12:0] blk_size,
  input  logic [NUM_LANES-1:0][31:0] blk_checksum,

  input  logic out_credit,

  output logic [NUM_LANES-1:0] rd_valid,
  output logic [NUM_LANES-1:0] rd_copy,
  output logic [NUM_LANES-1:0][7:0] rd_row,
  output logic [NUM_LANES-1:0] rel_valid,

  output logic issue_valid,
  output logic [NUM_LANES-1:0] issue_lane,
  output logic issue_field,
  output logic [31:0] issue_data,
  output logic [4:0] issue_fill,
  output logic issue_emit,
  output logic issue_last,
  output logic [5:0] issue_bytes
);

  localparam int QUEUE_DEPTH = 4;
  localparam int EGRESS_CREDITS = 16;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_SIZE,
    PHASE_ROWS,
    PHASE_CHECKSUM,
    PHASE_END,
    PHASE_FLUSH
  } phase_t;

  // The command fields shift toward entry 0 on every pop, so the head that decides a load comes straight
  // from registers. The header bytes sit in their own ring, which only the op register reads.
  logic [2:0] queue_count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  wire [QUEUE_DEPTH-1:0][7:0] queue_entry;
  wire [QUEUE_DEPTH-1:0][87:0] header_entry;
  logic [7:0] command_word;
  logic queue_pop;

  assign command_word = {cmd_kind, cmd_lane, cmd_len};

  genvar entry;

  for (entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic [7:0] entry_word;
    logic [7:0] shifted_word;
    logic header_clk;
    logic [87:0] header_word;

    if (entry == QUEUE_DEPTH - 1) begin : g_last
      assign shifted_word = command_word;
    end else begin : g_inner
      assign shifted_word = (cmd_valid && queue_count == 3'(entry + 1)) ? command_word : queue_entry[entry+1];
    end

    always_ff @(posedge clk) begin
      if (queue_pop) begin
        entry_word <= shifted_word;
      end else if (cmd_valid && queue_count == 3'(entry)) begin
        entry_word <= command_word;
      end
    end

    lfa_clock_gate u_header_gate (
      .clk(clk),
      .enable(cmd_valid && cmd_kind == CMD_HEADER && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_word <= cmd_header;
    end

    assign queue_entry[entry] = entry_word;
    assign header_entry[entry] = header_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      queue_count <= queue_count + 3'(cmd_valid) - 3'(queue_pop);
      if (cmd_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // queue head
  logic [1:0] head_kind;
  logic [1:0] head_lane;
  logic [3:0] head_len;
  logic [87:0] head_header;
  logic head_tag;
  logic head_raw;
  logic [7:0] head_start;
  logic [12:0] head_size;
  logic [31:0] head_checksum;
  logic head_ready;

  assign {head_kind, head_lane, head_len} = queue_entry[0];
  assign head_header = header_entry[read_pointer];
  assign head_tag = blk_tag[head_lane];
  assign head_raw = blk_raw[head_lane];
  assign head_start = blk_start[head_lane];
  assign head_size = blk_size[head_lane];
  assign head_checksum = blk_checksum[head_lane];

  // A lane holds a new block when its tag differs from the last one taken from it. The flag is registered
  // to keep the tag compare off the load path. It lags a take by two edges, which is safe because a block
  // op lasts at least three cycles (size, one row, checksum) before the next load.
  logic [NUM_LANES-1:0] taken_tag;
  logic [NUM_LANES-1:0] lane_new;

  assign head_ready = queue_count != 3'd0 && (head_kind != CMD_BLOCK || lane_new[head_lane]);

  // op registers
  phase_t phase;
  logic [1:0] op_lane;
  logic op_raw;
  logic [7:0] op_row;
  logic [7:0] op_rows_left;
  logic op_last_row;
  logic [5:0] op_last_bytes;
  logic [12:0] op_size;
  logic [31:0] op_checksum;
  logic [87:0] op_header;
  logic [3:0] header_left;
  logic [1:0] header_word;
  logic header_final;
  logic [4:0] fill;

  // The end mark needs a flush when more than 28 bytes wait before it
  logic end_spill;

  // The header goes out as words of up to four bytes, so the field path is one word wide
  logic [3:0][31:0] header_words;
  logic [31:0] header_chunk;

  assign header_words = {40'd0, op_header};
  assign header_chunk = header_words[header_word];

  // input of this cycle
  logic [5:0] count;
  logic close;
  logic field;
  logic [31:0] field_word;
  logic [1:0] reserve;
  logic [5:0] total;
  logic spill;
  logic emit;
  logic last;
  logic [5:0] word_bytes;
  logic [4:0] fill_next;
  logic [1:0] charge;
  logic go;
  logic op_done;
  logic load;

  always_comb begin
    count = 6'd4;
    close = 1'b0;
    field = 1'b1;
    field_word = '0;
    reserve = 2'd1;
    case (phase)
      PHASE_HEADER: begin
        count = header_left > 4'd4 ? 6'd4 : {2'b00, header_left};
        field_word = header_chunk;
      end
      PHASE_SIZE: begin
        field_word = {op_raw, 18'd0, op_size};
      end
      PHASE_ROWS: begin
        count = op_last_row ? op_last_bytes : 6'd32;
        field = 1'b0;
      end
      PHASE_CHECKSUM: begin
        field_word = op_checksum;
      end
      // The end mark is four zero bytes, so it needs no source at the crossbar
      PHASE_END: begin
        close = 1'b1;
        field = 1'b0;
        reserve = 2'd2;
      end
      PHASE_FLUSH: begin
        count = 6'd0;
        close = 1'b1;
        field = 1'b0;
        reserve = 2'd0;
      end
      default: begin
        field = 1'b0;
      end
    endcase
  end

  // funnel outcome
  assign total = {1'b0, fill} + count;
  assign spill = total[5] && total[4:0] != 5'd0;
  assign emit = total[5] || (close && total != 6'd0);
  assign last = close && !spill && total != 6'd0;
  assign word_bytes = total[5] ? 6'd32 : total;
  assign fill_next = (close && !total[5]) ? 5'd0 : total[4:0];

  // The end mark reserves its second word at issue, so the flush that completes it charges nothing
  always_comb begin
    case (phase)
      PHASE_END: charge = end_spill ? 2'd2 : 2'd1;
      PHASE_FLUSH: charge = 2'd0;
      default: charge = {1'b0, emit};
    endcase
  end

  // Egress credits are kept as a thermometer code, bit i set while more than i credits are free, so the
  // issue check reads one bit and the update is a shift
  logic [EGRESS_CREDITS-1:0] credit_level;
  logic [EGRESS_CREDITS-1:0] credit_up;
  logic [EGRESS_CREDITS-1:0] credit_down_one;
  logic [EGRESS_CREDITS-1:0] credit_down_two;
  logic [EGRESS_CREDITS-1:0] credit_next;
  logic credit_ok;
  logic [1:0] charge_now;

  assign credit_ok = reserve == 2'd0 || (reserve == 2'd1 ? credit_level[0] : credit_level[1]);
  assign go = phase != PHASE_IDLE && credit_ok;
  assign charge_now = go ? charge : 2'd0;

  assign credit_up = {credit_level[EGRESS_CREDITS-2:0], 1'b1};
  assign credit_down_one = {1'b0, credit_level[EGRESS_CREDITS-1:1]};
  assign credit_down_two = {2'b00, credit_level[EGRESS_CREDITS-1:2]};

  always_comb begin
    case ({out_credit, charge_now})
      3'b100: credit_next = credit_up;
      3'b000: credit_next = credit_level;
      3'b101: credit_next = credit_level;
      3'b001: credit_next = credit_down_one;
      3'b110: credit_next = credit_down_one;
      default: credit_next = credit_down_two;
    endcase
  end

  always_comb begin
    case (phase)
      PHASE_HEADER: op_done = header_final;
      PHASE_CHECKSUM: op_done = 1'b1;
      PHASE_END: op_done = !end_spill;
      PHASE_FLUSH: op_done = 1'b1;
      default: op_done = 1'b0;
    endcase
  end

  assign load = (phase == PHASE_IDLE || (go && op_done)) && head_ready;
  assign queue_pop = load;

  // taken tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_tag <= '1;
      lane_new <= '0;
    end else begin
      if (load && head_kind == CMD_BLOCK) begin
        taken_tag[head_lane] <= head_tag;
      end
      lane_new <= blk_valid & (blk_tag ^ taken_tag);
    end
  end

  // phase and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      fill <= '0;
      end_spill <= 1'b0;
      credit_level <= '1;
      cmd_credit <= 1'b0;
    end else begin
      if (load) begin
        case (head_kind)
          CMD_HEADER: phase <= PHASE_HEADER;
          CMD_BLOCK: phase <= PHASE_SIZE;
          default: phase <= PHASE_END;
        endcase
      end else if (go && op_done) begin
        phase <= PHASE_IDLE;
      end else if (go) begin
        case (phase)
          PHASE_SIZE: phase <= PHASE_ROWS;
          PHASE_ROWS: begin
            if (op_last_row) begin
              phase <= PHASE_CHECKSUM;
            end
          end
          PHASE_END: phase <= PHASE_FLUSH;
          default: phase <= phase;
        endcase
      end
      if (go) begin
        fill <= fill_next;
        end_spill <= fill_next > 5'd28;
      end
      credit_level <= credit_next;
      cmd_credit <= load;
    end
  end

  // header progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_left <= '0;
      header_word <= '0;
      header_final <= 1'b0;
    end else if (load) begin
      header_left <= head_len;
      header_word <= '0;
      header_final <= head_len <= 4'd4;
    end else if (go && phase == PHASE_HEADER) begin
      header_left <= header_left - 4'd4;
      header_word <= header_word + 2'd1;
      header_final <= header_left <= 4'd8;
    end
  end

  // Row count, set while the size word waits to issue, which keeps the size adder off the load path
  logic [7:0] block_rows;

  assign block_rows = 8'((op_size + 13'd31) >> 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_row <= '0;
      op_rows_left <= '0;
      op_last_row <= 1'b0;
      op_last_bytes <= '0;
    end else if (load) begin
      op_row <= head_start;
    end else if (phase == PHASE_SIZE) begin
      op_rows_left <= block_rows;
      op_last_row <= block_rows == 8'd1;
      op_last_bytes <= {op_size[4:0] == 5'd0, op_size[4:0]};
    end else if (go && phase == PHASE_ROWS) begin
      op_row <= op_row + 8'd1;
      op_rows_left <= op_rows_left - 8'd1;
      op_last_row <= op_rows_left == 8'd2;
    end
  end

  // op fields
  logic op_clk;

  lfa_clock_gate u_op_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_lane <= head_lane;
    op_header <= head_header;
    op_raw <= head_raw;
    op_size <= head_size;
    op_checksum <= head_checksum;
  end

  // read requests (edge 0)
  logic row_issue;
  logic [NUM_LANES-1:0] op_lane_select;

  assign row_issue = go && phase == PHASE_ROWS;
  assign op_lane_select = NUM_LANES'(1) << op_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
      rd_copy <= '0;
      rd_row <= '0;
    end else begin
      rd_valid <= row_issue ? op_lane_select : '0;
      if (row_issue) begin
        rd_copy[op_lane] <= !op_raw;
        rd_row[op_lane] <= op_row;
      end
    end
  end

  // Release two edges after the last row request, so that the lane has sampled that read before it frees
  // the block's rows
  logic [NUM_LANES-1:0] release_first;
  logic [NUM_LANES-1:0] release_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_first <= '0;
      release_second <= '0;
      rel_valid <= '0;
    end else begin
      release_first <= (row_issue && op_last_row) ? op_lane_select : '0;
      release_second <= release_first;
      rel_valid <= release_second;
    end
  end

  // issued input (stage 0 of the side band)
  logic data_clk;

  lfa_clock_gate u_data_gate (
    .clk(clk),
    .enable(go && field),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    issue_data <= field_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_lane <= '0;
      issue_field <= 1'b0;
    end else begin
      issue_valid <= go;
      issue_lane <= row_issue ? op_lane_select : '0;
      issue_field <= go && field;
    end
  end

  always_ff @(posedge clk) begin
    issue_fill <= fill;
    issue_emit <= emit;
    issue_last <= last;
    issue_bytes <= word_bytes;
  end

endmodule
