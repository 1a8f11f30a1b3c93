// ----------------------------------------------------------------------
// sram_mon.sv             monitor SRAM with its input registers
// ----------------------------------------------------------------------

module sram_mon (
  input  logic        clk,
  input  logic        rst_n,

  // Monitor capture
  input  logic        capture_vld,
  input  logic        capture_ready,
  input  logic [7:0]  capture_addr,
  input  logic [63:0] capture_data,

  // Register port access
  input  logic        reg_ce,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,

  output logic [63:0] rdata
);

  logic        capture_q;
  logic [7:0]  capture_addr_q;
  logic [63:0] capture_data_q;
  logic        reg_ce_q;
  logic        reg_we_q;
  logic [7:0]  reg_addr_q;
  logic [63:0] reg_wdata_q;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // Macro pins are launched on the falling edge, half a cycle ahead of the
  // macro clock, so a late SRAM clock branch needs no hold buffers.
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      reg_ce_q  <= 1'b0;
      reg_we_q  <= 1'b0;
    end else begin
      capture_q <= capture_vld && capture_ready;
      reg_ce_q  <= reg_ce;
      reg_we_q  <= reg_we;
    end
  end

  always_ff @(negedge clk) begin
    capture_addr_q <= capture_addr;
    capture_data_q <= capture_data;
    reg_addr_q     <= reg_addr;
    reg_wdata_q    <= reg_wdata;
  end

  // Capture write first. The choice is made after the registers, so the
  // partition's port reaches them through one gate at most in its
  // half-cycle path.
  assign ram_ce    = capture_q || reg_ce_q;
  assign ram_we    = capture_q || reg_we_q;
  assign ram_addr  = capture_q ? capture_addr_q : reg_addr_q;
  assign ram_wdata = capture_q ? capture_data_q : reg_wdata_q;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
