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
  output logic [1:0]              slot,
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
  logic started;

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
  logic [2:0][4:0]  k_shift;
  logic             k_hold;

  for (genvar g = 0; g < 4; g++) begin : g_gain_product
    csa_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_gain_multiplier (
      .a       (gain_held[16*g +: 16]),
      .b       (y[(g == 0) ? 0 : g - 1]),
      .product (gain_product[g])
    );
  end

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
    k_shift[0] <= exponent[0] + 5'd2;
    k_shift[1] <= exponent[1] + 5'd2;
    k_shift[2] <= exponent[2] + 5'd2;
    k_hold     <= hold_held;
  end

  // ======================================================================
  // Gain multiply
  // ======================================================================

  logic signed [34:0] product_phase_next;
  logic signed [34:0] product_freq_next;
  logic signed [31:0] product_base_next;
  logic signed [33:0] product_tap_next;

  csa_multiplier #(
    .A_WIDTH  (18),
    .A_SIGNED (1'b1),
    .B_WIDTH  (16),
    .P_WIDTH  (35)
  ) u_phase_multiplier (
    .a       (zp_hold),
    .b       (k[0]),
    .product (product_phase_next)
  );

  csa_multiplier #(
    .A_WIDTH  (18),
    .A_SIGNED (1'b1),
    .B_WIDTH  (16),
    .P_WIDTH  (35)
  ) u_freq_multiplier (
    .a       (zp_hold),
    .b       (k[1]),
    .product (product_freq_next)
  );

  csa_multiplier #(
    .A_WIDTH  (15),
    .A_SIGNED (1'b1),
    .B_WIDTH  (16),
    .P_WIDTH  (32)
  ) u_base_multiplier (
    .a       (zb_hold),
    .b       (k[2]),
    .product (product_base_next)
  );

  csa_multiplier #(
    .A_WIDTH  (17),
    .A_SIGNED (1'b1),
    .B_WIDTH  (16),
    .P_WIDTH  (34)
  ) u_tap_multiplier (
    .a       (zt_hold),
    .b       (k[3]),
    .product (product_tap_next)
  );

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

  // Saturation by the bits above the result, to keep compares off the path
  function automatic logic signed [13:0] saturate_step(input logic signed [34:0] value);
    if ((value[34:13] == '0) || (value[34:13] == '1)) begin
      return value[13:0];
    end else if (value[34]) begin
      return -14'sd8192;
    end else begin
      return 14'sd8191;
    end
  endfunction

  logic signed [13:0] step_phase;
  logic signed [13:0] step_freq;
  logic signed [13:0] step_base;
  logic signed [13:0] step_tap;

  assign step_phase = saturate_step(product_phase >>> k_shift[0]);
  assign step_freq  = saturate_step(product_freq >>> k_shift[0]);
  assign step_base  = saturate_step($signed({{3{product_base[31]}}, product_base}) >>> k_shift[1]);
  assign step_tap   = saturate_step($signed({product_tap[33], product_tap}) >>> k_shift[2]);

  // ======================================================================
  // State update
  // ======================================================================

  logic [19:0] phase_addend;
  logic [19:0] phase_sum;
  logic [19:0] phase_carry;
  logic [19:0] phase_next;
  logic [20:0] freq_sum;
  logic [16:0] base_sum;
  logic [16:0] tap_sum;
  logic [19:0] freq_next;
  logic [15:0] base_next;
  logic [15:0] tap_next;

  // Three-operand phase sum through one carry-save row
  assign phase_addend = {{4{freq[19]}}, freq[19:4]};
  assign phase_sum    = phase ^ 20'($signed(step_phase)) ^ phase_addend;
  assign phase_carry  = ((phase & 20'($signed(step_phase)))
                      | (phase & phase_addend)
                      | (20'($signed(step_phase)) & phase_addend)) << 1;

  prefix_adder #(
    .WIDTH (20)
  ) u_phase_add (
    .a        (phase_sum),
    .b        (phase_carry),
    .carry_in (1'b0),
    .sum      (phase_next)
  );

  prefix_adder #(
    .WIDTH (21)
  ) u_freq_add (
    .a        ({freq[19], freq}),
    .b        (21'($signed(step_freq))),
    .carry_in (1'b0),
    .sum      (freq_sum)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_base_add (
    .a        ({base[15], base}),
    .b        (~17'($signed(step_base))),
    .carry_in (1'b1),
    .sum      (base_sum)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_tap_add (
    .a        ({tap[15], tap}),
    .b        (~17'($signed(step_tap))),
    .carry_in (1'b1),
    .sum      (tap_sum)
  );

  always_comb begin
    if (freq_sum[20] == freq_sum[19]) begin
      freq_next = freq_sum[19:0];
    end else if (freq_sum[20]) begin
      freq_next = 20'h80000;
    end else begin
      freq_next = 20'h7FFFF;
    end

    if (base_sum[16] == base_sum[15]) begin
      base_next = base_sum[15:0];
    end else if (base_sum[16]) begin
      base_next = 16'h8000;
    end else begin
      base_next = 16'h7FFF;
    end

    if (tap_sum[16] == tap_sum[15]) begin
      tap_next = tap_sum[15:0];
    end else if (tap_sum[16]) begin
      tap_next = 16'h8000;
    end else begin
      tap_next = 16'h7FFF;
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
