// ----------------------------------------------------------------------
// recip_valid_miter.v     recip_pq against a mutant, through the update
// ----------------------------------------------------------------------

module recip_valid_miter (
  input wire        rst_n,
  input wire        hold_in,
  input wire [63:0] gain_word_in,
  input wire [17:0] zp_in,
  input wire [14:0] zb_in,
  input wire [16:0] zt_in
);

  // ====================================================================
  // Clocks, resets and window phase
  // ====================================================================

  wire       lclk;
  wire       lclk_rst_n;
  wire       hclk;
  wire       hclk_rst_n;
  wire       reset_done;
  wire [2:0] win_phase;

  lane_clocking u_clocking (
    .rst_n      (rst_n),
    .lclk       (lclk),
    .lclk_rst_n (lclk_rst_n),
    .hclk       (hclk),
    .hclk_rst_n (hclk_rst_n),
    .reset_done (reset_done)
  );

  window_acc u_window_acc (
    .lclk      (lclk),
    .rst_n     (lclk_rst_n),
    .hrst_n    (hclk_rst_n),
    .ted_sum   (15'd0),
    .tap_sum   (14'd0),
    .base_sum  (12'd0),
    .sum_vld   (1'b0),
    .zp        (),
    .zb        (),
    .zt        (),
    .win_phase (win_phase),
    .win_count ()
  );

  // ====================================================================
  // Free inputs, each from a register of its own clock
  // ====================================================================

  reg        hold;
  reg [63:0] gain_word;
  reg [17:0] zp;
  reg [14:0] zb;
  reg [16:0] zt;

  always @(posedge lclk) begin
    hold      <= hold_in;
    gain_word <= gain_word_in;
    zp        <= zp_in;
    zb        <= zb_in;
    zt        <= zt_in;
  end

  // ====================================================================
  // Reciprocal copies
  // ====================================================================

  // The lclk side of the reciprocal never sees stage_vld. The script cuts
  // its outputs to one free value shared by both copies, so the
  // coefficient, variance and restart inputs are tied off here.
  wire        snapshot;
  wire [47:0] y_rtl;
  wire [14:0] exponent_rtl;
  wire        y_vld_rtl;
  wire [47:0] y_mutant;
  wire [14:0] exponent_mutant;
  wire        y_vld_mutant;

  recip_pq u_rtl_recip (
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
    .y         (y_rtl),
    .exponent  (exponent_rtl),
    .y_vld     (y_vld_rtl)
  );

  recip_pq_mutant u_mutant_recip (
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
    .y         (y_mutant),
    .exponent  (exponent_mutant),
    .y_vld     (y_vld_mutant)
  );

  // ====================================================================
  // Reciprocal arithmetic of the mutant copy
  // ====================================================================

  // The script cuts the multipliers and the final sum of the copy as
  // written to free values. The mutant copy takes the same value when the
  // registers feeding that logic agree, and a free value of its own when
  // they do not.
  wire [35:0] t1_rtl;
  wire [35:0] t1_mutant;
  wire [35:0] c1_1_rtl;
  wire [35:0] c1_1_mutant;
  wire [35:0] tsq2_rtl;
  wire [35:0] tsq2_mutant;
  wire [35:0] linear2_rtl;
  wire [35:0] linear2_mutant;
  wire [47:0] c0_2_rtl;
  wire [47:0] c0_2_mutant;
  wire [23:0] c2_2_rtl;
  wire [23:0] c2_2_mutant;
  wire [71:0] t_square_rtl;
  wire [71:0] linear_rtl;
  wire [47:0] y_next_rtl;

  (* anyseq *) reg [143:0] stage2_free;
  (* anyseq *) reg [47:0]  y_next_free;

  wire stage2_inputs_equal;
  wire stage3_inputs_equal;

  assign stage2_inputs_equal = t1_rtl == t1_mutant && c1_1_rtl == c1_1_mutant;
  assign stage3_inputs_equal = tsq2_rtl == tsq2_mutant && linear2_rtl == linear2_mutant &&
                               c0_2_rtl == c0_2_mutant && c2_2_rtl == c2_2_mutant;

  wire [71:0] t_square_mutant;
  wire [71:0] linear_mutant;
  wire [47:0] y_next_mutant;

  assign {t_square_mutant, linear_mutant} = stage2_inputs_equal ? {t_square_rtl, linear_rtl} : stage2_free;
  assign y_next_mutant = stage3_inputs_equal ? y_next_rtl : y_next_free;

  // ====================================================================
  // Update copies
  // ====================================================================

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
    .gain_word_rtl    (gain_word),
    .y_rtl            (y_rtl),
    .exponent_rtl     (exponent_rtl),
    .y_vld_rtl        (y_vld_rtl),
    .gain_word_mutant (gain_word),
    .y_mutant         (y_mutant),
    .exponent_mutant  (exponent_mutant),
    .y_vld_mutant     (y_vld_mutant),
    .snapshot         (snapshot)
  );

endmodule
