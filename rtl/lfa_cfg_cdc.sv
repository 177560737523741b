// Configuration crossing from pclk to clk. The APB side copies CONFIG and DICT_ID into a hold register and
// raises a request, and the core loads the held bits once the synchronized request is high and answers with
// an acknowledge (four-phase). A write during a copy marks the configuration dirty, and a further copy
// follows once the handshake has returned to idle. After every core reset the core asks for a copy by need,
// and it answers only once it has seen the request low, because the reset cleared its acknowledge without the
// APB side knowing. The APB side withdraws a request that is still unanswered and copies again.
module lfa_cfg_cdc (
  input  logic pclk,
  input  logic apb_reset_n,
  input  logic apb_dict_enable,
  input  logic [1:0] apb_block_max,
  input  logic [31:0] apb_dict_id,
  input  logic apb_config_written,
  output logic apb_config_busy,

  input  logic clk,
  input  logic core_reset_n,
  output logic dict_enable,
  output logic [1:0] block_max,
  output logic [31:0] dict_id,
  output logic config_load,
  output logic ingest_en
);

  logic request;
  logic acknowledge;
  logic need;
  logic armed;
  logic request_sync;
  logic acknowledge_sync;
  logic need_sync;
  logic armed_sync;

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
  ) u_sync_need (
    .clk(pclk),
    .rst_n(apb_reset_n),
    .d(need),
    .q(need_sync)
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

  logic dirty;
  logic start_copy;
  logic [1:0] holdoff;
  logic [34:0] hold_config;
  assign start_copy = !request && !acknowledge_sync && armed_sync && holdoff == 2'd0 && (dirty || need_sync);

  // The hold register has no reset, because the core reads it only while the request is high.
  always_ff @(posedge pclk) begin
    if (start_copy) begin
      hold_config <= {apb_dict_id, apb_block_max, apb_dict_enable};
    end
  end

  // dirty is set at reset, so that an APB reset alone sends the reset values to the core
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      holdoff <= 2'd0;
      dirty <= 1'b1;
    end else begin
      if (start_copy) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end else if (request && !armed_sync) begin
        request <= 1'b0;
      end

      // The core may have loaded a copy that is then withdrawn, and its acknowledge reaches this side within
      // two edges, so the next copy waits for them.
      if (request && !acknowledge_sync && !armed_sync) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
      if (start_copy) begin
        dirty <= apb_config_written;
      end else if (apb_config_written) begin
        dirty <= 1'b1;
      end
    end
  end

  assign apb_config_busy = dirty || need_sync || (request && !acknowledge_sync) || holdoff != 2'd0;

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

  assign config_load = request_sync && !acknowledge && armed;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
      need <= 1'b1;
      ingest_en <= 1'b0;
      dict_enable <= 1'b0;
      block_max <= 2'd0;
      dict_id <= '0;
    end else begin
      if (config_load) begin
        acknowledge <= 1'b1;
        need <= 1'b0;
        ingest_en <= 1'b1;
        {dict_id, block_max, dict_enable} <= hold_config;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (!request_sync) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
