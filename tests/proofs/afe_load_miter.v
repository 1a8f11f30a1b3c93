// ----------------------------------------------------------------------
// afe_load_miter.v        afe_out against a mutant after lane reset
// ----------------------------------------------------------------------

module afe_load_miter (
  input wire        rst_n,
  input wire [2:0]  win_phase_in,
  input wire        hold_in,
  input wire [63:0] gain_word_in,
  input wire [17:0] zp_in,
  input wire [14:0] zb_in,
  input wire [16:0] zt_in,
  input wire [47:0] y_in,
  input wire [14:0] exponent_in,
  input wire        y_vld_in
);

  // ====================================================================
  // Clock, mode and reset
  // ====================================================================

  reg lclk = 1'b0;

  always @($global_clock)
    lclk <= !lclk;

  // Both modes hold test_mode steady.
  (* anyconst *) reg test_mode;

  reg       started = 1'b0;
  reg       rst_n_last;
  reg [2:0] low_edges = 3'd0;
  reg       reset_done = 1'b0;

  always @($global_clock) begin
    started    <= 1'b1;
    rst_n_last <= rst_n;
  end

  always @(posedge lclk) begin
    if (rst_n)
      low_edges <= 3'd0;
    else if (low_edges != 3'd7)
      low_edges <= low_edges + 3'd1;
    if (!rst_n && low_edges >= 3'd3)
      reset_done <= 1'b1;
  end

  // Power-on starts in reset, and every reset lasts at least 4 lclk cycles.
  always @* begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n && !rst_n_last)
      assume (low_edges >= 3'd4);
  end

  // ====================================================================
  // Lane clocking as in cdr_lane
  // ====================================================================

  wire lclk_rst_async_n;
  wire lclk_rst_n;
  wire hclk;
  wire hclk_rst_n;

  reset_sync u_lclk_reset (
    .clk         (lclk),
    .arst_n      (rst_n),
    .rst_async_n (lclk_rst_async_n),
    .rst_n       (lclk_rst_n)
  );

  clock_div2 u_hclk_div (
    .clk       (lclk),
    .rst_n     (lclk_rst_n),
    .test_mode (test_mode),
    .clk_out   (hclk)
  );

  reset_sync u_hclk_reset (
    .clk         (hclk),
    .arst_n      (lclk_rst_async_n),
    .rst_async_n (),
    .rst_n       (hclk_rst_n)
  );

  // ====================================================================
  // Free inputs, each from a register of its own clock
  // ====================================================================

  reg [2:0]  win_phase;
  reg        hold;
  reg [63:0] gain_word;
  reg [17:0] zp;
  reg [14:0] zb;
  reg [16:0] zt;
  reg [47:0] y;
  reg [14:0] exponent;
  reg        y_vld;

  always @(posedge lclk) begin
    win_phase <= win_phase_in;
    hold      <= hold_in;
    gain_word <= gain_word_in;
    zp        <= zp_in;
    zb        <= zb_in;
    zt        <= zt_in;
  end

  always @(posedge hclk) begin
    y        <= y_in;
    exponent <= exponent_in;
    y_vld    <= y_vld_in;
  end

  // ====================================================================
  // State update and the two output registers
  // ====================================================================

  wire [19:0] phase;
  wire [19:0] freq;
  wire [15:0] base;
  wire [15:0] tap;
  wire        states_vld;

  kalman_update u_kalman_update (
    .lclk          (lclk),
    .rst_n         (lclk_rst_n),
    .hclk          (hclk),
    .hrst_n        (hclk_rst_n),
    .scan_en       (1'b0),
    .win_phase     (win_phase),
    .hold          (hold),
    .gain_word     (gain_word),
    .zp            (zp),
    .zb            (zb),
    .zt            (zt),
    .y             (y),
    .exponent      (exponent),
    .y_vld         (y_vld),
    .slot          (),
    .snapshot      (),
    .snapshot_done (),
    .zp_hold       (),
    .zb_hold       (),
    .zt_hold       (),
    .z_vld         (),
    .phase         (phase),
    .freq          (freq),
    .base          (base),
    .tap           (tap),
    .states_vld    (states_vld)
  );

  wire [7:0] pi_rtl;
  wire [7:0] bl_rtl;
  wire [7:0] tap_rtl;
  wire [7:0] pi_mutant;
  wire [7:0] bl_mutant;
  wire [7:0] tap_mutant;

  afe_out u_rtl (
    .lclk       (lclk),
    .rst_n      (lclk_rst_n),
    .scan_en    (1'b0),
    .win_phase  (win_phase),
    .states_vld (states_vld),
    .phase      (phase),
    .base       (base),
    .tap        (tap),
    .afe_pi     (pi_rtl),
    .afe_bl     (bl_rtl),
    .afe_tap    (tap_rtl)
  );

  afe_out_mutant u_mutant (
    .lclk       (lclk),
    .rst_n      (lclk_rst_n),
    .scan_en    (1'b0),
    .win_phase  (win_phase),
    .states_vld (states_vld),
    .phase      (phase),
    .base       (base),
    .tap        (tap),
    .afe_pi     (pi_mutant),
    .afe_bl     (bl_mutant),
    .afe_tap    (tap_mutant)
  );

  // ====================================================================
  // Outputs equal once the first reset has acted
  // ====================================================================

  always @*
    if (reset_done)
      assert (pi_rtl == pi_mutant && bl_rtl == bl_mutant && tap_rtl == tap_mutant);

endmodule
