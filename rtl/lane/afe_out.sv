// ----------------------------------------------------------------------
// afe_out.sv              interpolator code and trim port registers
// ----------------------------------------------------------------------

module afe_out (
  input  logic        lclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  win_phase,
  input  logic        states_vld,
  input  logic [19:0] phase,
  input  logic [15:0] base,
  input  logic [15:0] tap,
  output logic [7:0]  afe_pi,
  output logic [7:0]  afe_bl,
  output logic [7:0]  afe_tap
);

  logic load;
  logic afe_gclk;

  // Load at phase 2, two lclk edges after the hclk state update
  assign load = (win_phase == 3'd1) && states_vld;

  clock_gate u_afe_cg (
    .clk     (lclk),
    .en      (load || !rst_n),
    .scan_en (scan_en),
    .gclk    (afe_gclk)
  );

  always_ff @(posedge afe_gclk) begin
    if (!rst_n) begin
      afe_pi  <= '0;
      afe_bl  <= '0;
      afe_tap <= '0;
    end else begin
      afe_pi  <= phase[19:12];
      afe_bl  <= base[15:8];
      afe_tap <= tap[15:8];
    end
  end

endmodule
