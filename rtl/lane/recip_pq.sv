// ----------------------------------------------------------------------
// recip_pq.sv             piecewise-quadratic reciprocal of the variance
// ----------------------------------------------------------------------

module recip_pq
  import recip_coef_pkg::*;
(
  input  logic                   lclk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hrst_n,
  input  logic                   scan_en,
  input  logic [2:0]             win_phase,
  input  logic                   snapshot,
  input  logic                   commit,
  input  logic [15:0][15:0]      coef0,
  input  logic [15:0][11:0]      coef1,
  input  logic [15:0][7:0]       coef2,
  input  logic                   restart,
  input  logic [2:0][22:0]       variance,
  input  logic [2:0][22:0]       vinit,
  input  logic [2:0][22:0]       vfloor,
  output logic [2:0][15:0]       y,
  output logic [2:0][4:0]        exponent,
  output logic                   y_vld
);

  // Leading zeros of a nonzero 32-bit word by a binary tree. A zero input
  // returns 0 and is flagged separately.
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      zero1;
    logic [15:0]      count1;
    logic [7:0]       zero2;
    logic [7:0][1:0]  count2;
    logic [3:0]       zero3;
    logic [3:0][2:0]  count3;
    logic [1:0]       zero4;
    logic [1:0][3:0]  count4;

    for (int i = 0; i < 16; i++) begin
      zero1[i]  = !value[2*i+1] && !value[2*i];
      count1[i] = !value[2*i+1];
    end

    for (int i = 0; i < 8; i++) begin
      zero2[i]  = zero1[2*i+1] && zero1[2*i];
      count2[i] = zero1[2*i+1] ? {1'b1, count1[2*i]} : {1'b0, count1[2*i+1]};
    end

    for (int i = 0; i < 4; i++) begin
      zero3[i]  = zero2[2*i+1] && zero2[2*i];
      count3[i] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
    end

    for (int i = 0; i < 2; i++) begin
      zero4[i]  = zero3[2*i+1] && zero3[2*i];
      count4[i] = zero3[2*i+1] ? {1'b1, count3[2*i]} : {1'b0, count3[2*i+1]};
    end

    if (zero4[1] && zero4[0]) begin
      return 5'd0;
    end else if (zero4[1]) begin
      return {1'b1, count4[0]};
    end else begin
      return {1'b0, count4[1]};
    end
  endfunction

  // ======================================================================
  // Window edges
  // ======================================================================

  logic snapshot_edge;
  logic normal_edge;

  assign snapshot_edge = (win_phase == 3'd3);
  assign normal_edge   = (win_phase == 3'd4);

  // ======================================================================
  // Active coefficient set
  // ======================================================================

  logic              active_gclk;
  logic [15:0][15:0] active0;
  logic [15:0][11:0] active1;
  logic [15:0][7:0]  active2;

  clock_gate u_active_cg (
    .clk     (lclk),
    .en      ((snapshot_edge && commit) || !rst_n),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (!rst_n) begin
      active0 <= RESET_C0;
      active1 <= RESET_C1;
      active2 <= RESET_C2;
    end else begin
      active0 <= coef0;
      active1 <= coef1;
      active2 <= coef2;
    end
  end

  // ======================================================================
  // Input snapshot
  // ======================================================================

  // V arrives from hclk with one lclk cycle to the snapshot, so only the
  // restart select, the leading zeros and two half-width compares are
  // done before it. The clamp itself is resolved on the next edge.
  logic             input_gclk;
  logic [2:0][22:0] candidate_snap;
  logic [2:0][4:0]  candidate_zeros_snap;
  logic [2:0][22:0] floor_snap;
  logic [2:0][4:0]  floor_zeros_snap;
  logic [2:0]       above_high_snap;
  logic [2:0]       equal_high_snap;
  logic [2:0]       above_low_snap;
  logic [2:0]       zero_snap;

  clock_gate u_input_cg (
    .clk     (lclk),
    .en      (snapshot_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (input_gclk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_input
    logic [22:0] candidate;
    logic [4:0]  zeros_variance;
    logic [4:0]  zeros_vinit;
    logic [4:0]  zeros_vfloor;

    assign candidate      = restart ? vinit[c] : variance[c];
    assign zeros_variance = leading_zeros({variance[c], 9'd0});
    assign zeros_vinit    = leading_zeros({vinit[c], 9'd0});
    assign zeros_vfloor   = leading_zeros({vfloor[c], 9'd0});

    always_ff @(posedge input_gclk) begin
      candidate_snap[c]       <= candidate;
      candidate_zeros_snap[c] <= restart ? zeros_vinit : zeros_variance;
      floor_snap[c]           <= vfloor[c];
      floor_zeros_snap[c]     <= zeros_vfloor;
      above_high_snap[c]      <= candidate[22:12] > vfloor[c][22:12];
      equal_high_snap[c]      <= candidate[22:12] == vfloor[c][22:12];
      above_low_snap[c]       <= candidate[11:0] > vfloor[c][11:0];
      zero_snap[c]            <= (candidate | vfloor[c]) == '0;
    end
  end

  // ======================================================================
  // Clamp and normalization on lclk
  // ======================================================================

  logic             normal_gclk;
  logic [2:0][22:0] x;
  logic [2:0][4:0]  zeros;
  logic [2:0][22:0] normal;
  logic [2:0][11:0] t_normal;
  logic [2:0][3:0]  segment_normal;
  logic [2:0][4:0]  p_normal;

  // X = max(V, VFLOOR, 1)
  for (genvar c = 0; c < 3; c++) begin : g_clamp
    always_comb begin
      if (zero_snap[c]) begin
        x[c]     = 23'd1;
        zeros[c] = 5'd22;
      end else if (above_high_snap[c] || (equal_high_snap[c] && above_low_snap[c])) begin
        x[c]     = candidate_snap[c];
        zeros[c] = candidate_zeros_snap[c];
      end else begin
        x[c]     = floor_snap[c];
        zeros[c] = floor_zeros_snap[c];
      end
    end

    assign normal[c] = x[c] << zeros[c];
  end

  clock_gate u_normal_cg (
    .clk     (lclk),
    .en      (normal_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (normal_gclk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_normal_reg
    always_ff @(posedge normal_gclk) begin
      t_normal[c]       <= normal[c][17:6];
      segment_normal[c] <= normal[c][21:18];
      p_normal[c]       <= 5'd22 - zeros[c];
    end
  end

  // ======================================================================
  // Valid pipeline
  // ======================================================================

  logic [3:0] stage_vld;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      stage_vld <= '0;
    end else begin
      stage_vld <= {stage_vld[2:0], snapshot};
    end
  end

  assign y_vld = stage_vld[3];

  // ======================================================================
  // Stage 1: segment lookup
  // ======================================================================

  logic             stage1_gclk;
  logic [2:0][11:0] t1;
  logic [2:0][15:0] c0_1;
  logic [2:0][11:0] c1_1;
  logic [2:0][7:0]  c2_1;
  logic [2:0][4:0]  p1;

  clock_gate u_stage1_cg (
    .clk     (hclk),
    .en      (stage_vld[0] || !hrst_n),
    .scan_en (scan_en),
    .gclk    (stage1_gclk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_stage1
    always_ff @(posedge stage1_gclk) begin
      t1[c]   <= t_normal[c];
      c0_1[c] <= active0[segment_normal[c]];
      c1_1[c] <= active1[segment_normal[c]];
      c2_1[c] <= active2[segment_normal[c]];
      p1[c]   <= p_normal[c];
    end
  end

  // ======================================================================
  // Stage 2: t squared and linear term
  // ======================================================================

  logic [2:0][23:0] t_square;
  logic [2:0][23:0] linear;

  for (genvar c = 0; c < 3; c++) begin : g_stage2_products
    csa_multiplier #(
      .A_WIDTH (12),
      .B_WIDTH (12)
    ) u_square (
      .a       (t1[c]),
      .b       (t1[c]),
      .product (t_square[c])
    );

    csa_multiplier #(
      .A_WIDTH  (12),
      .A_SIGNED (1'b1),
      .B_WIDTH  (12)
    ) u_linear (
      .a       (c1_1[c]),
      .b       (t1[c]),
      .product (linear[c])
    );
  end

  logic             stage2_gclk;
  logic [2:0][11:0] tsq2;
  logic [2:0][11:0] linear2;
  logic [2:0][15:0] c0_2;
  logic [2:0][7:0]  c2_2;
  logic [2:0][4:0]  p2;

  clock_gate u_stage2_cg (
    .clk     (hclk),
    .en      (stage_vld[1] || !hrst_n),
    .scan_en (scan_en),
    .gclk    (stage2_gclk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_stage2
    always_ff @(posedge stage2_gclk) begin
      tsq2[c]    <= t_square[c][23:12];
      linear2[c] <= linear[c][23:12];
      c0_2[c]    <= c0_1[c];
      c2_2[c]    <= c2_1[c];
      p2[c]      <= p1[c];
    end
  end

  // ======================================================================
  // Stage 3: quadratic term, sum and saturation
  // ======================================================================

  logic [2:0][19:0] quadratic;
  logic [2:0][18:0] total;
  logic [2:0][15:0] y_next;

  for (genvar c = 0; c < 3; c++) begin : g_stage3
    logic [18:0] constant;
    logic [18:0] linear_term;
    logic [18:0] quadratic_term;
    logic [18:0] sum_row;
    logic [18:0] carry_row;

    csa_multiplier #(
      .A_WIDTH (8),
      .B_WIDTH (12)
    ) u_quadratic (
      .a       (c2_2[c]),
      .b       (tsq2[c]),
      .product (quadratic[c])
    );

    // Three-operand sum through one carry-save row
    assign constant       = {3'b000, c0_2[c]};
    assign linear_term    = 19'($signed(linear2[c]));
    assign quadratic_term = {11'd0, quadratic[c][19:12]};
    assign sum_row        = constant ^ linear_term ^ quadratic_term;
    assign carry_row      = ((constant & linear_term) | (constant & quadratic_term)
                          | (linear_term & quadratic_term)) << 1;

    prefix_adder #(
      .WIDTH (19)
    ) u_total (
      .a        (sum_row),
      .b        (carry_row),
      .carry_in (1'b0),
      .sum      (total[c])
    );

    always_comb begin
      if (total[c][18]) begin
        y_next[c] = 16'd0;
      end else if (total[c][17:16] != 2'b00) begin
        y_next[c] = 16'hFFFF;
      end else begin
        y_next[c] = total[c][15:0];
      end
    end
  end

  logic stage3_gclk;

  clock_gate u_stage3_cg (
    .clk     (hclk),
    .en      (stage_vld[2] || !hrst_n),
    .scan_en (scan_en),
    .gclk    (stage3_gclk)
  );

  always_ff @(posedge stage3_gclk) begin
    y        <= y_next;
    exponent <= p2;
  end

endmodule
