// ----------------------------------------------------------------------
// sram_word.v             gain SRAM model with one tracked word
// ----------------------------------------------------------------------

// Only address 0 is stored, and every other address reads its own number.
// The logic ahead of the macro passes addresses through registers and a
// multiplexer alone, so address 0 stands for every address. An idle edge
// reads a fixed value where the kit's model gives X, so that both copies
// show it at the same edges.
module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out = {64{1'b1}};
  input      [6:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] word0 = 64'd0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in && addr_in == 7'd0)
        word0 <= wd_in;
      rd_out <= (addr_in == 7'd0) ? word0 : {57'd0, addr_in};
    end else begin
      rd_out <= {64{1'b1}};
    end
  end

endmodule
