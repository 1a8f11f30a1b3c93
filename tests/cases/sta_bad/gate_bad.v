// ----------------------------------------------------------------------
// gate_bad.v              partition with test_mode on the divider's enable
// ----------------------------------------------------------------------

// test_mode reaches the gate's ENA directly. Held at 1 in shift, it leaves
// slow with sclk listed but no rising edge.
module cdr_lane (lclk, test_mode, scan_en, scan_in, d, q);
  input  lclk;
  input  test_mode;
  input  scan_en;
  input  scan_in;
  input  d;
  output q;

  wire pass_qn;
  wire gate_enable;
  wire gate_test;
  wire hclk;
  wire fast_qn;

  // divider gate
  DFFHQNx1_ASAP7_75t_R \u_hclk_div/pass_next  (.CLK(lclk), .D(pass_qn), .QN(pass_qn));
  OR2x2_ASAP7_75t_R \u_hclk_div/u_force  (.A(test_mode), .B(pass_qn), .Y(gate_enable));
  TIELOx1_ASAP7_75t_R \u_hclk_div/u_tie  (.L(gate_test));
  ICGx4_ASAP7_75t_R \u_hclk_div/u_gate  (.CLK(lclk), .ENA(gate_enable), .SE(gate_test), .GCLK(hclk));

  // one register on each clock
  SDFHx1_ASAP7_75t_R fast (.CLK(lclk), .D(d), .SE(scan_en), .SI(scan_in), .QN(fast_qn));
  SDFHx1_ASAP7_75t_R slow (.CLK(hclk), .D(fast_qn), .SE(scan_en), .SI(fast_qn), .QN(q));
endmodule
