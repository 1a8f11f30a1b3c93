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
  input  logic [1:0]              slot,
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
  logic [2:0][22:0] vinit_snap;
  logic [2:0]       alpha_snap;
  logic [2:0]       alpha;
  logic             restart_window;

  assign snapshot_edge = (win_phase == 3'd3);

  clock_gate u_snap_cg (
    .clk     (lclk),
    .en      (snapshot_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    if (!rst_n) begin
      vinit_snap <= {3{RESET_VINIT}};
      alpha_snap <= 3'd3;
    end else begin
      vinit_snap <= vinit;
      alpha_snap <= var_shift;
    end
  end

  // hclk copies of the shift and the restart flag. restart is stable from
  // the phase-1 edge to the snapshot edge, so it is sampled at phase 2,
  // where no lclk register that drives it changes.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      alpha          <= 3'd3;
      restart_window <= 1'b1;
    end else begin
      if (snapshot_done) begin
        alpha <= alpha_snap;
      end
      if (slot == 2'd1) begin
        restart_window <= restart;
      end
    end
  end

  // ======================================================================
  // Squared innovation
  // ======================================================================

  // Channel p has its own squarer. Channels b and t share one, b in the
  // cycle after the capture and t in the next, so that V_t is still final
  // two hclk cycles before the next snapshot.
  logic [32:0]        square_p;
  logic signed [16:0] operand_bt;
  logic [31:0]        square_bt;
  logic               q_p_gclk;
  logic               q_bt_gclk;
  logic [22:0]        q_p;
  logic [21:0]        q_bt;
  logic               second_vld;
  logic               third_vld;

  assign operand_bt = z_vld ? 17'(zb) : zt;

  csa_multiplier #(
    .A_WIDTH  (18),
    .A_SIGNED (1'b1),
    .B_WIDTH  (18),
    .B_SIGNED (1'b1),
    .P_WIDTH  (33)
  ) u_square_p (
    .a       (zp),
    .b       (zp),
    .product (square_p)
  );

  csa_multiplier #(
    .A_WIDTH  (17),
    .A_SIGNED (1'b1),
    .B_WIDTH  (17),
    .B_SIGNED (1'b1),
    .P_WIDTH  (32)
  ) u_square_bt (
    .a       (operand_bt),
    .b       (operand_bt),
    .product (square_bt)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      second_vld <= 1'b0;
      third_vld  <= 1'b0;
    end else begin
      second_vld <= z_vld;
      third_vld  <= second_vld;
    end
  end

  clock_gate u_q_p_cg (
    .clk     (hclk),
    .en      (z_vld || !hrst_n),
    .scan_en (scan_en),
    .gclk    (q_p_gclk)
  );

  clock_gate u_q_bt_cg (
    .clk     (hclk),
    .en      (z_vld || second_vld || !hrst_n),
    .scan_en (scan_en),
    .gclk    (q_bt_gclk)
  );

  always_ff @(posedge q_p_gclk) begin
    q_p <= square_p[32:10];
  end

  always_ff @(posedge q_bt_gclk) begin
    q_bt <= square_bt[31:10];
  end

  // ======================================================================
  // Variance update
  // ======================================================================

  logic [1:0][22:0] base;
  logic [1:0][22:0] q_update;
  logic [1:0][22:0] next;

  assign base[0]     = variance[0];
  assign base[1]     = third_vld ? variance[2] : variance[1];
  assign q_update[0] = q_p;
  assign q_update[1] = {1'b0, q_bt};

  for (genvar u = 0; u < 2; u++) begin : g_update
    logic [24:0] difference;
    logic [24:0] step;

    prefix_adder #(
      .WIDTH (25)
    ) u_difference (
      .a        ({2'b00, q_update[u]}),
      .b        (~{2'b00, base[u]}),
      .carry_in (1'b1),
      .sum      (difference)
    );

    assign step = $signed(difference) >>> alpha;

    prefix_adder #(
      .WIDTH (23)
    ) u_sum (
      .a        (base[u]),
      .b        (step[22:0]),
      .carry_in (1'b0),
      .sum      (next[u])
    );
  end

  logic load_init;

  assign load_init = snapshot_done && restart_window;

  for (genvar c = 0; c < 3; c++) begin : g_variance
    logic        variance_gclk;
    logic        update;
    logic [22:0] value;

    if (c == 0) begin : g_p
      assign update = second_vld;
    end else if (c == 1) begin : g_b
      assign update = second_vld;
    end else begin : g_t
      assign update = third_vld;
    end

    clock_gate u_variance_cg (
      .clk     (hclk),
      .en      (update || load_init || !hrst_n),
      .scan_en (scan_en),
      .gclk    (variance_gclk)
    );

    always_ff @(posedge variance_gclk) begin
      if (!hrst_n) begin
        value <= RESET_VINIT;
      end else if (load_init) begin
        value <= vinit_snap[c];
      end else begin
        value <= next[(c == 0) ? 0 : 1];
      end
    end

    assign variance[c] = value;
  end

endmodule
