// ----------------------------------------------------------------------
// prefix_adder.sv         Sklansky parallel-prefix adder
// ----------------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0]             half_sum;
  logic [LEVELS:0][WIDTH-1:0]   carry_generate;
  // The group propagate of the last level and of groups that already reach
  // bit 0 is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0]   carry_propagate;
  /* verilator lint_on UNUSEDSIGNAL */

  // Bit generate and propagate
  assign half_sum           = a ^ b;
  assign carry_propagate[0] = half_sum;
  assign carry_generate[0]  = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};

  // Prefix levels
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    for (genvar i = 0; i < WIDTH; i++) begin : bit_node
      if (((i >> (l - 1)) & 1) == 1) begin : merge
        localparam int J = ((i >> (l - 1)) << (l - 1)) - 1;
        assign carry_generate[l][i]  = carry_generate[l-1][i] | (carry_propagate[l-1][i] & carry_generate[l-1][J]);
        assign carry_propagate[l][i] = carry_propagate[l-1][i] & carry_propagate[l-1][J];
      end else begin : pass
        assign carry_generate[l][i]  = carry_generate[l-1][i];
        assign carry_propagate[l][i] = carry_propagate[l-1][i];
      end
    end
  end

  // Sum
  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
