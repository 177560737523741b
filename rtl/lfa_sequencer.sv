// Block sequencer. It follows the matchers' dealing rule on the raw sizes that the lanes report, so a turn
// stays on one lane until its blocks add up to 4096 bytes or more and then moves on. At the current lane it
// waits for a descriptor with a new tag, sends HEADER first when a frame is starting, then BLOCK, and END
// after the frame's last block. Commands go to the packer one per cycle against four queue credits.
module lfa_sequencer
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic [NUM_LANES-1:0] lane_blk_valid,
  input  logic [NUM_LANES-1:0] lane_blk_tag,
  input  logic [NUM_LANES-1:0] lane_blk_frame_end,
  input  logic [NUM_LANES-1:0][12:0] lane_blk_raw_size,

  input  logic checksum_ready,
  output logic frame_start,

  output logic cmd_valid,
  output logic [1:0] cmd_kind,
  output logic [1:0] cmd_lane,
  input  logic cmd_credit
);

  localparam int COMMAND_CREDITS = 4;

  // lane descriptor edge registers
  logic [NUM_LANES-1:0] edge_valid;
  logic [NUM_LANES-1:0] edge_tag;
  logic [NUM_LANES-1:0] edge_frame_end;
  logic [NUM_LANES-1:0][12:0] edge_raw_size;
  logic credit_return;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge_valid <= '0;
      credit_return <= 1'b0;
    end else begin
      edge_valid <= lane_blk_valid;
      credit_return <= cmd_credit;
    end
  end

  always_ff @(posedge clk) begin
    edge_tag <= lane_blk_tag;
    edge_frame_end <= lane_blk_frame_end;
    edge_raw_size <= lane_blk_raw_size;
  end

  // Descriptors take a second register stage on their way to the sequencer. The edge registers sit by the
  // lanes' pins at the corners of the column and the sequencer at its south end, and the tags make the extra
  // cycle of lag harmless.
  logic [NUM_LANES-1:0] desc_valid;
  logic [NUM_LANES-1:0] desc_tag;
  logic [NUM_LANES-1:0] desc_frame_end;
  logic [NUM_LANES-1:0][12:0] desc_raw_size;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid <= '0;
    end else begin
      desc_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_tag <= edge_tag;
    desc_frame_end <= edge_frame_end;
    desc_raw_size <= edge_raw_size;
  end

  // sequencer state, with the current lane held one-hot
  logic [NUM_LANES-1:0] lane_select;
  logic [11:0] turn_bytes;
  logic [NUM_LANES-1:0] last_tag;
  logic frame_open;
  logic end_pending;
  logic [2:0] credits;

  // Each lane's checks and sums are worked out in parallel and the current lane picked afterwards, to
  // keep the lane select off the front of the adders and compares.
  logic [NUM_LANES-1:0] lane_new;
  logic [NUM_LANES-1:0][12:0] lane_turn_sum;
  always_comb begin
    for (int index = 0; index < NUM_LANES; index++) begin
      lane_new[index] = desc_valid[index] && (desc_tag[index] != last_tag[index]);
      lane_turn_sum[index] = {1'b0, turn_bytes} + desc_raw_size[index];
    end
  end

  logic new_block;
  logic frame_end;
  logic [12:0] turn_sum;
  always_comb begin
    new_block = 1'b0;
    frame_end = 1'b0;
    turn_sum = '0;
    for (int index = 0; index < NUM_LANES; index++) begin
      new_block = new_block | (lane_select[index] & lane_new[index]);
      frame_end = frame_end | (lane_select[index] & desc_frame_end[index]);
      turn_sum = turn_sum | ({13{lane_select[index]}} & lane_turn_sum[index]);
    end
  end

  // command choice
  logic has_credit;
  logic issue_header;
  logic issue_block;
  logic issue_end;
  logic issue;
  assign has_credit = credits != 3'd0;
  assign issue_end = end_pending && has_credit;
  assign issue_header = !end_pending && new_block && !frame_open && checksum_ready && has_credit;
  assign issue_block = !end_pending && new_block && frame_open && has_credit;
  assign issue = issue_end || issue_header || issue_block;
  assign frame_start = issue_header;

  // A taken block's tag is always the inverse of the last one, so taking it flips the lane's bit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_select <= NUM_LANES'(1);
      turn_bytes <= 12'd0;
      last_tag <= '1;
      frame_open <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      if (issue_header) begin
        frame_open <= 1'b1;
      end

      if (issue_block) begin
        last_tag <= last_tag ^ lane_select;
        end_pending <= frame_end;
        if (turn_sum[12]) begin
          lane_select <= {lane_select[NUM_LANES-2:0], lane_select[NUM_LANES-1]};
          turn_bytes <= 12'd0;
        end else begin
          turn_bytes <= turn_sum[11:0];
        end
      end

      if (issue_end) begin
        end_pending <= 1'b0;
        frame_open <= 1'b0;
      end
    end
  end

  // command credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(COMMAND_CREDITS);
    end else begin
      credits <= credits - {2'd0, issue} + {2'd0, credit_return};
    end
  end

  // command register
  logic [1:0] lane_number;
  assign lane_number = {lane_select[3] | lane_select[2], lane_select[3] | lane_select[1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      cmd_kind <= CMD_HEADER;
      cmd_lane <= 2'd0;
    end else begin
      cmd_valid <= issue;
      if (issue) begin
        cmd_kind <= issue_end ? CMD_END : (issue_header ? CMD_HEADER : CMD_BLOCK);
        cmd_lane <= lane_number;
      end
    end
  end

endmodule
