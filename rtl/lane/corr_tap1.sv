// ----------------------------------------------------------------------
// corr_tap1.sv            DFE tap-1 error correlation tree
// ----------------------------------------------------------------------

module corr_tap1 #(
  parameter int DET_POSITIONS = 24
) (
  input  logic                       lclk,
  input  logic                       rst_n,
  input  logic [8*DET_POSITIONS-1:0] tap_prod,
  input  logic                       tree_vld,
  output logic signed [13:0]         tap_sum,
  output logic                       tap_vld
);

  localparam int N = DET_POSITIONS;

  // Each product enters with its sign bit inverted, which adds 128, and the
  // bias row takes N x 128 back off.
  localparam logic [13:0] BIAS = 14'(-128 * N);

  logic [N-1:0][13:0] tap_rows;

  for (genvar k = 0; k < N; k++) begin : row
    assign tap_rows[k] = {6'b0, ~tap_prod[8*k+7], tap_prod[8*k +: 7]};
  end

  csa_tree #(
    .ROWS         (N),
    .WIDTH        (14),
    .BIAS         (BIAS),
    .STAGES       (2),
    .LEVELS_FIRST (7),
    .VALID_STAGE  (1)
  ) u_tree (
    .clk      (lclk),
    .rst_n    (rst_n),
    .rows_in  (tap_rows),
    .valid_in (tree_vld),
    .sum      (tap_sum),
    .sum_vld  (tap_vld)
  );

endmodule
