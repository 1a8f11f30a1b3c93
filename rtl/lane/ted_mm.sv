// ----------------------------------------------------------------------
// ted_mm.sv               Mueller-Muller timing error detector tree
// ----------------------------------------------------------------------

module ted_mm #(
  parameter int DET_POSITIONS = 24
) (
  input  logic                       lclk,
  input  logic                       rst_n,
  input  logic [95:0]                word_dec,
  input  logic [287:0]               word_err,
  input  logic [1:0]                 prev_dec,
  input  logic [5:0]                 prev_err,
  input  logic                       word_vld,
  output logic [8*DET_POSITIONS-1:0] tap_prod,
  output logic                       tree_vld,
  output logic signed [14:0]         ted_sum,
  output logic                       ted_vld
);

  localparam int N = DET_POSITIONS;

  // Symbols with the previous symbol at index 0
  logic [N:0][1:0] code;
  logic [N:0][5:0] error;

  assign code  = {word_dec[2*N-1:0], prev_dec};
  assign error = {word_err[6*N-1:0], prev_err};

  // ======================================================================
  // Products
  // ======================================================================

  // lead_product[k] = e(k) D(k-1) and lag_product[k] = -e(k-1) D(k). The
  // lag product takes the inverted code, because code 3 - c is level -D.
  logic [N-1:0][7:0] lead_product;
  logic [N-1:0][7:0] lag_product;

  for (genvar k = 0; k < N; k++) begin : position
    symbol_product u_lead (
      .err     (error[k+1]),
      .code    (code[k]),
      .product (lead_product[k])
    );

    symbol_product u_lag (
      .err     (error[k]),
      .code    (~code[k+1]),
      .product (lag_product[k])
    );
  end

  always_ff @(posedge lclk)
    tap_prod <= lead_product;

  // Valid of the products and of the trees' middle stage. All three trees
  // take tree_vld, so that no tree keeps a copy of these registers.
  logic prod_vld;

  always_ff @(posedge lclk)
    if (!rst_n) begin
      prod_vld <= 1'b0;
      tree_vld <= 1'b0;
    end else begin
      prod_vld <= word_vld;
      tree_vld <= prod_vld;
    end

  // ======================================================================
  // Lag tree
  // ======================================================================

  // ted_sum carries only the lag products. The lead products reach the
  // window sum through tap_sum, and window_acc adds the two.

  // Each product enters with its sign bit inverted, which adds 128, and the
  // bias row takes N x 128 back off.
  localparam logic [13:0] BIAS = 14'(-128 * N);

  logic [N-1:0][13:0]  lag_rows;
  logic signed [13:0]  lag_sum;

  for (genvar k = 0; k < N; k++) begin : row
    assign lag_rows[k] = {6'b0, ~lag_product[k][7], lag_product[k][6:0]};
  end

  // The products leave room for three levels at C+1. The other six fit in
  // C+2, so C+3 holds only the final add.
  csa_tree #(
    .ROWS          (N),
    .WIDTH         (14),
    .BIAS          (BIAS),
    .STAGES        (3),
    .LEVELS_FIRST  (3),
    .LEVELS_SECOND (6),
    .VALID_STAGE   (2)
  ) u_tree (
    .clk      (lclk),
    .rst_n    (rst_n),
    .rows_in  (lag_rows),
    .valid_in (tree_vld),
    .sum      (lag_sum),
    .sum_vld  (ted_vld)
  );

  // |L| is at most 48 x 96 at the largest N, so 14 bits hold it exactly.
  assign ted_sum = {lag_sum[13], lag_sum};

endmodule
