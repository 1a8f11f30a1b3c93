// ----------------------------------------------------------------------
// nb_pipe.sv              neighbor's bus, two fclk stages
// ----------------------------------------------------------------------

module nb_pipe (
  input  logic         clk,
  input  logic [543:0] nb_in,
  output logic [543:0] nb_out
);

  logic [543:0] west_q;
  logic [543:0] east_q;

  // West column, placed beside nb_in
  always_ff @(posedge clk) begin
    west_q <= nb_in;
  end

  // East column, placed beside nb_out
  always_ff @(posedge clk) begin
    east_q <= west_q;
  end

  assign nb_out = east_q;

endmodule
