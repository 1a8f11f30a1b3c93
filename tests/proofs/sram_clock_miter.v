// ----------------------------------------------------------------------
// sram_clock_miter.v      sram_gain against a mutant, read data by edge
// ----------------------------------------------------------------------

module sram_clock_miter (
  input wire        rst_n_in,
  input wire        lane_ce_in,
  input wire [6:0]  lane_addr_in,
  input wire        reg_ce_in,
  input wire        reg_we_in,
  input wire [6:0]  reg_addr_in,
  input wire [63:0] reg_wdata_in
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // Every input comes from a rising-edge register of the lane clock, as
  // the partition's port and the bridge drive it.
  reg        rst_n = 1'b0;
  reg        lane_ce;
  reg [6:0]  lane_addr;
  reg        reg_ce;
  reg        reg_we;
  reg [6:0]  reg_addr;
  reg [63:0] reg_wdata;
  reg [1:0]  reset_edges = 2'd0;

  always @(posedge clk) begin
    rst_n     <= rst_n_in && reset_edges == 2'd3;
    lane_ce   <= lane_ce_in;
    lane_addr <= lane_addr_in;
    reg_ce    <= reg_ce_in;
    reg_we    <= reg_we_in;
    reg_addr  <= reg_addr_in;
    reg_wdata <= reg_wdata_in;
    if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
  end

  wire [63:0] rdata_rtl;
  wire [63:0] rdata_mutant;

  sram_gain u_rtl (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_ce   (lane_ce),
    .lane_addr (lane_addr),
    .reg_ce    (reg_ce),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .rdata     (rdata_rtl)
  );

  sram_gain_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_ce   (lane_ce),
    .lane_addr (lane_addr),
    .reg_ce    (reg_ce),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .rdata     (rdata_mutant)
  );

  // Every reader of rdata is a rising-edge register.
  reg [63:0] seen_rtl;
  reg [63:0] seen_mutant;
  reg        checking = 1'b0;

  always @(posedge clk) begin
    seen_rtl    <= rdata_rtl;
    seen_mutant <= rdata_mutant;
    checking    <= reset_edges == 2'd3;
  end

  always @*
    if (checking)
      assert (seen_rtl == seen_mutant);

endmodule
