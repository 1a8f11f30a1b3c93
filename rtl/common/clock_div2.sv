// ----------------------------------------------------------------------
// clock_div2.sv           divide-by-two clock with test bypass
// ----------------------------------------------------------------------

module clock_div2 (
  input  logic clk,
  input  logic clr_n,
  input  logic test_mode,
  output logic clk_out
);

  logic toggle;
  logic func_sel;

  // Divider flop
  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Output mux as kit cells, so that the generated clock has a fixed pin
  // (u_clk_mux/Y) to be defined on.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (test_mode),
    .Y (func_sel)
  );

  AO22x1_ASAP7_75t_R u_clk_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (toggle),
    .B2 (func_sel),
    .Y  (clk_out)
  );

endmodule
