// ----------------------------------------------------------------------
// scan_bad.v              three chains, two of them faulty
// ----------------------------------------------------------------------

// Chain 0 is sound. In chain 1 the clock gate of the middle flop has its
// test enable tied low, so that flop holds in shift. Chain 2 is sound but
// its line in scan_chains.rpt claims one flop more than it has.

module scan_bad (lclk, rst_n, scan_en, test_mode, func_en, scan_in, scan_out);
 input lclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input func_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire tie_low;
 wire gated_clk;
 wire c0_q0, c0_q1, c0_q2;
 wire c1_q0, c1_q1, c1_q2;
 wire c2_q0, c2_q1, c2_q2;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx1_ASAP7_75t_R gate (.CLK(lclk), .ENA(func_en), .SE(tie_low), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(lclk), .D(c0_q2), .SE(scan_en), .SI(scan_in[0]), .QN(c0_q0));
 SDFHx1_ASAP7_75t_R c0_f1 (.CLK(lclk), .D(c0_q0), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
 SDFHx1_ASAP7_75t_R c0_f2 (.CLK(lclk), .D(c0_q1), .SE(scan_en), .SI(c0_q1), .QN(c0_q2));
 BUFx2_ASAP7_75t_R c0_out (.A(c0_q2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(lclk), .D(c1_q2), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(gated_clk), .D(c1_q0), .SE(scan_en), .SI(c1_q0), .QN(c1_q1));
 SDFHx1_ASAP7_75t_R c1_f2 (.CLK(lclk), .D(c1_q1), .SE(scan_en), .SI(c1_q1), .QN(c1_q2));
 BUFx2_ASAP7_75t_R c1_out (.A(c1_q2), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(lclk), .D(c2_q2), .SE(scan_en), .SI(scan_in[2]), .QN(c2_q0));
 SDFHx1_ASAP7_75t_R c2_f1 (.CLK(lclk), .D(c2_q0), .SE(scan_en), .SI(c2_q0), .QN(c2_q1));
 SDFHx1_ASAP7_75t_R c2_f2 (.CLK(lclk), .D(c2_q1), .SE(scan_en), .SI(c2_q1), .QN(c2_q2));
 INVx1_ASAP7_75t_R c2_out (.A(c2_q2), .Y(scan_out[2]));
endmodule
