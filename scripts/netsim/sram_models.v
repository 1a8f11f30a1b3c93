// ----------------------------------------------------------------------
// sram_models.v           SRAM models for gate-level simulation
// ----------------------------------------------------------------------

// The contents start as random defined words, as a powered-up array. A
// write with an unknown enable or address scrambles the array with new
// random words instead of X, because the data path loads the gain table
// before it is used and an X array would only hide real X sources.
// Read data is unknown after an idle edge, as in the kit's model, and
// after an edge with unknown control.

`timescale 1ps/1ps

module netsim_sram #(
  parameter DEPTH = 256,
  parameter ADDR  = 8
) (
  output reg [63:0]      rd_out,
  input      [ADDR-1:0]  addr_in,
  input                  we_in,
  input      [63:0]      wd_in,
  input                  clk,
  input                  ce_in
);

  reg [63:0] memory [0:DEPTH-1];
  integer entry;

  initial
    for (entry = 0; entry < DEPTH; entry = entry + 1)
      memory[entry] = {$random, $random};

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'bx;
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (entry = 0; entry < DEPTH; entry = entry + 1)
          memory[entry] <= {$random, $random};
    end
  end

endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  netsim_sram #(.DEPTH(256), .ADDR(8)) u_array (.*);
endmodule

module fakeram7_128x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [6:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  netsim_sram #(.DEPTH(128), .ADDR(7)) u_array (.*);
endmodule
