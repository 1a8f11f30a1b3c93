// ----------------------------------------------------------------------
// corr_baseline.sv        baseline error correlation tree
// ----------------------------------------------------------------------

module corr_baseline #(
  parameter int DET_POSITIONS = 24
) (
  input  logic                lclk,
  input  logic                rst_n,
  input  logic [287:0]        word_err,
  input  logic                tree_vld,
  output logic signed [11:0]  base_sum,
  output logic                base_vld
);

  localparam int N = DET_POSITIONS;

  // Each error enters with its sign bit inverted, which adds 32, and the
  // bias row takes N x 32 back off.
  localparam logic [11:0] BIAS = 12'(-32 * N);

  logic [N-1:0][11:0] base_rows;

  for (genvar k = 0; k < N; k++) begin : row
    assign base_rows[k] = {6'b0, ~word_err[6*k+5], word_err[6*k +: 5]};
  end

  csa_tree #(
    .ROWS          (N),
    .WIDTH         (12),
    .BIAS          (BIAS),
    .STAGES        (3),
    .LEVELS_FIRST  (5),
    .LEVELS_SECOND (4),
    .VALID_STAGE   (2)
  ) u_tree (
    .clk      (lclk),
    .rst_n    (rst_n),
    .rows_in  (base_rows),
    .valid_in (tree_vld),
    .sum      (base_sum),
    .sum_vld  (base_vld)
  );

endmodule
