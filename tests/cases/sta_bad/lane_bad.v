// ----------------------------------------------------------------------
// lane_bad.v              small partition that breaks the timing limits
// ----------------------------------------------------------------------

// The SLVT buffer string delays one launch clock past the insertion and
// skew limits, five hold buffers take over 8% of the cell area, and the
// late launch misses setup at the capture flop.
module cdr_lane (lclk, test_mode, scan_en, scan_in, d, q, scan_out);
  input  lclk;
  input  test_mode;
  input  scan_en;
  input  scan_in;
  input  d;
  output q;
  output scan_out;

  wire pass_set_n;
  wire pass_reset_n;
  wire pass_qn;
  wire gate_enable;
  wire gate_test;
  wire hclk;
  wire late_clk;
  wire d_held;
  wire launch_qn;
  wire si_held;
  wire path_end;
  wire capture_qn;
  wire cross_held;
  wire other_held;
  wire sink_qn;
  wire clock_delay1;
  wire clock_delay2;
  wire clock_delay3;
  wire clock_delay4;
  wire clock_delay5;
  wire clock_delay6;
  wire clock_delay7;
  wire clock_delay8;
  wire clock_delay9;
  wire clock_delay10;
  wire clock_delay11;
  wire clock_delay12;
  wire clock_delay13;
  wire clock_delay14;
  wire clock_delay15;
  wire clock_delay16;
  wire clock_delay17;
  wire clock_delay18;
  wire clock_delay19;
  wire clock_delay20;
  wire clock_delay21;
  wire clock_delay22;
  wire clock_delay23;
  wire clock_delay24;
  wire clock_delay25;
  wire clock_delay26;
  wire clock_delay27;
  wire clock_delay28;
  wire clock_delay29;
  wire clock_delay30;
  wire clock_delay31;
  wire clock_delay32;
  wire clock_delay33;
  wire clock_delay34;
  wire clock_delay35;
  wire clock_delay36;
  wire clock_delay37;
  wire clock_delay38;
  wire clock_delay39;
  wire logic1;
  wire logic2;
  wire logic3;
  wire logic4;
  wire logic5;
  wire logic6;
  wire logic7;
  wire logic8;
  wire logic9;

  // divider gate and its enable flop, as in the partition
  INVx1_ASAP7_75t_R \u_hclk_div/u_set_inv  (.A(test_mode), .Y(pass_set_n));
  TIEHIx1_ASAP7_75t_R \u_hclk_div/u_tie_hi  (.H(pass_reset_n));
  DFFASRHQNx1_ASAP7_75t_R \u_hclk_div/pass_next  (.CLK(lclk), .D(pass_qn), .QN(pass_qn), .SETN(pass_set_n), .RESETN(pass_reset_n));
  INVx1_ASAP7_75t_R \u_hclk_div/u_pass_inv  (.A(pass_qn), .Y(gate_enable));
  TIELOx1_ASAP7_75t_R \u_hclk_div/u_tie  (.L(gate_test));
  ICGx4_ASAP7_75t_R \u_hclk_div/u_gate  (.CLK(lclk), .ENA(gate_enable), .SE(gate_test), .GCLK(hclk));

  // late launch clock
  BUFx2_ASAP7_75t_SL clock_buffer1 (.A(lclk), .Y(clock_delay1));
  BUFx2_ASAP7_75t_SL clock_buffer2 (.A(clock_delay1), .Y(clock_delay2));
  BUFx2_ASAP7_75t_SL clock_buffer3 (.A(clock_delay2), .Y(clock_delay3));
  BUFx2_ASAP7_75t_SL clock_buffer4 (.A(clock_delay3), .Y(clock_delay4));
  BUFx2_ASAP7_75t_SL clock_buffer5 (.A(clock_delay4), .Y(clock_delay5));
  BUFx2_ASAP7_75t_SL clock_buffer6 (.A(clock_delay5), .Y(clock_delay6));
  BUFx2_ASAP7_75t_SL clock_buffer7 (.A(clock_delay6), .Y(clock_delay7));
  BUFx2_ASAP7_75t_SL clock_buffer8 (.A(clock_delay7), .Y(clock_delay8));
  BUFx2_ASAP7_75t_SL clock_buffer9 (.A(clock_delay8), .Y(clock_delay9));
  BUFx2_ASAP7_75t_SL clock_buffer10 (.A(clock_delay9), .Y(clock_delay10));
  BUFx2_ASAP7_75t_SL clock_buffer11 (.A(clock_delay10), .Y(clock_delay11));
  BUFx2_ASAP7_75t_SL clock_buffer12 (.A(clock_delay11), .Y(clock_delay12));
  BUFx2_ASAP7_75t_SL clock_buffer13 (.A(clock_delay12), .Y(clock_delay13));
  BUFx2_ASAP7_75t_SL clock_buffer14 (.A(clock_delay13), .Y(clock_delay14));
  BUFx2_ASAP7_75t_SL clock_buffer15 (.A(clock_delay14), .Y(clock_delay15));
  BUFx2_ASAP7_75t_SL clock_buffer16 (.A(clock_delay15), .Y(clock_delay16));
  BUFx2_ASAP7_75t_SL clock_buffer17 (.A(clock_delay16), .Y(clock_delay17));
  BUFx2_ASAP7_75t_SL clock_buffer18 (.A(clock_delay17), .Y(clock_delay18));
  BUFx2_ASAP7_75t_SL clock_buffer19 (.A(clock_delay18), .Y(clock_delay19));
  BUFx2_ASAP7_75t_SL clock_buffer20 (.A(clock_delay19), .Y(clock_delay20));
  BUFx2_ASAP7_75t_SL clock_buffer21 (.A(clock_delay20), .Y(clock_delay21));
  BUFx2_ASAP7_75t_SL clock_buffer22 (.A(clock_delay21), .Y(clock_delay22));
  BUFx2_ASAP7_75t_SL clock_buffer23 (.A(clock_delay22), .Y(clock_delay23));
  BUFx2_ASAP7_75t_SL clock_buffer24 (.A(clock_delay23), .Y(clock_delay24));
  BUFx2_ASAP7_75t_SL clock_buffer25 (.A(clock_delay24), .Y(clock_delay25));
  BUFx2_ASAP7_75t_SL clock_buffer26 (.A(clock_delay25), .Y(clock_delay26));
  BUFx2_ASAP7_75t_SL clock_buffer27 (.A(clock_delay26), .Y(clock_delay27));
  BUFx2_ASAP7_75t_SL clock_buffer28 (.A(clock_delay27), .Y(clock_delay28));
  BUFx2_ASAP7_75t_SL clock_buffer29 (.A(clock_delay28), .Y(clock_delay29));
  BUFx2_ASAP7_75t_SL clock_buffer30 (.A(clock_delay29), .Y(clock_delay30));
  BUFx2_ASAP7_75t_SL clock_buffer31 (.A(clock_delay30), .Y(clock_delay31));
  BUFx2_ASAP7_75t_SL clock_buffer32 (.A(clock_delay31), .Y(clock_delay32));
  BUFx2_ASAP7_75t_SL clock_buffer33 (.A(clock_delay32), .Y(clock_delay33));
  BUFx2_ASAP7_75t_SL clock_buffer34 (.A(clock_delay33), .Y(clock_delay34));
  BUFx2_ASAP7_75t_SL clock_buffer35 (.A(clock_delay34), .Y(clock_delay35));
  BUFx2_ASAP7_75t_SL clock_buffer36 (.A(clock_delay35), .Y(clock_delay36));
  BUFx2_ASAP7_75t_SL clock_buffer37 (.A(clock_delay36), .Y(clock_delay37));
  BUFx2_ASAP7_75t_SL clock_buffer38 (.A(clock_delay37), .Y(clock_delay38));
  BUFx2_ASAP7_75t_SL clock_buffer39 (.A(clock_delay38), .Y(clock_delay39));
  BUFx2_ASAP7_75t_SL clock_buffer40 (.A(clock_delay39), .Y(late_clk));

  // launch and capture on lclk
  SDFHx1_ASAP7_75t_R launch (.CLK(late_clk), .D(d_held), .SE(scan_en), .SI(scan_in), .QN(launch_qn));
  INVx1_ASAP7_75t_SL logic_gate1 (.A(launch_qn), .Y(logic1));
  INVx1_ASAP7_75t_SL logic_gate2 (.A(logic1), .Y(logic2));
  INVx1_ASAP7_75t_SL logic_gate3 (.A(logic2), .Y(logic3));
  INVx1_ASAP7_75t_SL logic_gate4 (.A(logic3), .Y(logic4));
  INVx1_ASAP7_75t_SL logic_gate5 (.A(logic4), .Y(logic5));
  INVx1_ASAP7_75t_SL logic_gate6 (.A(logic5), .Y(logic6));
  INVx1_ASAP7_75t_SL logic_gate7 (.A(logic6), .Y(logic7));
  INVx1_ASAP7_75t_SL logic_gate8 (.A(logic7), .Y(logic8));
  INVx1_ASAP7_75t_SL logic_gate9 (.A(logic8), .Y(logic9));
  INVx1_ASAP7_75t_SL logic_gate10 (.A(logic9), .Y(path_end));
  SDFHx1_ASAP7_75t_R capture (.CLK(lclk), .D(path_end), .SE(scan_en), .SI(si_held), .QN(capture_qn));
  SDFHx1_ASAP7_75t_R sink (.CLK(lclk), .D(other_held), .SE(scan_en), .SI(capture_qn), .QN(sink_qn));
  SDFHx1_ASAP7_75t_R slow (.CLK(hclk), .D(cross_held), .SE(scan_en), .SI(sink_qn), .QN(scan_out));

  // hold buffers: port, scan, crossing and other endpoints
  HB4xp67_ASAP7_75t_R hold1 (.A(d), .Y(d_held));
  HB4xp67_ASAP7_75t_R hold2 (.A(launch_qn), .Y(si_held));
  HB4xp67_ASAP7_75t_R hold3 (.A(capture_qn), .Y(cross_held));
  HB4xp67_ASAP7_75t_R hold4 (.A(capture_qn), .Y(other_held));
  HB4xp67_ASAP7_75t_R hold5 (.A(sink_qn), .Y(q));
endmodule
