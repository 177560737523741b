// Issued input description, delayed to meet its row at the crossbar and the funnel
module lfa_pack_sideband
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic [NUM_LANES-1:0] issue_lane,
  input  logic issue_field,
  input  logic [31:0] issue_data,
  input  logic [4:0] issue_fill,
  input  logic issue_emit,
  input  logic issue_last,
  input  logic [5:0] issue_bytes,

  output logic select_valid,
  output logic [NUM_LANES-1:0] lane_select,
  output logic field_select,
  output logic [31:0] field_data,

  output logic pack_valid,
  output logic [4:0] pack_fill,
  output logic pack_emit,
  output logic pack_last,
  output logic [5:0] pack_bytes
);

  // The issue register is edge 0, so five stages here bring the input to edge 5
  localparam int STAGES = 5;

  // control stages
  logic [STAGES:1] valid;
  logic [STAGES:1][NUM_LANES-1:0] lane;
  logic [STAGES:1] field;
  logic [STAGES:1][4:0] fill;
  logic [STAGES:1] emit;
  logic [STAGES:1] last;
  logic [STAGES:1][5:0] bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      lane <= '0;
      field <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], issue_valid};
      lane <= {lane[STAGES-1:1], issue_lane};
      field <= {field[STAGES-1:1], issue_field};
    end
  end

  always_ff @(posedge clk) begin
    fill <= {fill[STAGES-1:1], issue_fill};
    emit <= {emit[STAGES-1:1], issue_emit};
    last <= {last[STAGES-1:1], issue_last};
    bytes <= {bytes[STAGES-1:1], issue_bytes};
  end

  // field data stages, loaded only for a field
  wire [STAGES:1][31:0] data;

  genvar stage;

  for (stage = 1; stage <= STAGES; stage++) begin : g_data
    logic data_clk;
    logic [31:0] stage_data;

    if (stage == 1) begin : g_first
      lfa_clock_gate u_data_gate (
        .clk(clk),
        .enable(issue_field),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        stage_data <= issue_data;
      end
    end else begin : g_next
      lfa_clock_gate u_data_gate (
        .clk(clk),
        .enable(field[stage-1]),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        stage_data <= data[stage-1];
      end
    end

    assign data[stage] = stage_data;
  end

  // crossbar selects (edge 6)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      lane_select <= '0;
      field_select <= 1'b0;
    end else begin
      select_valid <= valid[STAGES];
      lane_select <= lane[STAGES];
      field_select <= field[STAGES];
    end
  end

  logic field_clk;

  lfa_clock_gate u_field_gate (
    .clk(clk),
    .enable(field[STAGES]),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_data <= data[STAGES];
  end

  // funnel controls (edges 6 and 7)
  logic [4:0] control_fill;
  logic control_emit;
  logic control_last;
  logic [5:0] control_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    control_fill <= fill[STAGES];
    control_emit <= emit[STAGES];
    control_last <= last[STAGES];
    control_bytes <= bytes[STAGES];
    pack_fill <= control_fill;
    pack_emit <= control_emit;
    pack_last <= control_last;
    pack_bytes <= control_bytes;
  end

endmodule
