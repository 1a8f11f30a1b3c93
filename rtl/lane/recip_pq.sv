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

  // ======================================================================
  // Snapshot of coefficients and reciprocal input
  // ======================================================================

  // The active set and the clamped input are lclk registers loaded on the
  // snapshot edge. hclk logic reads them only on later edges, so a
  // zero-delay simulation, in which hclk rises after the lclk registers
  // have changed, still sees the values of the snapshot.
  logic              snapshot_edge;
  logic              active_gclk;
  logic              input_gclk;
  logic [15:0][15:0] active0;
  logic [15:0][11:0] active1;
  logic [15:0][7:0]  active2;
  logic [2:0][22:0]  selected;
  logic [2:0][22:0]  x_next;
  logic [2:0][22:0]  x_snap;

  assign snapshot_edge = (win_phase == 3'd3);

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

  // X = max(V, VFLOOR, 1), with V replaced by VINIT on a restart
  for (genvar c = 0; c < 3; c++) begin : g_input
    always_comb begin
      selected[c] = restart ? vinit[c] : variance[c];
      x_next[c]   = (selected[c] > vfloor[c]) ? selected[c] : vfloor[c];
      if (x_next[c] == '0) begin
        x_next[c] = 23'd1;
      end
    end
  end

  clock_gate u_input_cg (
    .clk     (lclk),
    .en      (snapshot_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    x_snap <= x_next;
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
  // Leading one on lclk
  // ======================================================================

  // The leading-one search takes the lclk edge after the snapshot
  // (phase 5), which leaves the hclk stage one lclk cycle for the shift
  // and the coefficient lookup.
  logic            lead_edge;
  logic            lead_gclk;
  logic [2:0][4:0] lead;
  logic [2:0][4:0] lead_range;

  assign lead_edge = (win_phase == 3'd4);

  for (genvar c = 0; c < 3; c++) begin : g_lead
    always_comb begin
      lead[c] = 5'd0;
      for (int b = 1; b < 23; b++) begin
        if (x_snap[c][b]) begin
          lead[c] = 5'(b);
        end
      end
    end
  end

  clock_gate u_lead_cg (
    .clk     (lclk),
    .en      (lead_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (lead_gclk)
  );

  always_ff @(posedge lead_gclk) begin
    lead_range <= lead;
  end

  // ======================================================================
  // Stage 1: normalization and segment lookup
  // ======================================================================

  logic [2:0][22:0] normal;
  logic [2:0][3:0]  segment;
  logic [2:0][11:0] t_next;

  for (genvar c = 0; c < 3; c++) begin : g_normal
    always_comb begin
      normal[c]  = x_snap[c] << (5'd22 - lead_range[c]);
      segment[c] = normal[c][21:18];
      t_next[c]  = normal[c][17:6];
    end
  end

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
      t1[c]   <= t_next[c];
      c0_1[c] <= active0[segment[c]];
      c1_1[c] <= active1[segment[c]];
      c2_1[c] <= active2[segment[c]];
      p1[c]   <= lead_range[c];
    end
  end

  // ======================================================================
  // Stage 2: t squared and linear term
  // ======================================================================

  logic [2:0][23:0] t_square;
  logic [2:0][23:0] linear;

  for (genvar c = 0; c < 3; c++) begin : g_stage2_products
    always_comb begin
      t_square[c] = t1[c] * t1[c];
      linear[c]   = $signed({{12{c1_1[c][11]}}, c1_1[c]}) * $signed({12'd0, t1[c]});
    end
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

  logic [2:0][19:0]        quadratic;
  logic signed [2:0][18:0] total;
  logic [2:0][15:0]        y_next;

  for (genvar c = 0; c < 3; c++) begin : g_stage3
    always_comb begin
      quadratic[c] = c2_2[c] * tsq2[c];
      total[c]     = $signed({3'b000, c0_2[c]})
                   + $signed({{7{linear2[c][11]}}, linear2[c]})
                   + $signed({11'd0, quadratic[c][19:12]});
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
