// ----------------------------------------------------------------------
// update_pair.v           two kalman_update copies with shared arithmetic
// ----------------------------------------------------------------------

// The gain multipliers of both copies are driven from this module. Each
// product is free, except that a zero operand gives zero and the mutant
// copy repeats the product of the copy as written when its operands
// agree. The script gives the mutant copy the product multipliers and
// state adders of the copy as written, which the assertions below allow.
module update_pair #(
  parameter [3:0] CHECKED_GAINS = 4'b1111
) (
  input wire        lclk,
  input wire        rst_n,
  input wire        hclk,
  input wire        hrst_n,
  input wire        checking,
  input wire [2:0]  win_phase,
  input wire        hold,
  input wire [17:0] zp,
  input wire [14:0] zb,
  input wire [16:0] zt,
  input wire [63:0] gain_word_rtl,
  input wire [47:0] y_rtl,
  input wire [14:0] exponent_rtl,
  input wire        y_vld_rtl,
  input wire [63:0] gain_word_mutant,
  input wire [47:0] y_mutant,
  input wire [14:0] exponent_mutant,
  input wire        y_vld_mutant,
  output wire       snapshot
);

  // ====================================================================
  // Update copies
  // ====================================================================

  wire [1:0]  slot_rtl;
  wire        snapshot_done_rtl;
  wire [17:0] zp_hold_rtl;
  wire [14:0] zb_hold_rtl;
  wire [16:0] zt_hold_rtl;
  wire        z_vld_rtl;
  wire [19:0] phase_rtl;
  wire [19:0] freq_rtl;
  wire [15:0] base_rtl;
  wire [15:0] tap_rtl;
  wire        states_vld_rtl;

  kalman_update u_rtl (
    .lclk          (lclk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .scan_en       (1'b0),
    .win_phase     (win_phase),
    .hold          (hold),
    .gain_word     (gain_word_rtl),
    .zp            (zp),
    .zb            (zb),
    .zt            (zt),
    .y             (y_rtl),
    .exponent      (exponent_rtl),
    .y_vld         (y_vld_rtl),
    .slot          (slot_rtl),
    .snapshot      (snapshot),
    .snapshot_done (snapshot_done_rtl),
    .zp_hold       (zp_hold_rtl),
    .zb_hold       (zb_hold_rtl),
    .zt_hold       (zt_hold_rtl),
    .z_vld         (z_vld_rtl),
    .phase         (phase_rtl),
    .freq          (freq_rtl),
    .base          (base_rtl),
    .tap           (tap_rtl),
    .states_vld    (states_vld_rtl)
  );

  wire [1:0]  slot_mutant;
  wire        snapshot_mutant;
  wire        snapshot_done_mutant;
  wire [17:0] zp_hold_mutant;
  wire [14:0] zb_hold_mutant;
  wire [16:0] zt_hold_mutant;
  wire        z_vld_mutant;
  wire [19:0] phase_mutant;
  wire [19:0] freq_mutant;
  wire [15:0] base_mutant;
  wire [15:0] tap_mutant;
  wire        states_vld_mutant;

  kalman_update u_mutant (
    .lclk          (lclk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .scan_en       (1'b0),
    .win_phase     (win_phase),
    .hold          (hold),
    .gain_word     (gain_word_mutant),
    .zp            (zp),
    .zb            (zb),
    .zt            (zt),
    .y             (y_mutant),
    .exponent      (exponent_mutant),
    .y_vld         (y_vld_mutant),
    .slot          (slot_mutant),
    .snapshot      (snapshot_mutant),
    .snapshot_done (snapshot_done_mutant),
    .zp_hold       (zp_hold_mutant),
    .zb_hold       (zb_hold_mutant),
    .zt_hold       (zt_hold_mutant),
    .z_vld         (z_vld_mutant),
    .phase         (phase_mutant),
    .freq          (freq_mutant),
    .base          (base_mutant),
    .tap           (tap_mutant),
    .states_vld    (states_vld_mutant)
  );

  // ====================================================================
  // Probes, connected by the script
  // ====================================================================

  wire [63:0] gain_held_rtl;
  wire [63:0] gain_held_mutant;
  wire [63:0] k_rtl;
  wire [63:0] k_mutant;
  wire [14:0] k_shift_rtl;
  wire [14:0] k_shift_mutant;
  wire        k_hold_rtl;
  wire        k_hold_mutant;
  wire        product_vld_rtl;

  // ====================================================================
  // Gain multipliers
  // ====================================================================

  (* anyseq *) reg [127:0] gain_product_free_rtl;
  (* anyseq *) reg [127:0] gain_product_free_mutant;

  wire [127:0] gain_product_rtl;
  wire [127:0] gain_product_mutant;

  // Probe slices are read in expressions only, because a wire that merely
  // renames a probe is cut loose when the script drives the probe.
  for (genvar g = 0; g < 4; g++) begin : g_gain
    localparam int C = (g == 0) ? 0 : g - 1;

    wire zero_rtl;
    wire zero_mutant;
    wire equal;

    assign zero_rtl    = gain_held_rtl[16*g +: 16] == 16'd0 || y_rtl[16*C +: 16] == 16'd0;
    assign zero_mutant = gain_held_mutant[16*g +: 16] == 16'd0 || y_mutant[16*C +: 16] == 16'd0;
    assign equal       = gain_held_mutant[16*g +: 16] == gain_held_rtl[16*g +: 16] &&
                         y_mutant[16*C +: 16] == y_rtl[16*C +: 16];

    assign gain_product_rtl[32*g +: 32] = zero_rtl ? 32'd0 : gain_product_free_rtl[32*g +: 32];

    assign gain_product_mutant[32*g +: 32] = equal       ? gain_product_rtl[32*g +: 32] :
                                             zero_mutant ? 32'd0 : gain_product_free_mutant[32*g +: 32];
  end

  // ====================================================================
  // Products and steps used with the same inputs in both copies
  // ====================================================================

  // The products taken on a z_vld edge are the only ones that reach the
  // states, because product_vld follows z_vld. Their multipliers are shared
  // only if both copies multiply the same k, or a zero window sum, there.
  // The state adders are shared only if k_shift and k_hold agree wherever
  // product_vld loads the states.
  wire [3:0] k_equal;

  for (genvar g = 0; g < 4; g++) begin : g_k
    assign k_equal[g] = k_rtl[16*g +: 16] == k_mutant[16*g +: 16];
  end

  // CHECKED_GAINS picks the gains whose k is checked here, so that a proof
  // can take one gain at a time.
  always @*
    if (checking && hrst_n && z_vld_rtl) begin
      if (CHECKED_GAINS[0])
        assert (k_equal[0] || zp_hold_rtl == 18'd0);
      if (CHECKED_GAINS[1])
        assert (k_equal[1] || zp_hold_rtl == 18'd0);
      if (CHECKED_GAINS[2])
        assert (k_equal[2] || zb_hold_rtl == 15'd0);
      if (CHECKED_GAINS[3])
        assert (k_equal[3] || zt_hold_rtl == 17'd0);
    end

  always @*
    if (checking && hrst_n && product_vld_rtl)
      assert (k_shift_rtl == k_shift_mutant && k_hold_rtl == k_hold_mutant);

  // ====================================================================
  // Outputs equal once the first reset has acted
  // ====================================================================

  always @*
    if (checking)
      assert (slot_rtl == slot_mutant && snapshot == snapshot_mutant &&
              snapshot_done_rtl == snapshot_done_mutant && z_vld_rtl == z_vld_mutant &&
              zp_hold_rtl == zp_hold_mutant && zb_hold_rtl == zb_hold_mutant &&
              zt_hold_rtl == zt_hold_mutant && phase_rtl == phase_mutant &&
              freq_rtl == freq_mutant && base_rtl == base_mutant && tap_rtl == tap_mutant &&
              states_vld_rtl == states_vld_mutant);

endmodule
