// ----------------------------------------------------------------------
// sram_gain.sv            gain-table SRAM with its input registers
// ----------------------------------------------------------------------

module sram_gain (
  input  logic        clk,
  input  logic        rst_n,

  // Partition read
  input  logic        lane_ce,
  input  logic [6:0]  lane_addr,

  // Register port access
  input  logic        reg_ce,
  input  logic        reg_we,
  input  logic [6:0]  reg_addr,
  input  logic [63:0] reg_wdata,

  output logic [63:0] rdata
);

  logic        lane_ce_q;
  logic [6:0]  lane_addr_q;
  logic        reg_ce_q;
  logic        reg_we_q;
  logic [6:0]  reg_addr_q;
  logic [63:0] wdata_q;

  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;

  // Macro pins are launched on the falling edge, half a cycle ahead of the
  // macro clock, so a late SRAM clock branch needs no hold buffers.
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      lane_ce_q <= 1'b0;
      reg_ce_q  <= 1'b0;
      reg_we_q  <= 1'b0;
    end else begin
      lane_ce_q <= lane_ce;
      reg_ce_q  <= reg_ce;
      reg_we_q  <= reg_we;
    end
  end

  always_ff @(negedge clk) begin
    lane_addr_q <= lane_addr;
    reg_addr_q  <= reg_addr;
    wdata_q     <= reg_wdata;
  end

  // Partition read first. The choice is made after the registers, so the
  // partition's port reaches them through the reset gate alone in its
  // half-cycle path.
  assign ram_ce   = lane_ce_q || reg_ce_q;
  assign ram_we   = reg_we_q && !lane_ce_q;
  assign ram_addr = lane_ce_q ? lane_addr_q : reg_addr_q;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
