// ----------------------------------------------------------------------
// gain_clear_miter.v      gain_sched against a mutant, through the update
// ----------------------------------------------------------------------

module gain_clear_miter (
  input wire        rst_n,
  input wire        reacq_in,
  input wire [6:0]  sched_end_in,
  input wire [63:0] gt_rdata,
  input wire        hold_in
);

  // ====================================================================
  // Clocks, resets and window phase
  // ====================================================================

  wire        lclk;
  wire        lclk_rst_n;
  wire        hclk;
  wire        hclk_rst_n;
  wire        reset_done;
  wire [17:0] zp;
  wire [14:0] zb;
  wire [16:0] zt;
  wire [2:0]  win_phase;

  lane_clocking u_clocking (
    .rst_n      (rst_n),
    .lclk       (lclk),
    .lclk_rst_n (lclk_rst_n),
    .hclk       (hclk),
    .hclk_rst_n (hclk_rst_n),
    .reset_done (reset_done)
  );

  // The window sums are cut to free values in the script, so zp, zb and
  // zt take any value where window_acc loads them and 0 after a reset. In
  // test mode the old gain does reach k after a reset, and only these zero
  // sums keep it from the states.
  window_acc u_window_acc (
    .lclk      (lclk),
    .rst_n     (lclk_rst_n),
    .hrst_n    (hclk_rst_n),
    .ted_sum   (15'd0),
    .tap_sum   (14'd0),
    .base_sum  (12'd0),
    .sum_vld   (1'b0),
    .zp        (zp),
    .zb        (zb),
    .zt        (zt),
    .win_phase (win_phase),
    .win_count ()
  );

  // ====================================================================
  // Free inputs, each from a register of its own clock
  // ====================================================================

  // gt_rdata comes straight from the partition port and is left free.
  reg       reacq;
  reg [6:0] sched_end;
  reg       hold;

  always @(posedge lclk) begin
    reacq     <= reacq_in;
    sched_end <= sched_end_in;
    hold      <= hold_in;
  end

  // ====================================================================
  // Gain schedule copies
  // ====================================================================

  wire        gt_ce_rtl;
  wire [6:0]  gt_addr_rtl;
  wire [63:0] gain_word_rtl;
  wire [6:0]  status_step_rtl;
  wire        restart_rtl;

  gain_sched u_rtl (
    .lclk        (lclk),
    .rst_n       (lclk_rst_n),
    .hrst_n      (hclk_rst_n),
    .scan_en     (1'b0),
    .win_phase   (win_phase),
    .reacq       (reacq),
    .sched_end   (sched_end),
    .gt_ce       (gt_ce_rtl),
    .gt_addr     (gt_addr_rtl),
    .gt_rdata    (gt_rdata),
    .gain_word   (gain_word_rtl),
    .status_step (status_step_rtl),
    .restart     (restart_rtl)
  );

  wire        gt_ce_mutant;
  wire [6:0]  gt_addr_mutant;
  wire [63:0] gain_word_mutant;
  wire [6:0]  status_step_mutant;
  wire        restart_mutant;

  gain_sched_mutant u_mutant (
    .lclk        (lclk),
    .rst_n       (lclk_rst_n),
    .hrst_n      (hclk_rst_n),
    .scan_en     (1'b0),
    .win_phase   (win_phase),
    .reacq       (reacq),
    .sched_end   (sched_end),
    .gt_ce       (gt_ce_mutant),
    .gt_addr     (gt_addr_mutant),
    .gt_rdata    (gt_rdata),
    .gain_word   (gain_word_mutant),
    .status_step (status_step_mutant),
    .restart     (restart_mutant)
  );

  // ====================================================================
  // Reciprocal, shared, and the update copies
  // ====================================================================

  // gain_word reaches no unit but the update. The reciprocal keeps its
  // valid pipeline, and its outputs are cut to free values in the script.
  wire [47:0] y;
  wire [14:0] exponent;
  wire        y_vld;
  wire        snapshot;

  recip_pq u_recip_pq (
    .lclk      (lclk),
    .rst_n     (lclk_rst_n),
    .hclk      (hclk),
    .hrst_n    (hclk_rst_n),
    .scan_en   (1'b0),
    .win_phase (win_phase),
    .snapshot  (snapshot),
    .commit    (1'b0),
    .coef0     (256'd0),
    .coef1     (192'd0),
    .coef2     (128'd0),
    .restart   (1'b0),
    .variance  (69'd0),
    .vinit     (69'd0),
    .vfloor    (69'd0),
    .y         (y),
    .exponent  (exponent),
    .y_vld     (y_vld)
  );

  update_pair u_updates (
    .lclk             (lclk),
    .rst_n            (lclk_rst_n),
    .hclk             (hclk),
    .hrst_n           (hclk_rst_n),
    .checking         (reset_done),
    .win_phase        (win_phase),
    .hold             (hold),
    .zp               (zp),
    .zb               (zb),
    .zt               (zt),
    .gain_word_rtl    (gain_word_rtl),
    .y_rtl            (y),
    .exponent_rtl     (exponent),
    .y_vld_rtl        (y_vld),
    .gain_word_mutant (gain_word_mutant),
    .y_mutant         (y),
    .exponent_mutant  (exponent),
    .y_vld_mutant     (y_vld),
    .snapshot         (snapshot)
  );

  // ====================================================================
  // Schedule outputs equal once the first reset has acted
  // ====================================================================

  always @*
    if (reset_done)
      assert (gt_ce_rtl == gt_ce_mutant && gt_addr_rtl == gt_addr_mutant &&
              status_step_rtl == status_step_mutant && restart_rtl == restart_mutant);

endmodule
