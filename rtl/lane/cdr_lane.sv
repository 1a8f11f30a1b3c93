// ----------------------------------------------------------------------
// cdr_lane.sv             lane partition of the quad CDR
// ----------------------------------------------------------------------

module cdr_lane #(
  parameter int DET_POSITIONS = 24
) (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic [95:0]  slc_dec,
  input  logic [287:0] slc_err,
  input  logic         slc_vld,
  output logic [7:0]   afe_pi,
  output logic [7:0]   afe_bl,
  output logic [7:0]   afe_tap,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         gt_ce,
  output logic [6:0]   gt_addr,
  input  logic [63:0]  gt_rdata,
  output logic         mon_vld,
  output logic [63:0]  mon_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ======================================================================
  // Clocks and resets
  // ======================================================================

  logic lclk_rst_async_n;
  logic lclk_rst_n;
  logic hclk;
  logic hclk_rst_n;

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

  // ======================================================================
  // Detector data path
  // ======================================================================

  logic [95:0]                word_dec;
  logic [287:0]               word_err;
  logic [1:0]                 prev_dec;
  logic [5:0]                 prev_err;
  logic                       word_vld;
  logic [8*DET_POSITIONS-1:0] tap_prod;
  logic                       tree_vld;
  logic signed [14:0]         ted_sum;
  logic                       ted_vld;
  logic signed [13:0]         tap_sum;
  logic signed [11:0]         base_sum;
  logic signed [17:0]         zp;
  logic signed [14:0]         zb;
  logic signed [16:0]         zt;
  logic [2:0]                 win_phase;
  logic [13:0]                win_count;

  slicer_in #(
    .DET_POSITIONS (DET_POSITIONS)
  ) u_slicer_in (
    .lclk     (lclk),
    .rst_n    (lclk_rst_n),
    .scan_en  (scan_en),
    .slc_dec  (slc_dec),
    .slc_err  (slc_err),
    .slc_vld  (slc_vld),
    .word_dec (word_dec),
    .word_err (word_err),
    .prev_dec (prev_dec),
    .prev_err (prev_err),
    .word_vld (word_vld)
  );

  ted_mm #(
    .DET_POSITIONS (DET_POSITIONS)
  ) u_ted_mm (
    .lclk     (lclk),
    .rst_n    (lclk_rst_n),
    .word_dec (word_dec),
    .word_err (word_err),
    .prev_dec (prev_dec),
    .prev_err (prev_err),
    .word_vld (word_vld),
    .tap_prod (tap_prod),
    .tree_vld (tree_vld),
    .ted_sum  (ted_sum),
    .ted_vld  (ted_vld)
  );

  // The three trees share one latency, so ted_vld stands for all of them.
  corr_tap1 #(
    .DET_POSITIONS (DET_POSITIONS)
  ) u_corr_tap1 (
    .lclk     (lclk),
    .rst_n    (lclk_rst_n),
    .tap_prod (tap_prod),
    .tree_vld (tree_vld),
    .tap_sum  (tap_sum),
    .tap_vld  ()
  );

  corr_baseline #(
    .DET_POSITIONS (DET_POSITIONS)
  ) u_corr_baseline (
    .lclk     (lclk),
    .rst_n    (lclk_rst_n),
    .word_err (word_err),
    .tree_vld (tree_vld),
    .base_sum (base_sum),
    .base_vld ()
  );

  window_acc u_window_acc (
    .lclk      (lclk),
    .rst_n     (lclk_rst_n),
    .hrst_n    (hclk_rst_n),
    .ted_sum   (ted_sum),
    .tap_sum   (tap_sum),
    .base_sum  (base_sum),
    .sum_vld   (ted_vld),
    .zp        (zp),
    .zb        (zb),
    .zt        (zt),
    .win_phase (win_phase),
    .win_count (win_count)
  );

  // ======================================================================
  // Registers and gain schedule
  // ======================================================================

  logic               hold;
  logic               reacq;
  logic               commit_pending;
  logic [2:0]         var_shift;
  logic [6:0]         sched_end;
  logic [2:0][22:0]   vinit;
  logic [2:0][22:0]   vfloor;
  logic [1:0]         mon_src;
  logic [3:0]         mon_decim;
  logic [15:0][15:0]  coef0;
  logic [15:0][11:0]  coef1;
  logic [15:0][7:0]   coef2;
  logic [6:0]         status_step;
  logic [63:0]        gain_word;
  logic               restart;
  logic [19:0]        phase;
  logic signed [19:0] freq;
  logic signed [15:0] base;
  logic signed [15:0] tap;
  logic [2:0][22:0]   variance;

  lane_regs u_lane_regs (
    .lclk           (lclk),
    .rst_n          (lclk_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .win_phase      (win_phase),
    .win_count      (win_count),
    .status_step    (status_step),
    .phase          (phase),
    .freq           (freq),
    .base           (base),
    .tap            (tap),
    .var_p          (variance[0]),
    .var_b          (variance[1]),
    .var_t          (variance[2]),
    .hold           (hold),
    .reacq          (reacq),
    .commit_pending (commit_pending),
    .var_shift      (var_shift),
    .sched_end      (sched_end),
    .vinit_p        (vinit[0]),
    .vinit_b        (vinit[1]),
    .vinit_t        (vinit[2]),
    .vfloor_p       (vfloor[0]),
    .vfloor_b       (vfloor[1]),
    .vfloor_t       (vfloor[2]),
    .mon_src        (mon_src),
    .mon_decim      (mon_decim),
    .coef0          (coef0),
    .coef1          (coef1),
    .coef2          (coef2)
  );

  gain_sched u_gain_sched (
    .lclk        (lclk),
    .rst_n       (lclk_rst_n),
    .hrst_n      (hclk_rst_n),
    .scan_en     (scan_en),
    .win_phase   (win_phase),
    .reacq       (reacq),
    .sched_end   (sched_end),
    .gt_ce       (gt_ce),
    .gt_addr     (gt_addr),
    .gt_rdata    (gt_rdata),
    .gain_word   (gain_word),
    .status_step (status_step),
    .restart     (restart)
  );

  // ======================================================================
  // Update on hclk
  // ======================================================================

  logic [1:0]         slot;
  logic               snapshot;
  logic               snapshot_done;
  logic signed [17:0] zp_hold;
  logic signed [14:0] zb_hold;
  logic signed [16:0] zt_hold;
  logic               z_vld;
  logic [2:0][15:0]   y;
  logic [2:0][4:0]    exponent;
  logic               y_vld;
  logic               states_vld;

  innov_var u_innov_var (
    .lclk          (lclk),
    .rst_n         (lclk_rst_n),
    .hclk          (hclk),
    .hrst_n        (hclk_rst_n),
    .scan_en       (scan_en),
    .win_phase     (win_phase),
    .slot          (slot),
    .restart       (restart),
    .vinit         (vinit),
    .var_shift     (var_shift),
    .snapshot_done (snapshot_done),
    .zp            (zp_hold),
    .zb            (zb_hold),
    .zt            (zt_hold),
    .z_vld         (z_vld),
    .variance      (variance)
  );

  recip_pq u_recip_pq (
    .lclk      (lclk),
    .rst_n     (lclk_rst_n),
    .hclk      (hclk),
    .hrst_n    (hclk_rst_n),
    .scan_en   (scan_en),
    .win_phase (win_phase),
    .snapshot  (snapshot),
    .commit    (commit_pending),
    .coef0     (coef0),
    .coef1     (coef1),
    .coef2     (coef2),
    .restart   (restart),
    .variance  (variance),
    .vinit     (vinit),
    .vfloor    (vfloor),
    .y         (y),
    .exponent  (exponent),
    .y_vld     (y_vld)
  );

  kalman_update u_kalman_update (
    .lclk          (lclk),
    .rst_n         (lclk_rst_n),
    .hclk          (hclk),
    .hrst_n        (hclk_rst_n),
    .scan_en       (scan_en),
    .win_phase     (win_phase),
    .hold          (hold),
    .gain_word     (gain_word),
    .zp            (zp),
    .zb            (zb),
    .zt            (zt),
    .y             (y),
    .exponent      (exponent),
    .y_vld         (y_vld),
    .slot          (slot),
    .snapshot      (snapshot),
    .snapshot_done (snapshot_done),
    .zp_hold       (zp_hold),
    .zb_hold       (zb_hold),
    .zt_hold       (zt_hold),
    .z_vld         (z_vld),
    .phase         (phase),
    .freq          (freq),
    .base          (base),
    .tap           (tap),
    .states_vld    (states_vld)
  );

  // ======================================================================
  // Outputs
  // ======================================================================

  afe_out u_afe_out (
    .lclk       (lclk),
    .rst_n      (lclk_rst_n),
    .scan_en    (scan_en),
    .win_phase  (win_phase),
    .states_vld (states_vld),
    .phase      (phase),
    .base       (base),
    .tap        (tap),
    .afe_pi     (afe_pi),
    .afe_bl     (afe_bl),
    .afe_tap    (afe_tap)
  );

  mon_tap u_mon_tap (
    .lclk      (lclk),
    .rst_n     (lclk_rst_n),
    .scan_en   (scan_en),
    .win_phase (win_phase),
    .mon_src   (mon_src),
    .mon_decim (mon_decim),
    .word_dec  (word_dec[15:0]),
    .word_err  (word_err[47:0]),
    .zp        (zp),
    .zb        (zb),
    .zt        (zt),
    .phase     (phase),
    .freq      (freq),
    .base      (base),
    .tap       (tap),
    .mon_vld   (mon_vld),
    .mon_data  (mon_data)
  );

endmodule
