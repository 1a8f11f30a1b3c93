// ----------------------------------------------------------------------
// quad_bad.v              small top with one flop off the scan clock
// ----------------------------------------------------------------------

// stray_q is clocked straight from lclk0, so sclk never reaches it.
module cdr_quad (lclk0, scan_clk, test_mode, scan_en, scan_in, din, dout, scan_out);
  input  lclk0;
  input  scan_clk;
  input  test_mode;
  input  scan_en;
  input  scan_in;
  input  din;
  output dout;
  output scan_out;

  wire lclk0_root;
  wire test_mode_n;
  wire in_qn;
  wire lane_q;
  wire lane_scan_out;

  // clock mux at the lane clock root
  INVx1_ASAP7_75t_R u_test_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R \u_lclk0_mux/u_mux  (.A1(scan_clk), .A2(test_mode), .B1(lclk0), .B2(test_mode_n), .Y(lclk0_root));

  SDFHx1_ASAP7_75t_R in_q (.CLK(lclk0_root), .D(din), .SE(scan_en), .SI(scan_in), .QN(in_qn));

  cdr_lane u_lane0 (.lclk(lclk0_root), .test_mode(test_mode), .scan_en(scan_en), .scan_in(in_qn),
    .d(in_qn), .q(lane_q), .scan_out(lane_scan_out));

  SDFHx1_ASAP7_75t_R stray_q (.CLK(lclk0), .D(lane_q), .SE(scan_en), .SI(lane_scan_out), .QN(dout));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(dout), .Y(scan_out));
endmodule
