// APB slave and register file. Every response is a register, so pready rises in the cycle after the setup
// phase and the slave has zero wait states. A transfer whose access phase meets pready low (only right after
// reset) is answered one cycle later. Status and frame count arrive as snapshots from the core.
module lfa_apb (
  input  logic pclk,
  input  logic reset_n,

  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  output logic dict_enable,
  output logic [1:0] block_max,
  output logic [31:0] dict_id,
  output logic config_written,
  input  logic config_busy,

  input  logic snapshot_valid,
  input  logic [3:0] snapshot_errors,
  input  logic [31:0] snapshot_frames
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_DICT_ID = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4601;

  logic [3:0] status_errors;
  logic [31:0] frame_count;

  // address decode
  logic [31:0] read_value;
  logic mapped;
  logic writable;
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b1;
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        writable = 1'b0;
      end
      ADDR_CONFIG: begin
        read_value = {26'd0, block_max, 3'd0, dict_enable};
      end
      ADDR_DICT_ID: begin
        read_value = dict_id;
      end
      ADDR_STATUS: begin
        read_value = {23'd0, config_busy, 4'd0, status_errors};
      end
      ADDR_FRAME_COUNT: begin
        read_value = frame_count;
        writable = 1'b0;
      end
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  logic access_error;
  logic respond;
  assign access_error = pwrite ? !writable : !mapped;
  assign respond = psel && !pready;

  // response registers
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= respond;
      pslverr <= respond && access_error;
      prdata <= (respond && !pwrite && mapped) ? read_value : '0;
    end
  end

  // register writes
  logic write_done;
  assign write_done = psel && penable && pready && pwrite && writable;
  assign config_written = write_done && (paddr == ADDR_CONFIG || paddr == ADDR_DICT_ID);

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      dict_enable <= 1'b0;
      block_max <= 2'd0;
      dict_id <= '0;
    end else if (write_done) begin
      if (paddr == ADDR_CONFIG) begin
        dict_enable <= pwdata[0];
        block_max <= pwdata[5:4];
      end
      if (paddr == ADDR_DICT_ID) begin
        dict_id <= pwdata;
      end
    end
  end

  // A snapshot that sets an error bit wins over a write of 1 to it in the same cycle, so no event is lost.
  logic [3:0] clear_mask;
  logic [3:0] new_errors;
  assign clear_mask = (write_done && paddr == ADDR_STATUS) ? pwdata[3:0] : 4'd0;
  assign new_errors = snapshot_valid ? snapshot_errors : 4'd0;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      status_errors <= 4'd0;
    end else begin
      status_errors <= (status_errors & ~clear_mask) | new_errors;
    end
  end

  // frame count, accumulated from the snapshots
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else if (snapshot_valid) begin
      frame_count <= frame_count + snapshot_frames;
    end
  end

endmodule
