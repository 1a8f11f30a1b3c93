// ----------------------------------------------------------------------
// ted_mm.sv               Mueller-Muller timing error detector tree
// ----------------------------------------------------------------------

module ted_mm #(
  parameter int DET_POSITIONS = 48
) (
  input  logic                       lclk,
  input  logic                       rst_n,
  input  logic [95:0]                word_dec,
  input  logic [287:0]               word_err,
  input  logic [1:0]                 prev_dec,
  input  logic [5:0]                 prev_err,
  input  logic                       word_vld,
  output logic [8*DET_POSITIONS-1:0] tap_prod,
  output logic                       prod_vld,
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

  always_ff @(posedge lclk)
    if (!rst_n)
      prod_vld <= 1'b0;
    else
      prod_vld <= word_vld;

  // ======================================================================
  // TED tree
  // ======================================================================

  // Each product enters with its sign bit inverted, which adds 128, and the
  // bias row takes 2N x 128 back off.
  localparam logic [14:0] BIAS = 15'(-256 * N);

  logic [2*N-1:0][14:0] ted_rows;

  for (genvar k = 0; k < N; k++) begin : row
    assign ted_rows[k]   = {7'b0, ~lead_product[k][7], lead_product[k][6:0]};
    assign ted_rows[N+k] = {7'b0, ~lag_product[k][7], lag_product[k][6:0]};
  end

  csa_tree #(
    .ROWS          (2 * N),
    .WIDTH         (15),
    .BIAS          (BIAS),
    .STAGES        (3),
    .LEVELS_FIRST  (4),
    .LEVELS_SECOND (6)
  ) u_tree (
    .clk      (lclk),
    .rst_n    (rst_n),
    .rows_in  (ted_rows),
    .valid_in (word_vld),
    .sum      (ted_sum),
    .sum_vld  (ted_vld)
  );

endmodule
