// ----------------------------------------------------------------------
// reset_x_lane_tb.v       four-state reset test of the lane partition
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module reset_x_lane_tb;

  localparam RESET_CYCLES = 4;
  localparam FIRST_CHECK  = 12;
  localparam LAST_CHECK   = 8 + 8 * 12;

  // ====================================================================
  // Partition
  // ====================================================================

  reg          lclk = 1'b0;
  reg          rst_n;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in;
  reg          slc_vld;
  reg  [95:0]  slc_dec;
  reg  [287:0] slc_err;
  reg          cfg_req;
  reg          cfg_we;
  reg  [6:0]   cfg_addr;
  reg  [31:0]  cfg_wdata;
  reg  [63:0]  gt_rdata;
  wire [7:0]   afe_pi;
  wire [7:0]   afe_bl;
  wire [7:0]   afe_tap;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire         gt_ce;
  wire [6:0]   gt_addr;
  wire         mon_vld;
  wire [63:0]  mon_data;
  wire [15:0]  scan_out;

  cdr_lane dut (.*);

  `include "clock_sources.vh"

  // Lane clock, 903 ps
  always begin
    #452 lclk = 1'b1;
    #451 lclk = 1'b0;
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  integer edge_count = 0;
  integer released_at = -1;
  integer word;
  integer x_count = 0;
  integer checked = 0;

  task random_inputs;
    begin
      slc_vld = $random;
      for (word = 0; word < 3; word = word + 1)
        slc_dec[32 * word +: 32] = $random;
      for (word = 0; word < 9; word = word + 1)
        slc_err[32 * word +: 32] = $random;
      gt_rdata  = {$random, $random};
      cfg_we    = $random;
      cfg_addr  = $random;
      cfg_wdata = $random;
    end
  endtask

  always @(posedge lclk)
    edge_count <= edge_count + 1;

  // Unknown inputs before reset; the request is held low from the reset on
  initial begin
    $display("checked always: afe_pi afe_bl afe_tap cfg_ack gt_ce mon_vld");
    $display("checked while qualified: cfg_rdata (cfg_ack) gt_addr (gt_ce) mon_data (mon_vld)");
    $display("not checked: scan_out (shift mode only)");
    {rst_n, scan_in, slc_vld, slc_dec, slc_err, cfg_req, cfg_we, cfg_addr, cfg_wdata, gt_rdata} = 'x;
    repeat (6) @(posedge lclk);
    #200;
    rst_n   = 1'b0;
    cfg_req = 1'b0;
    slc_vld = 1'b0;
    repeat (RESET_CYCLES) @(posedge lclk);
    #300;
    rst_n = 1'b1;
    released_at = edge_count;
    forever begin
      @(posedge lclk);
      #100;
      random_inputs;
    end
  end

  // ====================================================================
  // Output check
  // ====================================================================

  // Outputs are sampled 100 ps before each edge. Edge k0 is the first
  // rising edge after the release; the check runs from k0+12.
  `define CHECK(signal, qualifier) \
    if (^signal === 1'bx && qualifier !== 1'b0) begin \
      $display("X %-10s k0+%0d %b", `"signal`", edge_count - released_at - 1, signal); \
      x_count = x_count + 1; \
    end

  always @(posedge lclk) begin
    #803;
    if (released_at >= 0 && edge_count - released_at - 1 >= FIRST_CHECK) begin
      checked = checked + 1;
      `CHECK(afe_pi,    1'b1)
      `CHECK(afe_bl,    1'b1)
      `CHECK(afe_tap,   1'b1)
      `CHECK(cfg_ack,   1'b1)
      `CHECK(gt_ce,     1'b1)
      `CHECK(mon_vld,   1'b1)
      `CHECK(cfg_rdata, cfg_ack)
      `CHECK(gt_addr,   gt_ce)
      `CHECK(mon_data,  mon_vld)
      if (edge_count - released_at - 1 >= LAST_CHECK) begin
        $display("checked k0+%0d to k0+%0d, %0d edges, %0d unknown outputs", FIRST_CHECK, LAST_CHECK, checked, x_count);
        $display("RESET X %s", x_count == 0 ? "PASS" : "FAIL");
        $finish;
      end
    end
  end

endmodule
