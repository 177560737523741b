// A BLOCK command reaches the packer's queue head only after the packer has seen its new descriptor
module new_block_check (
  input  wire          partition_reset_n,
  input  wire [3:0]    ready,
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

  wire [2:0] queue_count;
  wire [31:0] queue_entry;
  wire [3:0] lane_new;
  wire [3:0] taken_tag;
  wire [2:0] phase;
  wire [1:0] op_lane;
  wire [3:0] release_first;
  wire [3:0] release_second;
  wire [0:0] cmd_valid_q;
  wire [1:0] cmd_kind_q;
  wire [1:0] cmd_lane_q;
  wire [3:0] blk_valid_q;
  wire [3:0] blk_tag_q;
  wire [3:0] last_tag;
  wire [0:0] cmd_valid;
  wire [1:0] cmd_kind;
  wire [1:0] cmd_lane;
  wire [3:0] rel_valid_out;
  wire [3:0] release_valid;
  wire [3:0] head_tag;
  wire [3:0] lane_valid;
  wire [3:0] lane_tag;
  wire [3:0] lane_reset_n;
  wire [2:0] credits;
  wire [0:0] credit_return;
  wire [0:0] cmd_credit;
  wire [0:0] core_reset_n;
  wire [3:0] lane_select;
  wire [0:0] load;

  new_block_wrap u_wrap (
    .partition_reset_n(partition_reset_n),
    .ready(ready),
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
    .\u_packer.u_sched.queue_count (queue_count),
    .\u_packer.u_sched.queue_entry (queue_entry),
    .\u_packer.u_sched.lane_new (lane_new),
    .\u_packer.u_sched.taken_tag (taken_tag),
    .\u_packer.u_sched.phase (phase),
    .\u_packer.u_sched.op_lane (op_lane),
    .\u_packer.u_sched.release_first (release_first),
    .\u_packer.u_sched.release_second (release_second),
    .\u_packer.cmd_valid_q (cmd_valid_q),
    .\u_packer.cmd_kind_q (cmd_kind_q),
    .\u_packer.cmd_lane_q (cmd_lane_q),
    .\u_packer.blk_valid_q (blk_valid_q),
    .\u_packer.blk_tag_q (blk_tag_q),
    .\u_sequencer.last_tag (last_tag),
    .\cmd_valid (cmd_valid),
    .\cmd_kind (cmd_kind),
    .\cmd_lane (cmd_lane),
    .rel_valid(rel_valid_out),
    .\release_valid (release_valid),
    .\head_tag (head_tag),
    .\blk_valid (lane_valid),
    .\blk_tag (lane_tag),
    .\lane_reset_n (lane_reset_n),
    .\u_sequencer.credits (credits),
    .\u_sequencer.credit_return (credit_return),
    .\cmd_credit (cmd_credit),
    .\core_reset_n (core_reset_n),
    .\u_sequencer.lane_select (lane_select),
    .\u_packer.u_sched.load (load)
  );

  // BLOCK commands for each lane between the sequencer and the packer's op registers
  reg [2:0] in_flight [4];

  always @* begin
    for (int k = 0; k < 4; k++) begin
      in_flight[k] = 3'(cmd_valid && cmd_kind == 2'd1 && cmd_lane == 2'(k))
                   + 3'(cmd_valid_q && cmd_kind_q == 2'd1 && cmd_lane_q == 2'(k));
      for (int i = 0; i < 4; i++)
        if (3'(i) < queue_count && queue_entry[8 * i + 6 +: 2] == 2'd1 && queue_entry[8 * i + 4 +: 2] == 2'(k))
          in_flight[k] = in_flight[k] + 3'd1;
    end
  end

  // The property, then the invariants that carry the induction
  always @* begin
    if (queue_count != 3'd0 && queue_entry[7:6] == 2'd1) assert (lane_new[queue_entry[5:4]]);
    if (core_reset_n) assert (lane_select == 4'd1 || lane_select == 4'd2 || lane_select == 4'd4 || lane_select == 4'd8);
    if (core_reset_n) assert (credits + cmd_valid + cmd_valid_q + queue_count + cmd_credit + credit_return == 4);
    if (lane_reset_n == 4'hF) begin
      for (int k = 0; k < 4; k++) begin
        assert (in_flight[k] <= 3'd1);
        if (in_flight[k] == 3'd1) begin
          assert (last_tag[k] != taken_tag[k]);
          assert (ready[k] && head_tag[k] == last_tag[k] && lane_valid[k] && lane_tag[k] == last_tag[k]);
          assert (blk_valid_q[k] && blk_tag_q[k] == last_tag[k] && lane_new[k]);
          assert (!release_valid[k] && !rel_valid_out[k] && !release_first[k] && !release_second[k]);
          assert (!(op_lane == 2'(k) && (phase == 3'd2 || phase == 3'd3)));
        end else begin
          assert (last_tag[k] == taken_tag[k]);
        end
        if (release_valid[k] || rel_valid_out[k] || release_first[k] || release_second[k])
          assert (taken_tag[k] == head_tag[k] && ready[k]);
        if (op_lane == 2'(k) && (phase == 3'd2 || phase == 3'd3))
          assert (taken_tag[k] == head_tag[k] && ready[k]);
      end
    end
  end

  // a second block of lane 1 taken, for the cover run
  always @* cover (load && queue_entry[7:6] == 2'd1 && queue_entry[5:4] == 2'd1 && !taken_tag[1]);

endmodule
