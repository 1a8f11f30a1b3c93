// ----------------------------------------------------------------------
// clock_div2.sv           divide-by-two clock gate with test bypass
// ----------------------------------------------------------------------

module clock_div2 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_out
);

  logic pass_next;
  logic gate_enable;

  // test_mode sets the enable flop asynchronously and so holds the gate
  // open from the first edge. On ENA itself the constant would block the
  // rising edge in OpenSTA, which then times no hclk register on sclk.
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      pass_next <= 1'b1;
    end else if (!rst_n) begin
      pass_next <= 1'b0;
    end else begin
      pass_next <= ~pass_next;
    end
  end

  // Open in reset, so that the hclk side is clocked while it is cleared
  assign gate_enable = pass_next | ~rst_n;

  // Kit cell with a fixed name, so that hclk is defined on u_gate/GCLK
  ICGx4_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .GCLK (clk_out)
  );

endmodule
