// ----------------------------------------------------------------------
// symbol_product.sv       slicer error times PAM4 level
// ----------------------------------------------------------------------

module symbol_product (
  input  logic [5:0] err,
  input  logic [1:0] code,
  output logic [7:0] product
);

  // One addition x + y + carry_in forms every product, because -e is
  // ~e + 1, 3e is 4e + ~e + 1 and -3e is e + ~(4e) + 1.
  logic       invert_error;
  logic       level_three;
  logic       level_minus_three;
  logic [7:0] operand_x;
  logic [7:0] operand_y;
  logic       carry_in;

  assign invert_error      = code[0];
  assign level_three       = code[1] ~^ code[0];
  assign level_minus_three = ~code[1] & ~code[0];
  assign operand_x         = {{2{err[5]}}, err} ^ {8{invert_error}};
  assign operand_y         = ({err, 2'b00} ^ {8{level_minus_three}}) & {8{level_three}};
  assign carry_in          = ~(code[1] & ~code[0]);

  prefix_adder #(
    .WIDTH (8)
  ) u_adder (
    .a        (operand_x),
    .b        (operand_y),
    .carry_in (carry_in),
    .sum      (product)
  );

endmodule
