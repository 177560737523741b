// Four-state reset check of oxpecker_lfa under Icarus
`timescale 1ns / 100fs

module oxpecker_lfa_xcheck_tb;
  import lfa_pkg::*;

  localparam real CLK_PERIOD_NS = 0.9596;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_PCLK_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // clocks and resets
  // pclk starts a third of a period late, so that its edges never meet clk's. With +pclk_start_ns=N it
  // starts N ns later still, so the core leaves reset while the APB side has not yet seen its own.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int pclk_start_ns = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    void'($value$plusargs("pclk_start_ns=%d", pclk_start_ns));
    #(PCLK_PERIOD_NS / 3.0 + pclk_start_ns);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
  end

  // matcher ports
  logic [3:0]  raw_valid;
  logic [3:0]  raw_ready;
  logic [63:0] raw_data [4];
  logic [3:0]  raw_bytes [4];
  logic [3:0]  raw_last;
  logic [3:0]  raw_frame_end;
  logic [3:0]  seq_valid;
  logic [3:0]  seq_ready;
  logic [47:0] seq_data [4];
  logic [3:0]  seq_last;

  // egress, APB and scan
  logic         eg_valid;
  logic         eg_ready;
  logic [255:0] eg_data;
  logic [5:0]   eg_bytes;
  logic         eg_last;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [ALL_SCAN_CHAINS-1:0] scan_in;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  oxpecker_lfa dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .m0_raw_valid(raw_valid[0]),
    .m0_raw_ready(raw_ready[0]),
    .m0_raw_data(raw_data[0]),
    .m0_raw_bytes(raw_bytes[0]),
    .m0_raw_last(raw_last[0]),
    .m0_raw_frame_end(raw_frame_end[0]),
    .m0_seq_valid(seq_valid[0]),
    .m0_seq_ready(seq_ready[0]),
    .m0_seq_data(seq_data[0]),
    .m0_seq_last(seq_last[0]),
    .m1_raw_valid(raw_valid[1]),
    .m1_raw_ready(raw_ready[1]),
    .m1_raw_data(raw_data[1]),
    .m1_raw_bytes(raw_bytes[1]),
    .m1_raw_last(raw_last[1]),
    .m1_raw_frame_end(raw_frame_end[1]),
    .m1_seq_valid(seq_valid[1]),
    .m1_seq_ready(seq_ready[1]),
    .m1_seq_data(seq_data[1]),
    .m1_seq_last(seq_last[1]),
    .m2_raw_valid(raw_valid[2]),
    .m2_raw_ready(raw_ready[2]),
    .m2_raw_data(raw_data[2]),
    .m2_raw_bytes(raw_bytes[2]),
    .m2_raw_last(raw_last[2]),
    .m2_raw_frame_end(raw_frame_end[2]),
    .m2_seq_valid(seq_valid[2]),
    .m2_seq_ready(seq_ready[2]),
    .m2_seq_data(seq_data[2]),
    .m2_seq_last(seq_last[2]),
    .m3_raw_valid(raw_valid[3]),
    .m3_raw_ready(raw_ready[3]),
    .m3_raw_data(raw_data[3]),
    .m3_raw_bytes(raw_bytes[3]),
    .m3_raw_last(raw_last[3]),
    .m3_raw_frame_end(raw_frame_end[3]),
    .m3_seq_valid(seq_valid[3]),
    .m3_seq_ready(seq_ready[3]),
    .m3_seq_data(seq_data[3]),
    .m3_seq_last(seq_last[3]),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_bytes(eg_bytes),
    .eg_last(eg_last),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // inputs unknown during reset
  // Only the clocks, the resets and scan_en are known. Every other input may be anything while its port
  // is in reset, and afterwards every payload that no transfer uses stays unknown.
  initial begin
    scan_en = 1'b0;
    scan_in = 'x;
    raw_valid = 'x;
    raw_last = 'x;
    raw_frame_end = 'x;
    seq_valid = 'x;
    seq_last = 'x;
    for (int port = 0; port < 4; port++) begin
      raw_data[port] = 'x;
      raw_bytes[port] = 'x;
      seq_data[port] = 'x;
    end
    eg_ready = 1'bx;
    apb_paddr = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_pwdata = 'x;
  end

  // core reset, then idle matchers and a ready egress
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_edges <= core_low_edges + 1;
    end else if (core_low_edges >= RESET_CYCLES) begin
      core_high_edges <= core_high_edges + 1;
    end
  end

  initial begin
    wait (core_low_edges == RESET_CYCLES);
    @(negedge clk);
    raw_valid = '0;
    seq_valid = '0;
    eg_ready = 1'b1;
    rst_n = 1'b1;
  end

  // APB reset, then an idle bus
  int apb_low_edges = 0;
  int apb_high_edges = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_low_edges <= apb_low_edges + 1;
    end else if (apb_low_edges >= RESET_CYCLES) begin
      apb_high_edges <= apb_high_edges + 1;
    end
  end

  initial begin
    wait (apb_low_edges == RESET_CYCLES);
    @(negedge pclk);
    apb_psel = 1'b0;
    presetn = 1'b1;
  end

  // unknown control outputs
  int unknown_samples = 0;

  task automatic check_known(input string name, input logic [31:0] value, input int width, input string clock,
                             input int edge_count);
    string bits;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        bits = $sformatf("%b", value);
        $display("xcheck: %s is %s after %s edge %0d (%0.1f ns)", name, bits.substr(32 - width, 31), clock,
                 edge_count, $realtime);
      end
    end
  endtask

  // E5 is the fifth clk edge that samples rst_n low, and outputs are sampled half a cycle after each edge
  int core_samples = 0;

  always @(negedge clk) begin
    int edge_count;
    edge_count = core_low_edges + core_high_edges;
    if (core_low_edges >= 5) begin
      core_samples++;
      for (int port = 0; port < 4; port++) begin
        check_known($sformatf("m%0d_raw_ready", port), raw_ready[port], 1, "clk", edge_count);
        check_known($sformatf("m%0d_seq_ready", port), seq_ready[port], 1, "clk", edge_count);
      end
      check_known("eg_valid", eg_valid, 1, "clk", edge_count);
      check_known("eg_last", eg_last, 1, "clk", edge_count);
      check_known("eg_bytes", eg_bytes, 6, "clk", edge_count);
    end
  end

  // P3 is the third pclk edge that samples presetn low
  int apb_samples = 0;

  always @(negedge pclk) begin
    int edge_count;
    edge_count = apb_low_edges + apb_high_edges;
    if (apb_low_edges >= 3) begin
      apb_samples++;
      check_known("apb_pready", apb_pready, 1, "pclk", edge_count);
      check_known("apb_pslverr", apb_pslverr, 1, "pclk", edge_count);
      check_known("apb_prdata", apb_prdata, 32, "pclk", edge_count);
    end
  end

  // The ready outputs rise only once the configuration copy has reached the core. A run in which they
  // never rise has not reached normal operation, so it fails even when every sample was known.
  int ready_edge = -1;

  always @(posedge clk) begin
    if (ready_edge < 0 && raw_ready === 4'hF && seq_ready === 4'hF) begin
      ready_edge = core_high_edges;
    end
  end

  // register reads at the end, each a setup and an access phase
  logic [11:0] read_addresses [6] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014};
  int read_failures = 0;

  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 8);
    if (apb_pready !== 1'b1) begin
      read_failures++;
      $display("xcheck: read of %h got no apb_pready in 8 cycles", address);
    end
    $display("xcheck: read %h = %h, pslverr %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'bx;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
  endtask

  initial begin
    wait (apb_high_edges == IDLE_PCLK_CYCLES);
    for (int index = 0; index < 6; index++) begin
      apb_read(read_addresses[index]);
    end
    repeat (4) @(posedge pclk);
    @(negedge pclk);

    $display("xcheck: %0d clk samples from E5 and %0d pclk samples from P3", core_samples, apb_samples);
    if (ready_edge >= 0) begin
      $display("xcheck: all matcher ready outputs high from clk edge %0d after the core reset", ready_edge);
    end else begin
      $display("xcheck: the matcher ready outputs never rose after the core reset");
    end
    if (unknown_samples == 0 && read_failures == 0 && ready_edge >= 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d reads without pready", unknown_samples, read_failures);
    end
    $finish;
  end

endmodule
