// ----------------------------------------------------------------------
// csa_multiplier.sv       Wallace-tree multiplier with prefix final add
// ----------------------------------------------------------------------

module csa_multiplier #(
  parameter int A_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter int B_WIDTH  = 16,
  parameter bit B_SIGNED = 1'b0,
  parameter int P_WIDTH  = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] product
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

  localparam int ROWS   = B_WIDTH;
  localparam int LEVELS = levels_to_two(ROWS);

  // ======================================================================
  // Partial products
  // ======================================================================

  // The product is formed modulo 2^P_WIDTH. A signed multiplier bit of
  // weight -2^(B_WIDTH-1) enters as the inverted row plus a carry in.
  logic [P_WIDTH-1:0]                      a_extended;
  logic [LEVELS:0][ROWS-1:0][P_WIDTH-1:0]  rows;
  logic                                    carry_in;

  if (A_SIGNED) begin : g_a_signed
    assign a_extended = P_WIDTH'($signed(a));
  end else begin : g_a_unsigned
    assign a_extended = P_WIDTH'(a);
  end

  for (genvar j = 0; j < ROWS; j++) begin : g_partial
    if (B_SIGNED && (j == ROWS - 1)) begin : g_negative
      assign rows[0][j] = b[j] ? ~(a_extended << j) : '0;
    end else begin : g_positive
      assign rows[0][j] = b[j] ? (a_extended << j) : '0;
    end
  end

  if (B_SIGNED) begin : g_carry_signed
    assign carry_in = b[B_WIDTH-1];
  end else begin : g_carry_unsigned
    assign carry_in = 1'b0;
  end

  // ======================================================================
  // Carry-save reduction
  // ======================================================================

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int REST   = COUNT % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [P_WIDTH-1:0] x;
      logic [P_WIDTH-1:0] y;
      logic [P_WIDTH-1:0] z;

      assign x = rows[l][3*g];
      assign y = rows[l][3*g+1];
      assign z = rows[l][3*g+2];

      assign rows[l+1][2*g]   = x ^ y ^ z;
      assign rows[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_pass
      if ((r >= 2 * GROUPS) && (r < 2 * GROUPS + REST)) begin : g_rest
        assign rows[l+1][r] = rows[l][3*GROUPS + r - 2*GROUPS];
      end else if (r >= 2 * GROUPS + REST) begin : g_empty
        assign rows[l+1][r] = '0;
      end
    end
  end

  // ======================================================================
  // Final add
  // ======================================================================

  prefix_adder #(
    .WIDTH (P_WIDTH)
  ) u_final (
    .a        (rows[LEVELS][0]),
    .b        (rows[LEVELS][1]),
    .carry_in (carry_in),
    .sum      (product)
  );

endmodule
