// ----------------------------------------------------------------------
// slicer_in.sv            slicer word port register
// ----------------------------------------------------------------------

module slicer_in #(
  parameter int DET_POSITIONS = 24
) (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [95:0]  slc_dec,
  input  logic [287:0] slc_err,
  input  logic         slc_vld,
  output logic [95:0]  word_dec,
  output logic [287:0] word_err,
  output logic [1:0]   prev_dec,
  output logic [5:0]   prev_err,
  output logic         word_vld
);

  // Word clock gate, forced on in reset so that reset values load
  logic load_en;
  logic word_clk;

  assign load_en = slc_vld | ~rst_n;

  clock_gate u_word_gate (
    .clk     (lclk),
    .en      (load_en),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  // Port register
  // Position 47 resets to code 0 and error 0, so the first valid word after
  // a reset takes that as its previous symbol.
  for (genvar k = 0; k < 48; k++) begin : position
    if (k == 47) begin : last
      always_ff @(posedge word_clk)
        if (!rst_n) begin
          word_dec[2*k +: 2] <= '0;
          word_err[6*k +: 6] <= '0;
        end else begin
          word_dec[2*k +: 2] <= slc_dec[2*k +: 2];
          word_err[6*k +: 6] <= slc_err[6*k +: 6];
        end
    end else if (k < DET_POSITIONS) begin : used
      always_ff @(posedge word_clk) begin
        word_dec[2*k +: 2] <= slc_dec[2*k +: 2];
        word_err[6*k +: 6] <= slc_err[6*k +: 6];
      end
    end else begin : unused
      assign word_dec[2*k +: 2] = '0;
      assign word_err[6*k +: 6] = '0;
    end
  end

  // Previous symbol
  always_ff @(posedge word_clk)
    if (!rst_n) begin
      prev_dec <= '0;
      prev_err <= '0;
    end else begin
      prev_dec <= word_dec[95:94];
      prev_err <= word_err[287:282];
    end

  always_ff @(posedge lclk)
    if (!rst_n)
      word_vld <= 1'b0;
    else
      word_vld <= slc_vld;

endmodule
