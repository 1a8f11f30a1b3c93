// ----------------------------------------------------------------------
// sram_mon.sv             monitor SRAM with its input registers
// ----------------------------------------------------------------------

module sram_mon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // Macro pins are launched on the falling edge, half a cycle ahead of the
  // macro clock, so a late SRAM clock branch needs no hold buffers.
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(negedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
