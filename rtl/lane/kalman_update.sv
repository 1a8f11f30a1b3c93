// ----------------------------------------------------------------------
// kalman_update.sv        normalized gains and four-state update
// ----------------------------------------------------------------------

module kalman_update (
  input  logic                    lclk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hrst_n,
  input  logic                    scan_en,
  input  logic [2:0]              win_phase,
  input  logic                    hold,
  input  logic [63:0]             gain_word,
  input  logic signed [17:0]      zp,
  input  logic signed [14:0]      zb,
  input  logic signed [16:0]      zt,
  input  logic [2:0][15:0]        y,
  input  logic [2:0][4:0]         exponent,
  input  logic                    y_vld,
  output logic                    snapshot,
  output logic                    snapshot_done,
  output logic signed [17:0]      zp_hold,
  output logic signed [14:0]      zb_hold,
  output logic signed [16:0]      zt_hold,
  output logic                    z_vld,
  output logic [19:0]             phase,
  output logic signed [19:0]      freq,
  output logic signed [15:0]      base,
  output logic signed [15:0]      tap,
  output logic                    states_vld
);

  // ======================================================================
  // Window slot on hclk
  // ======================================================================

  // hclk edges fall on even window phases, and the first edge after the
  // hclk reset is phase 0 of window 0. The slot is counted on hclk rather
  // than decoded from win_phase, because in a zero-delay simulation hclk
  // rises after every lclk register has taken its new value.
  logic [1:0] slot;
  logic       started;

  assign snapshot = (slot == 2'd2);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      slot          <= 2'd0;
      started       <= 1'b0;
      snapshot_done <= 1'b0;
    end else begin
      slot          <= slot + 2'd1;
      snapshot_done <= snapshot;
      if (snapshot) begin
        started <= 1'b1;
      end
    end
  end

  // ======================================================================
  // Gain word and window sums
  // ======================================================================

  logic        snapshot_edge;
  logic        snapshot_gclk;
  logic [63:0] gain_snap;
  logic        hold_snap;
  logic        gain_gclk;
  logic [63:0] gain_held;
  logic        hold_held;
  logic        capture;
  logic        capture_gclk;

  assign snapshot_edge = (win_phase == 3'd3);

  clock_gate u_snapshot_cg (
    .clk     (lclk),
    .en      (snapshot_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    gain_snap <= gain_word;
    hold_snap <= hold;
  end

  // The lclk snapshot changes again on the edge that loads the gains, so
  // the word is held on hclk in between.
  clock_gate u_gain_held_cg (
    .clk     (hclk),
    .en      (snapshot_done || !hrst_n),
    .scan_en (scan_en),
    .gclk    (gain_gclk)
  );

  always_ff @(posedge gain_gclk) begin
    gain_held <= gain_snap;
    hold_held <= hold_snap;
  end

  // Window 0 has no sums before its own snapshot edge.
  assign capture = snapshot && started;

  clock_gate u_capture_cg (
    .clk     (hclk),
    .en      (capture || !hrst_n),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    zp_hold <= zp;
    zb_hold <= zb;
    zt_hold <= zt;
  end

  // ======================================================================
  // Normalized gains
  // ======================================================================

  logic [3:0][31:0] gain_product;
  logic             k_gclk;
  logic [3:0][15:0] k;
  logic [2:0][4:0]  k_exponent;
  logic             k_hold;

  assign gain_product[0] = gain_held[15:0]  * y[0];
  assign gain_product[1] = gain_held[31:16] * y[0];
  assign gain_product[2] = gain_held[47:32] * y[1];
  assign gain_product[3] = gain_held[63:48] * y[2];

  clock_gate u_k_cg (
    .clk     (hclk),
    .en      (y_vld || !hrst_n),
    .scan_en (scan_en),
    .gclk    (k_gclk)
  );

  always_ff @(posedge k_gclk) begin
    k[0]       <= gain_product[0][31:16];
    k[1]       <= gain_product[1][31:16];
    k[2]       <= gain_product[2][31:16];
    k[3]       <= gain_product[3][31:16];
    k_exponent <= exponent;
    k_hold     <= hold_held;
  end

  // ======================================================================
  // Gain multiply
  // ======================================================================

  logic signed [34:0] product_phase_next;
  logic signed [34:0] product_freq_next;
  logic signed [31:0] product_base_next;
  logic signed [33:0] product_tap_next;

  assign product_phase_next = $signed({1'b0, k[0]}) * zp_hold;
  assign product_freq_next  = $signed({1'b0, k[1]}) * zp_hold;
  assign product_base_next  = $signed({1'b0, k[2]}) * zb_hold;
  assign product_tap_next   = $signed({1'b0, k[3]}) * zt_hold;

  logic               product_gclk;
  logic               product_vld;
  logic signed [34:0] product_phase;
  logic signed [34:0] product_freq;
  logic signed [31:0] product_base;
  logic signed [33:0] product_tap;

  clock_gate u_product_cg (
    .clk     (hclk),
    .en      (z_vld || !hrst_n),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    product_phase <= product_phase_next;
    product_freq  <= product_freq_next;
    product_base  <= product_base_next;
    product_tap   <= product_tap_next;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      z_vld       <= 1'b0;
      product_vld <= 1'b0;
    end else begin
      z_vld       <= capture;
      product_vld <= z_vld;
    end
  end

  // ======================================================================
  // Steps
  // ======================================================================

  function automatic logic signed [13:0] saturate_step(input logic signed [34:0] value);
    if (value > 35'sd8191) begin
      return 14'sd8191;
    end else if (value < -35'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  logic [4:0]         shift_phase;
  logic [4:0]         shift_base;
  logic [4:0]         shift_tap;
  logic signed [13:0] step_phase;
  logic signed [13:0] step_freq;
  logic signed [13:0] step_base;
  logic signed [13:0] step_tap;

  assign shift_phase = k_exponent[0] + 5'd2;
  assign shift_base  = k_exponent[1] + 5'd2;
  assign shift_tap   = k_exponent[2] + 5'd2;

  assign step_phase = saturate_step(product_phase >>> shift_phase);
  assign step_freq  = saturate_step(product_freq >>> shift_phase);
  assign step_base  = saturate_step($signed({{3{product_base[31]}}, product_base}) >>> shift_base);
  assign step_tap   = saturate_step($signed({product_tap[33], product_tap}) >>> shift_tap);

  // ======================================================================
  // State update
  // ======================================================================

  logic [19:0]        phase_next;
  logic signed [20:0] freq_sum;
  logic signed [16:0] base_sum;
  logic signed [16:0] tap_sum;
  logic signed [19:0] freq_next;
  logic signed [15:0] base_next;
  logic signed [15:0] tap_next;

  assign phase_next = phase + {{6{step_phase[13]}}, step_phase} + {{4{freq[19]}}, freq[19:4]};
  assign freq_sum   = $signed({freq[19], freq}) + $signed({{7{step_freq[13]}}, step_freq});
  assign base_sum   = $signed({base[15], base}) - $signed({{3{step_base[13]}}, step_base});
  assign tap_sum    = $signed({tap[15], tap}) - $signed({{3{step_tap[13]}}, step_tap});

  always_comb begin
    if (freq_sum > 21'sd524287) begin
      freq_next = 20'sd524287;
    end else if (freq_sum < -21'sd524288) begin
      freq_next = -20'sd524288;
    end else begin
      freq_next = freq_sum[19:0];
    end

    if (base_sum > 17'sd32767) begin
      base_next = 16'sd32767;
    end else if (base_sum < -17'sd32768) begin
      base_next = -16'sd32768;
    end else begin
      base_next = base_sum[15:0];
    end

    if (tap_sum > 17'sd32767) begin
      tap_next = 16'sd32767;
    end else if (tap_sum < -17'sd32768) begin
      tap_next = -16'sd32768;
    end else begin
      tap_next = tap_sum[15:0];
    end
  end

  logic state_gclk;

  clock_gate u_state_cg (
    .clk     (hclk),
    .en      ((product_vld && !k_hold) || !hrst_n),
    .scan_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (!hrst_n) begin
      phase <= '0;
      freq  <= '0;
      base  <= '0;
      tap   <= '0;
    end else begin
      phase <= phase_next;
      freq  <= freq_next;
      base  <= base_next;
      tap   <= tap_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      states_vld <= 1'b0;
    end else if (product_vld) begin
      states_vld <= 1'b1;
    end
  end

endmodule
