// ----------------------------------------------------------------------
// csa_tree.sv             pipelined carry-save adder tree
// ----------------------------------------------------------------------

module csa_tree #(
  parameter int               ROWS          = 48,
  parameter int               WIDTH         = 14,
  parameter logic [WIDTH-1:0] BIAS          = '0,
  parameter int               STAGES        = 2,
  parameter int               LEVELS_FIRST  = 6,
  parameter int               LEVELS_SECOND = 0,
  parameter int               VALID_STAGE   = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  input  logic                       valid_in,
  output logic signed [WIDTH-1:0]    sum,
  output logic                       sum_vld
);

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Level count and stage boundaries
  localparam int INPUT_ROWS = ROWS + 1;
  localparam int PLANNED    = LEVELS_FIRST + ((STAGES == 3) ? LEVELS_SECOND : 0);
  localparam int NEEDED     = levels_to_two(INPUT_ROWS);
  localparam int LEVELS     = (NEEDED > PLANNED) ? NEEDED : PLANNED;
  localparam int BOUNDARY_1 = (STAGES >= 2) ? LEVELS_FIRST : -1;
  localparam int BOUNDARY_2 = (STAGES == 3) ? LEVELS_FIRST + LEVELS_SECOND : -1;

  // ======================================================================
  // 3:2 levels
  // ======================================================================

  // The bias row corrects the inverted sign bits of the input rows. Every
  // row is WIDTH wide and the sum is taken modulo 2^WIDTH, so the zero upper
  // bits of early rows and carries out of the top bit are trimmed by
  // synthesis.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_after(INPUT_ROWS, l);

    logic [COUNT-1:0][WIDTH-1:0] reduced;
    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (l == 0) begin : inputs
      assign reduced = {BIAS, rows_in};
    end else begin : compress
      localparam int PREVIOUS = rows_after(INPUT_ROWS, l - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x              = level[l-1].rows[3*g];
        assign y              = level[l-1].rows[3*g+1];
        assign z              = level[l-1].rows[3*g+2];
        assign majority       = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign reduced[2*g]   = x ^ y ^ z;
        assign reduced[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign reduced[r-GROUPS] = level[l-1].rows[r];
      end
    end

    if (l == BOUNDARY_1 || l == BOUNDARY_2) begin : stage_register
      always_ff @(posedge clk)
        rows <= reduced;
    end else begin : stage_wire
      assign rows = reduced;
    end
  end

  // ======================================================================
  // Final add
  // ======================================================================

  // valid_in belongs to the rows after VALID_STAGE register stages. A
  // caller that already holds the valid of a later stage passes that one,
  // so that the tree keeps no copy of the caller's registers.
  logic [STAGES-1:VALID_STAGE] valid_pipe;
  logic [STAGES:VALID_STAGE]   valid_chain;
  logic [WIDTH-1:0]            total;

  assign valid_chain = {valid_pipe, valid_in};

  always_ff @(posedge clk)
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= valid_chain[STAGES-1:VALID_STAGE];

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a        (level[LEVELS].rows[0]),
    .b        (level[LEVELS].rows[1]),
    .carry_in (1'b0),
    .sum      (total)
  );

  // Invalid word
  always_ff @(posedge clk)
    sum <= valid_chain[STAGES-1] ? total : '0;

  assign sum_vld = valid_chain[STAGES];

endmodule
