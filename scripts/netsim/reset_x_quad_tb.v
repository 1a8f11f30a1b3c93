// ----------------------------------------------------------------------
// reset_x_quad_tb.v       four-state reset test of the quad top
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module reset_x_quad_tb;

  localparam LANE_CYCLES      = 4;
  localparam REGISTER_CYCLES  = 4;
  localparam LANE_FIRST_CHECK = 12;
  localparam PORT_FIRST_CHECK = 4;
  localparam LAST_CHECK       = 16;

  // ====================================================================
  // Top
  // ====================================================================

  reg          lclk0 = 1'b0;
  reg          lclk1 = 1'b0;
  reg          lclk2 = 1'b0;
  reg          lclk3 = 1'b0;
  reg          fclk = 1'b0;
  reg          rclk = 1'b0;
  reg          scan_clk = 1'b0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [72:0]  scan_in;
  reg          fab_rst_n;
  reg          reg_rst_n;
  reg  [543:0] nb_in;
  reg          rp_req;
  reg          rp_we;
  reg  [11:0]  rp_addr;
  reg  [31:0]  rp_wdata;
  wire         rp_ack;
  wire [31:0]  rp_rdata;
  wire [543:0] nb_out;
  wire [72:0]  scan_out;

  `define LANE_PORTS(i) \
    reg          l``i``_rst_n; \
    reg          l``i``_slc_vld; \
    reg  [95:0]  l``i``_slc_dec; \
    reg  [287:0] l``i``_slc_err; \
    wire [7:0]   l``i``_afe_pi; \
    wire [7:0]   l``i``_afe_bl; \
    wire [7:0]   l``i``_afe_tap;

  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)

  cdr_quad dut (.*);

  `include "clock_sources.vh"

  // ====================================================================
  // Clocks
  // ====================================================================

  // Lane clocks of 903 ps at unrelated phases
  `define LANE_CLOCK(i, phase) \
    initial begin \
      #(phase); \
      forever begin \
        #452 lclk``i = 1'b1; \
        #451 lclk``i = 1'b0; \
      end \
    end

  `LANE_CLOCK(0, 0)
  `LANE_CLOCK(1, 211)
  `LANE_CLOCK(2, 397)
  `LANE_CLOCK(3, 613)

  always #500 fclk = ~fclk;
  always #5000 rclk = ~rclk;

  // ====================================================================
  // Stimulus
  // ====================================================================

  localparam ASSERT_AT = 20000;

  integer x_count = 0;
  integer word;

  initial begin
    $display("checked always: l0-3_afe_pi l0-3_afe_bl l0-3_afe_tap rp_ack rp_rdata nb_out");
    $display("not checked: scan_out (shift mode only)");
    {scan_in, fab_rst_n, reg_rst_n, nb_in, rp_req, rp_we, rp_addr, rp_wdata} = 'x;
    #(ASSERT_AT);
    fab_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rp_req    = 1'b0;
    repeat (REGISTER_CYCLES) @(posedge rclk);
    #3000;
    reg_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  end

  // Register port and neighbor's bus data after their release
  always @(posedge rclk) begin
    #2000;
    if (reg_rst_n === 1'b1) begin
      rp_we    = $random;
      rp_addr  = $random;
      rp_wdata = $random;
    end
  end

  always @(posedge fclk) begin
    #100;
    if (fab_rst_n === 1'b1)
      for (word = 0; word < 17; word = word + 1)
        nb_in[32 * word +: 32] = $random;
  end

  // Edge k0 of a domain is its first rising edge after the release. The
  // outputs are sampled 100 ps before the next edge.
  `define CHECK(signal, edge_index) \
    if (^signal === 1'bx) begin \
      $display("X %-12s k0+%0d %b", `"signal`", edge_index, signal); \
      x_count = x_count + 1; \
    end

  // Each lane reset lasts its own minimum, or with +lanes_after_register
  // until the register port's release.
  `define LANE_TEST(i) \
    integer lane``i``_edges = 0; \
    integer lane``i``_released = -1; \
    integer lane``i``_word; \
    initial begin \
      {l``i``_rst_n, l``i``_slc_vld, l``i``_slc_dec, l``i``_slc_err} = 'x; \
      #(ASSERT_AT); \
      l``i``_rst_n = 1'b0; \
      l``i``_slc_vld = 1'b0; \
      if ($test$plusargs("lanes_after_register")) \
        wait (reg_rst_n === 1'b1); \
      else \
        repeat (LANE_CYCLES) @(posedge lclk``i); \
      #300; \
      l``i``_rst_n = 1'b1; \
      lane``i``_released = lane``i``_edges; \
      forever begin \
        @(posedge lclk``i); \
        #100; \
        l``i``_slc_vld = $random; \
        for (lane``i``_word = 0; lane``i``_word < 3; lane``i``_word = lane``i``_word + 1) \
          l``i``_slc_dec[32 * lane``i``_word +: 32] = $random; \
        for (lane``i``_word = 0; lane``i``_word < 9; lane``i``_word = lane``i``_word + 1) \
          l``i``_slc_err[32 * lane``i``_word +: 32] = $random; \
      end \
    end \
    always @(posedge lclk``i) begin \
      lane``i``_edges = lane``i``_edges + 1; \
      #803; \
      if (lane``i``_released >= 0 && lane``i``_edges - lane``i``_released - 1 >= LANE_FIRST_CHECK) begin \
        `CHECK(l``i``_afe_pi,  lane``i``_edges - lane``i``_released - 1) \
        `CHECK(l``i``_afe_bl,  lane``i``_edges - lane``i``_released - 1) \
        `CHECK(l``i``_afe_tap, lane``i``_edges - lane``i``_released - 1) \
      end \
    end

  `LANE_TEST(0)
  `LANE_TEST(1)
  `LANE_TEST(2)
  `LANE_TEST(3)

  // ====================================================================
  // Register port and neighbor's bus
  // ====================================================================

  integer register_edges = 0;
  integer register_released = -1;
  integer fabric_edges = 0;
  integer fabric_released = -1;

  always @(reg_rst_n)
    if (reg_rst_n === 1'b1)
      register_released = register_edges;

  always @(fab_rst_n)
    if (fab_rst_n === 1'b1)
      fabric_released = fabric_edges;

  always @(posedge fclk) begin
    fabric_edges = fabric_edges + 1;
    #900;
    if (fabric_released >= 0 && fabric_edges - fabric_released - 1 >= PORT_FIRST_CHECK) begin
      `CHECK(nb_out, fabric_edges - fabric_released - 1)
    end
  end

  always @(posedge rclk) begin
    register_edges = register_edges + 1;
    #9900;
    if (register_released >= 0 && register_edges - register_released - 1 >= PORT_FIRST_CHECK) begin
      `CHECK(rp_ack,   register_edges - register_released - 1)
      `CHECK(rp_rdata, register_edges - register_released - 1)
    end
    if (register_released >= 0 && register_edges - register_released - 1 >= LAST_CHECK) begin
      $display("lanes checked from k0+%0d, register port and bus from k0+%0d, to rclk k0+%0d",
               LANE_FIRST_CHECK, PORT_FIRST_CHECK, LAST_CHECK);
      $display("lane edges after release: %0d %0d %0d %0d",
               lane0_edges - lane0_released, lane1_edges - lane1_released,
               lane2_edges - lane2_released, lane3_edges - lane3_released);
      $display("%0d unknown outputs", x_count);
      $display("RESET X %s", x_count == 0 ? "PASS" : "FAIL");
      $finish;
    end
  end

endmodule
