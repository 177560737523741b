// Miter of the two copies, with the count of command credits and the equalities that hold only while a
// command register or queue entry is in use
module cmd_kind_check (
  input  wire          partition_reset_n,
  input  wire [3:0]    blk_valid,
  input  wire [3:0]    blk_tag,
  input  wire [3:0]    blk_raw,
  input  wire [31:0]   blk_start,
  input  wire [51:0]   blk_size,
  input  wire [51:0]   blk_raw_size,
  input  wire [127:0]  blk_checksum,
  input  wire [3:0]    blk_frame_end,
  input  wire [1023:0] rd_data,
  input  wire          checksum_ready,
  input  wire [3:0]    cmd_len,
  input  wire [87:0]   cmd_header,
  input  wire          out_credit
);

  wire       cmd_valid;
  wire [1:0] cmd_kind_gold;
  wire [1:0] cmd_kind_gate;
  wire       cmd_valid_q;
  wire [1:0] cmd_kind_q_gold;
  wire [1:0] cmd_kind_q_gate;
  wire [2:0] queue_count;
  wire [2:0] credits;
  wire       credit_return;
  wire       cmd_credit;
  wire       core_reset_n;
  wire [7:0] entry_gold_0, entry_gold_1, entry_gold_2, entry_gold_3;
  wire [7:0] entry_gate_0, entry_gate_1, entry_gate_2, entry_gate_3;

  miter u_miter (
    .partition_reset_n(partition_reset_n),
    .blk_valid(blk_valid),
    .blk_tag(blk_tag),
    .blk_raw(blk_raw),
    .blk_start(blk_start),
    .blk_size(blk_size),
    .blk_raw_size(blk_raw_size),
    .blk_checksum(blk_checksum),
    .blk_frame_end(blk_frame_end),
    .rd_data(rd_data),
    .checksum_ready(checksum_ready),
    .cmd_len(cmd_len),
    .cmd_header(cmd_header),
    .out_credit(out_credit),
    .cmd_valid_gold(cmd_valid),
    .cmd_credit_gold(cmd_credit),
    .core_reset_n_gold(core_reset_n),
    .\u_sequencer.credits_gold (credits),
    .\u_sequencer.credit_return_gold (credit_return),
    .cmd_kind_gold(cmd_kind_gold),
    .cmd_kind_gate(cmd_kind_gate),
    .\u_packer.cmd_valid_q_gold (cmd_valid_q),
    .\u_packer.cmd_kind_q_gold (cmd_kind_q_gold),
    .\u_packer.cmd_kind_q_gate (cmd_kind_q_gate),
    .\u_packer.u_sched.queue_count_gold (queue_count),
    .\u_packer.u_sched.g_entry[0].entry_word_gold (entry_gold_0),
    .\u_packer.u_sched.g_entry[1].entry_word_gold (entry_gold_1),
    .\u_packer.u_sched.g_entry[2].entry_word_gold (entry_gold_2),
    .\u_packer.u_sched.g_entry[3].entry_word_gold (entry_gold_3),
    .\u_packer.u_sched.g_entry[0].entry_word_gate (entry_gate_0),
    .\u_packer.u_sched.g_entry[1].entry_word_gate (entry_gate_1),
    .\u_packer.u_sched.g_entry[2].entry_word_gate (entry_gate_2),
    .\u_packer.u_sched.g_entry[3].entry_word_gate (entry_gate_3)
  );

  always @* begin
    if (core_reset_n) assert (credits + cmd_valid + cmd_valid_q + queue_count + cmd_credit + credit_return == 4);
    if (cmd_valid) assert (cmd_kind_gold == cmd_kind_gate);
    if (cmd_valid_q) assert (cmd_kind_q_gold == cmd_kind_q_gate);
    if (queue_count > 3'd0) assert (entry_gold_0 == entry_gate_0);
    if (queue_count > 3'd1) assert (entry_gold_1 == entry_gate_1);
    if (queue_count > 3'd2) assert (entry_gold_2 == entry_gate_2);
    if (queue_count > 3'd3) assert (entry_gold_3 == entry_gate_3);
  end

endmodule
