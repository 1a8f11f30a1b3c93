// ----------------------------------------------------------------------
// innov_var.sv            innovation variance of the three channels
// ----------------------------------------------------------------------

module innov_var (
  input  logic                    lclk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hrst_n,
  input  logic                    scan_en,
  input  logic [2:0]              win_phase,
  input  logic                    restart,
  input  logic [2:0][22:0]        vinit,
  input  logic [2:0]              var_shift,
  input  logic                    snapshot_done,
  input  logic signed [17:0]      zp,
  input  logic signed [14:0]      zb,
  input  logic signed [16:0]      zt,
  input  logic                    z_vld,
  output logic [2:0][22:0]        variance
);

  localparam logic [22:0] RESET_VINIT = 23'h008000;

  // ======================================================================
  // Snapshot on lclk
  // ======================================================================

  logic             snapshot_edge;
  logic             snap_gclk;
  logic             restart_snap;
  logic [2:0][22:0] vinit_snap;
  logic [2:0]       alpha_snap;
  logic [2:0]       alpha;

  assign snapshot_edge = (win_phase == 3'd3);

  clock_gate u_snap_cg (
    .clk     (lclk),
    .en      (snapshot_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    if (!rst_n) begin
      restart_snap <= 1'b1;
      vinit_snap   <= {3{RESET_VINIT}};
      alpha_snap   <= 3'd3;
    end else begin
      restart_snap <= restart;
      vinit_snap   <= vinit;
      alpha_snap   <= var_shift;
    end
  end

  // The shift enters a full hclk cycle of arithmetic, so it is held on
  // hclk rather than read from the lclk snapshot.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      alpha <= 3'd3;
    end else if (snapshot_done) begin
      alpha <= alpha_snap;
    end
  end

  // ======================================================================
  // Squared innovation
  // ======================================================================

  logic signed [35:0] square_p;
  logic signed [29:0] square_b;
  logic signed [33:0] square_t;
  logic               square_gclk;
  logic [2:0][22:0]   q;
  logic               q_vld;

  assign square_p = zp * zp;
  assign square_b = zb * zb;
  assign square_t = zt * zt;

  clock_gate u_square_cg (
    .clk     (hclk),
    .en      (z_vld || !hrst_n),
    .scan_en (scan_en),
    .gclk    (square_gclk)
  );

  always_ff @(posedge square_gclk) begin
    q[0] <= square_p[32:10];
    q[1] <= {5'd0, square_b[27:10]};
    q[2] <= {1'b0, square_t[31:10]};
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      q_vld <= 1'b0;
    end else begin
      q_vld <= z_vld;
    end
  end

  // ======================================================================
  // Variance update
  // ======================================================================

  logic             variance_gclk;
  logic             load_init;
  logic [2:0][24:0] difference;
  logic [2:0][24:0] step;
  logic [2:0][22:0] variance_next;

  assign load_init = snapshot_done && restart_snap;

  for (genvar c = 0; c < 3; c++) begin : g_update
    always_comb begin
      difference[c]    = {2'b00, q[c]} - {2'b00, variance[c]};
      step[c]          = $signed(difference[c]) >>> alpha;
      variance_next[c] = variance[c] + step[c][22:0];
    end
  end

  clock_gate u_variance_cg (
    .clk     (hclk),
    .en      (q_vld || load_init || !hrst_n),
    .scan_en (scan_en),
    .gclk    (variance_gclk)
  );

  always_ff @(posedge variance_gclk) begin
    if (!hrst_n) begin
      variance <= {3{RESET_VINIT}};
    end else if (load_init) begin
      variance <= vinit_snap;
    end else begin
      variance <= variance_next;
    end
  end

endmodule
