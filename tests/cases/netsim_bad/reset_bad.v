// ----------------------------------------------------------------------
// reset_bad.v             lane ports with an unreset read enable
// ----------------------------------------------------------------------

// gt_ce comes from a toggle flop without reset, so it stays unknown after
// the release. afe_pi comes from a flop with a synchronous reset and must
// not be reported. Every other output is tied low.

module cdr_lane (lclk, rst_n, test_mode, scan_en, scan_in, scan_out,
    slc_vld, slc_dec, slc_err, cfg_req, cfg_we, cfg_addr, cfg_wdata,
    cfg_ack, cfg_rdata, gt_ce, gt_addr, gt_rdata, mon_vld, mon_data,
    afe_pi, afe_bl, afe_tap);
 input lclk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input slc_vld;
 input [95:0] slc_dec;
 input [287:0] slc_err;
 input cfg_req;
 input cfg_we;
 input [6:0] cfg_addr;
 input [31:0] cfg_wdata;
 output cfg_ack;
 output [31:0] cfg_rdata;
 output gt_ce;
 output [6:0] gt_addr;
 input [63:0] gt_rdata;
 output mon_vld;
 output [63:0] mon_data;
 output [7:0] afe_pi;
 output [7:0] afe_bl;
 output [7:0] afe_tap;

 wire toggle_qn;
 wire held_qn;
 wire held_d;
 wire held_q;

 SDFHx1_ASAP7_75t_R toggle (.CLK(lclk), .D(toggle_qn), .SE(scan_en), .SI(scan_in[0]), .QN(toggle_qn));
 BUFx2_ASAP7_75t_R gt_ce_buffer (.A(toggle_qn), .Y(gt_ce));

 INVx1_ASAP7_75t_R held_inv (.A(held_qn), .Y(held_q));
 AND2x2_ASAP7_75t_R held_reset (.A(rst_n), .B(slc_vld), .Y(held_d));
 SDFHx1_ASAP7_75t_R held (.CLK(lclk), .D(held_d), .SE(scan_en), .SI(scan_in[1]), .QN(held_qn));
 BUFx2_ASAP7_75t_R afe_pi_buffer (.A(held_q), .Y(afe_pi[0]));

 assign afe_pi[7] = 1'b0;
 assign afe_pi[6] = 1'b0;
 assign afe_pi[5] = 1'b0;
 assign afe_pi[4] = 1'b0;
 assign afe_pi[3] = 1'b0;
 assign afe_pi[2] = 1'b0;
 assign afe_pi[1] = 1'b0;
 assign afe_bl = 8'h00;
 assign afe_tap = 8'h00;
 assign cfg_ack = 1'b0;
 assign cfg_rdata = 32'h00000000;
 assign gt_addr = 7'h00;
 assign mon_vld = 1'b0;
 assign mon_data = 64'h0000000000000000;
 assign scan_out = 16'h0000;
endmodule
