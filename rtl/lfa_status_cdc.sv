// Status crossing from clk to pclk. The core collects per-lane error events and counts finished frames, and
// the APB side keeps a four-phase snapshot handshake running. At each request the core hands over what it
// has collected since the last one and starts again from zero. The APB side reads the snapshot registers
// only in the cycle it sees the synchronized acknowledge, and the core leaves them alone until then.
// A core reset clears the acknowledge without the APB side knowing, so after it the core answers only once
// it has seen the request low, and the APB side withdraws a request that is still unanswered.
module lfa_status_cdc
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic [NUM_LANES-1:0] lane_seq_error,
  input  logic frame_done,

  input  logic pclk,
  input  logic apb_reset_n,
  output logic snapshot_valid,
  output logic [NUM_LANES-1:0] snapshot_errors,
  output logic [31:0] snapshot_frames
);

  logic request;
  logic acknowledge;
  logic armed;
  logic request_sync;
  logic acknowledge_sync;
  logic armed_sync;

  // lane status edge registers
  logic [NUM_LANES-1:0] seq_error_q;
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      seq_error_q <= '0;
    end else begin
      seq_error_q <= lane_seq_error;
    end
  end

  // core side
  // The request synchronizer resets high, so that its reset value never arms the core.
  lfa_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk(clk),
    .rst_n(core_reset_n),
    .d(request),
    .q(request_sync)
  );

  // The frame count is kept as two 16-bit halves with the carry between them registered, to keep a
  // 32-bit carry chain out of the clk domain. A carry still pending at capture goes along with the snapshot.
  logic capture;
  logic [NUM_LANES-1:0] error_events;
  logic [15:0] frames_low;
  logic [15:0] frames_high;
  logic low_wrap;
  assign capture = request_sync && !acknowledge && armed;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
      error_events <= '0;
      frames_low <= '0;
      frames_high <= '0;
      low_wrap <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (!request_sync) begin
        armed <= 1'b1;
      end

      error_events <= (capture ? '0 : error_events) | seq_error_q;

      low_wrap <= !capture && frame_done && frames_low == 16'hFFFF;
      if (capture) begin
        frames_low <= {15'd0, frame_done};
        frames_high <= '0;
      end else begin
        frames_low <= frames_low + {15'd0, frame_done};
        frames_high <= frames_high + {15'd0, low_wrap};
      end
    end
  end

  // The snapshot registers have no reset, so a core reset cannot change them while the APB side reads.
  logic [15:0] snapshot_low;
  logic [15:0] snapshot_high;
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_errors <= error_events;
      snapshot_low <= frames_low;
      snapshot_high <= frames_high + {15'd0, low_wrap};
    end
  end

  assign snapshot_frames = {snapshot_high, snapshot_low};

  // APB side
  lfa_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_acknowledge (
    .clk(pclk),
    .rst_n(apb_reset_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  lfa_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_armed (
    .clk(pclk),
    .rst_n(apb_reset_n),
    .d(armed),
    .q(armed_sync)
  );

  // The synchronized armed can still be high when the core has just been reset, so the core may already
  // have answered a request that is then withdrawn. Its acknowledge reaches this side within two edges of the
  // withdrawal, so no new request is raised before then, and a late acknowledge is read as a snapshot.
  logic [1:0] holdoff;
  logic       withdrawn;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      holdoff <= 2'd0;
      withdrawn <= 1'b0;
    end else if (!request && !acknowledge_sync && armed_sync && holdoff == 2'd0) begin
      request <= 1'b1;
      withdrawn <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (request && !armed_sync) begin
      request <= 1'b0;
      holdoff <= 2'd2;
      withdrawn <= 1'b1;
    end else begin
      if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
      if (acknowledge_sync) begin
        withdrawn <= 1'b0;
      end
    end
  end

  assign snapshot_valid = (request || withdrawn) && acknowledge_sync;

endmodule
