// ----------------------------------------------------------------------
// cdr_quad_hold_tb.sv     bench of the SRAM holding registers' reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module cdr_quad_hold_tb;

  localparam int  LANES   = 4;
  localparam real RCLK_NS = 10.0;
  localparam real FCLK_NS = 1.0;

  localparam logic [9:0] A_GAIN = 10'h100;
  localparam logic [9:0] A_MON  = 10'h200;

  // ====================================================================
  // Ports
  // ====================================================================

  logic [LANES-1:0] lclk;
  logic [LANES-1:0] l_rst_n;
  logic [7:0]       afe_pi  [LANES];
  logic [7:0]       afe_bl  [LANES];
  logic [7:0]       afe_tap [LANES];

  logic         fclk      = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [543:0] nb_in     = '0;
  logic [543:0] nb_out;

  logic         rclk      = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         rp_req    = 1'b0;
  logic         rp_we     = 1'b0;
  logic [11:0]  rp_addr   = '0;
  logic [31:0]  rp_wdata  = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;

  logic         scan_clk  = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [72:0]  scan_in   = '0;
  logic [72:0]  scan_out;

  cdr_quad dut (
    .lclk0 (lclk[0]), .l0_rst_n (l_rst_n[0]),
    .l0_slc_dec ('0), .l0_slc_err ('0), .l0_slc_vld (1'b0),
    .l0_afe_pi (afe_pi[0]), .l0_afe_bl (afe_bl[0]), .l0_afe_tap (afe_tap[0]),
    .lclk1 (lclk[1]), .l1_rst_n (l_rst_n[1]),
    .l1_slc_dec ('0), .l1_slc_err ('0), .l1_slc_vld (1'b0),
    .l1_afe_pi (afe_pi[1]), .l1_afe_bl (afe_bl[1]), .l1_afe_tap (afe_tap[1]),
    .lclk2 (lclk[2]), .l2_rst_n (l_rst_n[2]),
    .l2_slc_dec ('0), .l2_slc_err ('0), .l2_slc_vld (1'b0),
    .l2_afe_pi (afe_pi[2]), .l2_afe_bl (afe_bl[2]), .l2_afe_tap (afe_tap[2]),
    .lclk3 (lclk[3]), .l3_rst_n (l_rst_n[3]),
    .l3_slc_dec ('0), .l3_slc_err ('0), .l3_slc_vld (1'b0),
    .l3_afe_pi (afe_pi[3]), .l3_afe_bl (afe_bl[3]), .l3_afe_tap (afe_tap[3]),
    .fclk (fclk), .fab_rst_n (fab_rst_n), .nb_in (nb_in), .nb_out (nb_out),
    .rclk (rclk), .reg_rst_n (reg_rst_n),
    .rp_req (rp_req), .rp_we (rp_we), .rp_addr (rp_addr), .rp_wdata (rp_wdata),
    .rp_ack (rp_ack), .rp_rdata (rp_rdata),
    .scan_clk (scan_clk), .scan_en (scan_en), .test_mode (test_mode),
    .scan_in (scan_in), .scan_out (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  real lclk_ns = 0.903;
  int  fail_count = 0;

  // A lane clock stops low once its lane has been checked
  bit  lane_clock_on [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
  real lane_offset   [LANES] = '{0.0, 0.213, 0.461, 0.688};

  for (genvar i = 0; i < LANES; i++) begin : g_clock
    initial begin
      lclk[i] = 1'b0;
      #(lane_offset[i]);
      forever begin
        wait (lane_clock_on[i]);
        #(lclk_ns / 2.0) lclk[i] = 1'b1;
        #(lclk_ns / 2.0) lclk[i] = 1'b0;
      end
    end
  end

  initial begin
    #1.31;
    forever #(RCLK_NS / 2.0) rclk = ~rclk;
  end

  // fclk runs through the power-on reset only
  bit fclk_on = 1'b1;
  initial begin
    #0.37;
    while (fclk_on) begin
      #(FCLK_NS / 2.0) fclk = 1'b1;
      #(FCLK_NS / 2.0) fclk = 1'b0;
    end
  end

  // ====================================================================
  // Register port
  // ====================================================================

  function automatic void fail(string message);
    $display("BENCH FAIL %0.3f ns %s", $realtime, message);
    fail_count++;
  endfunction

  // One four-phase access; host inputs change on the falling rclk edge
  task automatic access(input int l, input bit we, input logic [9:0] addr,
                        input logic [31:0] wdata, output logic [31:0] rdata);
    realtime start;
    @(negedge rclk);
    rp_req   = 1'b1;
    rp_we    = we;
    rp_addr  = {2'(l), addr};
    rp_wdata = wdata;
    start    = $realtime;
    while (!rp_ack) begin
      @(posedge rclk);
      if ($realtime - start > 3000.0) begin
        fail($sformatf("lane %0d address %03h: no acknowledge in 3 us", l, addr));
        break;
      end
    end
    rdata = rp_rdata;
    if (we && rdata !== '0)
      fail($sformatf("lane %0d address %03h: rp_rdata = %08h with a write's acknowledge, expected 0",
                     l, addr, rdata));
    @(negedge rclk);
    rp_req = 1'b0;
    start  = $realtime;
    while (rp_ack) begin
      @(posedge rclk);
      if ($realtime - start > 3000.0) begin
        fail($sformatf("lane %0d address %03h: acknowledge held 3 us after the request fell", l, addr));
        break;
      end
    end
  endtask

  task automatic write(int l, logic [9:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(l, 1'b1, addr, data, unused);
  endtask

  task automatic read_word(int l, logic [9:0] addr, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    access(l, 1'b0, addr & ~10'h1, 32'd0, low);
    access(l, 1'b0, addr | 10'h1, 32'd0, high);
    word = {high, low};
  endtask

  task automatic expect_word(int l, logic [9:0] addr, logic [63:0] expected, string after);
    logic [63:0] word;
    string       sram;
    if (addr[9])
      sram = "monitor";
    else
      sram = "gain";
    read_word(l, addr, word);
    if (word !== expected)
      fail($sformatf("lane %0d %s entry %02h read %016h %s, expected %016h",
                     l, sram, addr[9] ? addr[8:1] : {1'b0, addr[7:1]}, word, after, expected));
  endtask

  // Half 1 read alone, with no read of half 0 since the last reset
  task automatic expect_half_1(int l, logic [9:0] addr, string since);
    logic [31:0] high;
    string       sram;
    if (addr[9])
      sram = "monitor";
    else
      sram = "gain";
    access(l, 1'b0, addr | 10'h1, 32'd0, high);
    if (high !== 32'd0)
      fail($sformatf("lane %0d %s entry %02h half 1 read alone %s: %08h, expected 0",
                     l, sram, addr[9] ? addr[8:1] : {1'b0, addr[7:1]}, since, high));
  endtask

  function automatic logic [31:0] random_word();
    return {16'($urandom_range(65535, 1)), 16'($urandom_range(65535, 0))};
  endfunction

  // Lane reset of 6 lclk cycles, then the 12 running cycles that
  // specification section 3.1 asks after the release
  task automatic lane_reset(int l);
    @(negedge lclk[l]);
    l_rst_n[l] = 1'b0;
    repeat (6) @(negedge lclk[l]);
    l_rst_n[l] = 1'b1;
    repeat (16) @(negedge lclk[l]);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    logic [9:0]  base;
    logic [31:0] low;
    logic [31:0] high;
    bit          monitor;
    int          monitor_first = 0;
    int          seed;

    if ($value$plusargs("period_ns=%f", lclk_ns))
      ;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    l_rst_n = '0;

    // Power-on: every reset asserted from the start with its clock
    // running, reg_rst_n for 6 rclk cycles, the lane resets released after
    // it (specification section 3.1)
    repeat (6) @(posedge rclk);
    @(negedge rclk);
    reg_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    for (int l = 0; l < LANES; l++)
      l_rst_n[l] = 1'b1;
    repeat (2) @(posedge rclk);
    fclk_on = 1'b0;

    if ($value$plusargs("monitor_first=%d", monitor_first))
      ;

    // Each lane alone; the others' clocks are stopped low. The holding
    // registers are shared by both SRAMs of a lane, so only the SRAM taken
    // first sees the power-on case; +monitor_first=1 takes the monitor SRAM
    // first.
    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n < LANES; n++)
        lane_clock_on[n] = n == l;
      repeat (4) @(negedge lclk[l]);
      for (int turn = 0; turn < 2; turn++) begin
        monitor = (turn == 1) ^ (monitor_first != 0);
        base    = monitor ? (A_MON | 10'h0A2) : (A_GAIN | 10'h0E2);

        // 1, 2. The lane's first accesses since power-on
        if (turn == 0) begin
          expect_half_1(l, base, "since power-on");
          high = random_word();
          write(l, base | 10'h1, high);
          expect_word(l, base, {high, 32'd0}, "after a half-1 write alone since power-on");
        end

        // 3. Both halves
        low  = random_word();
        high = random_word();
        write(l, base, low);
        write(l, base | 10'h1, high);
        expect_word(l, base, {high, low}, "after half 0 then half 1");

        // 4, 5. Half 0, a lane reset, then half 1 read and written. The
        //       read of step 3 left a nonzero half 1 in the read holding
        //       register.
        low  = random_word();
        write(l, base, low);
        lane_reset(l);
        expect_half_1(l, base, $sformatf("after a read of half 0 with half 1 %08h, and a lane reset", high));
        high = random_word();
        write(l, base | 10'h1, high);
        expect_word(l, base, {high, 32'd0}, $sformatf("after half 0 %08h, a lane reset and half 1", low));
      end
    end

    $display("test holding seed %0d monitor_first %0d: %0.0f ns simulated, %0d failures",
             seed, monitor_first, $realtime, fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  end

  // Watchdog
  initial begin
    #100000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
