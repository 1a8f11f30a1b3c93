// ----------------------------------------------------------------------
// cdr_quad.sv             quad CDR top level
// ----------------------------------------------------------------------

module cdr_quad (
  // Lane 0
  input  logic         lclk0,
  input  logic         l0_rst_n,
  input  logic [95:0]  l0_slc_dec,
  input  logic [287:0] l0_slc_err,
  input  logic         l0_slc_vld,
  output logic [7:0]   l0_afe_pi,
  output logic [7:0]   l0_afe_bl,
  output logic [7:0]   l0_afe_tap,

  // Lane 1
  input  logic         lclk1,
  input  logic         l1_rst_n,
  input  logic [95:0]  l1_slc_dec,
  input  logic [287:0] l1_slc_err,
  input  logic         l1_slc_vld,
  output logic [7:0]   l1_afe_pi,
  output logic [7:0]   l1_afe_bl,
  output logic [7:0]   l1_afe_tap,

  // Lane 2
  input  logic         lclk2,
  input  logic         l2_rst_n,
  input  logic [95:0]  l2_slc_dec,
  input  logic [287:0] l2_slc_err,
  input  logic         l2_slc_vld,
  output logic [7:0]   l2_afe_pi,
  output logic [7:0]   l2_afe_bl,
  output logic [7:0]   l2_afe_tap,

  // Lane 3
  input  logic         lclk3,
  input  logic         l3_rst_n,
  input  logic [95:0]  l3_slc_dec,
  input  logic [287:0] l3_slc_err,
  input  logic         l3_slc_vld,
  output logic [7:0]   l3_afe_pi,
  output logic [7:0]   l3_afe_bl,
  output logic [7:0]   l3_afe_tap,

  // Neighbor's bus
  input  logic         fclk,
  input  logic         fab_rst_n,
  input  logic [543:0] nb_in,
  output logic [543:0] nb_out,

  // Register port
  input  logic         rclk,
  input  logic         reg_rst_n,
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [11:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [72:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [72:0]  scan_out
);

  // Lane clocks and resets
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;

  // Partition registers
  logic        cfg_req       [4];
  logic        cfg_we        [4];
  logic [6:0]  cfg_addr      [4];
  logic [31:0] cfg_wdata     [4];
  logic        cfg_ack       [4];
  logic [31:0] cfg_rdata     [4];

  // Gain table
  logic        gt_ce         [4];
  logic [6:0]  gt_addr       [4];
  logic [63:0] gt_rdata      [4];
  logic        gain_ce       [4];
  logic        gain_we       [4];
  logic [6:0]  gain_addr     [4];
  logic [63:0] gain_wdata    [4];

  // Monitor
  logic        mon_vld       [4];
  logic [63:0] mon_data      [4];
  logic        monitor_ce    [4];
  logic        monitor_we    [4];
  logic [7:0]  monitor_addr  [4];
  logic [63:0] monitor_wdata [4];
  logic        capture_ready [4];
  logic [7:0]  capture_addr  [4];
  logic [63:0] monitor_rdata [4];

  // Partition scan outputs, threaded through the top at stitching
  logic [15:0] lane_scan_out [4];

  // Lane handshakes
  logic [3:0]  lane_req;
  logic        lane_we;
  logic [9:0]  lane_addr;
  logic [31:0] lane_wdata;
  logic [3:0]  lane_ack;
  logic [31:0] lane_rdata    [4];

  // Register and fabric clocks
  logic        reg_clk;
  logic        reg_rst_sync_n;
  logic        fab_clk;

  // ====================================================================
  // Lane 0
  // ====================================================================

  clock_mux u_lclk0_mux (
    .clk_func (lclk0),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (lane_clk[0])
  );

  reset_sync u_lane0_rst (
    .clk         (lane_clk[0]),
    .arst_n      (l0_rst_n),
    .rst_async_n (),
    .rst_n       (lane_rst_n[0])
  );

  cdr_lane u_lane0 (
    .lclk      (lane_clk[0]),
    .rst_n     (l0_rst_n),
    .slc_dec   (l0_slc_dec),
    .slc_err   (l0_slc_err),
    .slc_vld   (l0_slc_vld),
    .afe_pi    (l0_afe_pi),
    .afe_bl    (l0_afe_bl),
    .afe_tap   (l0_afe_tap),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_wdata (cfg_wdata[0]),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .gt_ce     (gt_ce[0]),
    .gt_addr   (gt_addr[0]),
    .gt_rdata  (gt_rdata[0]),
    .mon_vld   (mon_vld[0]),
    .mon_data  (mon_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:0]),
    .scan_out  (lane_scan_out[0])
  );

  lane_bridge u_bridge0 (
    .clk           (lane_clk[0]),
    .rst_n         (lane_rst_n[0]),
    .req           (lane_req[0]),
    .req_we        (lane_we),
    .req_addr      (lane_addr),
    .req_wdata     (lane_wdata),
    .ack           (lane_ack[0]),
    .rdata         (lane_rdata[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_we        (cfg_we[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .gt_ce         (gt_ce[0]),
    .mon_vld       (mon_vld[0]),
    .gain_ce       (gain_ce[0]),
    .gain_we       (gain_we[0]),
    .gain_addr     (gain_addr[0]),
    .gain_wdata    (gain_wdata[0]),
    .gain_rdata    (gt_rdata[0]),
    .monitor_ce    (monitor_ce[0]),
    .monitor_we    (monitor_we[0]),
    .monitor_addr  (monitor_addr[0]),
    .monitor_wdata (monitor_wdata[0]),
    .capture_ready (capture_ready[0]),
    .capture_addr  (capture_addr[0]),
    .monitor_rdata (monitor_rdata[0])
  );

  // Gain read data goes straight to the partition's port register
  sram_gain u_gain0 (
    .clk       (lane_clk[0]),
    .rst_n     (lane_rst_n[0]),
    .lane_ce   (gt_ce[0]),
    .lane_addr (gt_addr[0]),
    .reg_ce    (gain_ce[0]),
    .reg_we    (gain_we[0]),
    .reg_addr  (gain_addr[0]),
    .reg_wdata (gain_wdata[0]),
    .rdata     (gt_rdata[0])
  );

  sram_mon u_mon0 (
    .clk           (lane_clk[0]),
    .rst_n         (lane_rst_n[0]),
    .capture_vld   (mon_vld[0]),
    .capture_ready (capture_ready[0]),
    .capture_addr  (capture_addr[0]),
    .capture_data  (mon_data[0]),
    .reg_ce        (monitor_ce[0]),
    .reg_we        (monitor_we[0]),
    .reg_addr      (monitor_addr[0]),
    .reg_wdata     (monitor_wdata[0]),
    .rdata         (monitor_rdata[0])
  );

  // ====================================================================
  // Lane 1
  // ====================================================================

  clock_mux u_lclk1_mux (
    .clk_func (lclk1),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (lane_clk[1])
  );

  reset_sync u_lane1_rst (
    .clk         (lane_clk[1]),
    .arst_n      (l1_rst_n),
    .rst_async_n (),
    .rst_n       (lane_rst_n[1])
  );

  cdr_lane u_lane1 (
    .lclk      (lane_clk[1]),
    .rst_n     (l1_rst_n),
    .slc_dec   (l1_slc_dec),
    .slc_err   (l1_slc_err),
    .slc_vld   (l1_slc_vld),
    .afe_pi    (l1_afe_pi),
    .afe_bl    (l1_afe_bl),
    .afe_tap   (l1_afe_tap),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_wdata (cfg_wdata[1]),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .gt_ce     (gt_ce[1]),
    .gt_addr   (gt_addr[1]),
    .gt_rdata  (gt_rdata[1]),
    .mon_vld   (mon_vld[1]),
    .mon_data  (mon_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:16]),
    .scan_out  (lane_scan_out[1])
  );

  lane_bridge u_bridge1 (
    .clk           (lane_clk[1]),
    .rst_n         (lane_rst_n[1]),
    .req           (lane_req[1]),
    .req_we        (lane_we),
    .req_addr      (lane_addr),
    .req_wdata     (lane_wdata),
    .ack           (lane_ack[1]),
    .rdata         (lane_rdata[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_we        (cfg_we[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .gt_ce         (gt_ce[1]),
    .mon_vld       (mon_vld[1]),
    .gain_ce       (gain_ce[1]),
    .gain_we       (gain_we[1]),
    .gain_addr     (gain_addr[1]),
    .gain_wdata    (gain_wdata[1]),
    .gain_rdata    (gt_rdata[1]),
    .monitor_ce    (monitor_ce[1]),
    .monitor_we    (monitor_we[1]),
    .monitor_addr  (monitor_addr[1]),
    .monitor_wdata (monitor_wdata[1]),
    .capture_ready (capture_ready[1]),
    .capture_addr  (capture_addr[1]),
    .monitor_rdata (monitor_rdata[1])
  );

  // Gain read data goes straight to the partition's port register
  sram_gain u_gain1 (
    .clk       (lane_clk[1]),
    .rst_n     (lane_rst_n[1]),
    .lane_ce   (gt_ce[1]),
    .lane_addr (gt_addr[1]),
    .reg_ce    (gain_ce[1]),
    .reg_we    (gain_we[1]),
    .reg_addr  (gain_addr[1]),
    .reg_wdata (gain_wdata[1]),
    .rdata     (gt_rdata[1])
  );

  sram_mon u_mon1 (
    .clk           (lane_clk[1]),
    .rst_n         (lane_rst_n[1]),
    .capture_vld   (mon_vld[1]),
    .capture_ready (capture_ready[1]),
    .capture_addr  (capture_addr[1]),
    .capture_data  (mon_data[1]),
    .reg_ce        (monitor_ce[1]),
    .reg_we        (monitor_we[1]),
    .reg_addr      (monitor_addr[1]),
    .reg_wdata     (monitor_wdata[1]),
    .rdata         (monitor_rdata[1])
  );

  // ====================================================================
  // Lane 2
  // ====================================================================

  clock_mux u_lclk2_mux (
    .clk_func (lclk2),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (lane_clk[2])
  );

  reset_sync u_lane2_rst (
    .clk         (lane_clk[2]),
    .arst_n      (l2_rst_n),
    .rst_async_n (),
    .rst_n       (lane_rst_n[2])
  );

  cdr_lane u_lane2 (
    .lclk      (lane_clk[2]),
    .rst_n     (l2_rst_n),
    .slc_dec   (l2_slc_dec),
    .slc_err   (l2_slc_err),
    .slc_vld   (l2_slc_vld),
    .afe_pi    (l2_afe_pi),
    .afe_bl    (l2_afe_bl),
    .afe_tap   (l2_afe_tap),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_wdata (cfg_wdata[2]),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .gt_ce     (gt_ce[2]),
    .gt_addr   (gt_addr[2]),
    .gt_rdata  (gt_rdata[2]),
    .mon_vld   (mon_vld[2]),
    .mon_data  (mon_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[47:32]),
    .scan_out  (lane_scan_out[2])
  );

  lane_bridge u_bridge2 (
    .clk           (lane_clk[2]),
    .rst_n         (lane_rst_n[2]),
    .req           (lane_req[2]),
    .req_we        (lane_we),
    .req_addr      (lane_addr),
    .req_wdata     (lane_wdata),
    .ack           (lane_ack[2]),
    .rdata         (lane_rdata[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_we        (cfg_we[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .gt_ce         (gt_ce[2]),
    .mon_vld       (mon_vld[2]),
    .gain_ce       (gain_ce[2]),
    .gain_we       (gain_we[2]),
    .gain_addr     (gain_addr[2]),
    .gain_wdata    (gain_wdata[2]),
    .gain_rdata    (gt_rdata[2]),
    .monitor_ce    (monitor_ce[2]),
    .monitor_we    (monitor_we[2]),
    .monitor_addr  (monitor_addr[2]),
    .monitor_wdata (monitor_wdata[2]),
    .capture_ready (capture_ready[2]),
    .capture_addr  (capture_addr[2]),
    .monitor_rdata (monitor_rdata[2])
  );

  // Gain read data goes straight to the partition's port register
  sram_gain u_gain2 (
    .clk       (lane_clk[2]),
    .rst_n     (lane_rst_n[2]),
    .lane_ce   (gt_ce[2]),
    .lane_addr (gt_addr[2]),
    .reg_ce    (gain_ce[2]),
    .reg_we    (gain_we[2]),
    .reg_addr  (gain_addr[2]),
    .reg_wdata (gain_wdata[2]),
    .rdata     (gt_rdata[2])
  );

  sram_mon u_mon2 (
    .clk           (lane_clk[2]),
    .rst_n         (lane_rst_n[2]),
    .capture_vld   (mon_vld[2]),
    .capture_ready (capture_ready[2]),
    .capture_addr  (capture_addr[2]),
    .capture_data  (mon_data[2]),
    .reg_ce        (monitor_ce[2]),
    .reg_we        (monitor_we[2]),
    .reg_addr      (monitor_addr[2]),
    .reg_wdata     (monitor_wdata[2]),
    .rdata         (monitor_rdata[2])
  );

  // ====================================================================
  // Lane 3
  // ====================================================================

  clock_mux u_lclk3_mux (
    .clk_func (lclk3),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (lane_clk[3])
  );

  reset_sync u_lane3_rst (
    .clk         (lane_clk[3]),
    .arst_n      (l3_rst_n),
    .rst_async_n (),
    .rst_n       (lane_rst_n[3])
  );

  cdr_lane u_lane3 (
    .lclk      (lane_clk[3]),
    .rst_n     (l3_rst_n),
    .slc_dec   (l3_slc_dec),
    .slc_err   (l3_slc_err),
    .slc_vld   (l3_slc_vld),
    .afe_pi    (l3_afe_pi),
    .afe_bl    (l3_afe_bl),
    .afe_tap   (l3_afe_tap),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_wdata (cfg_wdata[3]),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .gt_ce     (gt_ce[3]),
    .gt_addr   (gt_addr[3]),
    .gt_rdata  (gt_rdata[3]),
    .mon_vld   (mon_vld[3]),
    .mon_data  (mon_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[63:48]),
    .scan_out  (lane_scan_out[3])
  );

  lane_bridge u_bridge3 (
    .clk           (lane_clk[3]),
    .rst_n         (lane_rst_n[3]),
    .req           (lane_req[3]),
    .req_we        (lane_we),
    .req_addr      (lane_addr),
    .req_wdata     (lane_wdata),
    .ack           (lane_ack[3]),
    .rdata         (lane_rdata[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_we        (cfg_we[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .gt_ce         (gt_ce[3]),
    .mon_vld       (mon_vld[3]),
    .gain_ce       (gain_ce[3]),
    .gain_we       (gain_we[3]),
    .gain_addr     (gain_addr[3]),
    .gain_wdata    (gain_wdata[3]),
    .gain_rdata    (gt_rdata[3]),
    .monitor_ce    (monitor_ce[3]),
    .monitor_we    (monitor_we[3]),
    .monitor_addr  (monitor_addr[3]),
    .monitor_wdata (monitor_wdata[3]),
    .capture_ready (capture_ready[3]),
    .capture_addr  (capture_addr[3]),
    .monitor_rdata (monitor_rdata[3])
  );

  // Gain read data goes straight to the partition's port register
  sram_gain u_gain3 (
    .clk       (lane_clk[3]),
    .rst_n     (lane_rst_n[3]),
    .lane_ce   (gt_ce[3]),
    .lane_addr (gt_addr[3]),
    .reg_ce    (gain_ce[3]),
    .reg_we    (gain_we[3]),
    .reg_addr  (gain_addr[3]),
    .reg_wdata (gain_wdata[3]),
    .rdata     (gt_rdata[3])
  );

  sram_mon u_mon3 (
    .clk           (lane_clk[3]),
    .rst_n         (lane_rst_n[3]),
    .capture_vld   (mon_vld[3]),
    .capture_ready (capture_ready[3]),
    .capture_addr  (capture_addr[3]),
    .capture_data  (mon_data[3]),
    .reg_ce        (monitor_ce[3]),
    .reg_we        (monitor_we[3]),
    .reg_addr      (monitor_addr[3]),
    .reg_wdata     (monitor_wdata[3]),
    .rdata         (monitor_rdata[3])
  );

  // ====================================================================
  // Register port
  // ====================================================================

  clock_mux u_rclk_mux (
    .clk_func (rclk),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (reg_clk)
  );

  reset_sync u_reg_rst (
    .clk         (reg_clk),
    .arst_n      (reg_rst_n),
    .rst_async_n (),
    .rst_n       (reg_rst_sync_n)
  );

  regport u_regport (
    .clk        (reg_clk),
    .rst_n      (reg_rst_sync_n),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .lane_req   (lane_req),
    .lane_we    (lane_we),
    .lane_addr  (lane_addr),
    .lane_wdata (lane_wdata),
    .lane_ack   (lane_ack),
    .lane_rdata ({lane_rdata[3], lane_rdata[2], lane_rdata[1], lane_rdata[0]})
  );

  // ====================================================================
  // Neighbor's bus
  // ====================================================================

  // fab_rst_n is a port only. The bus has no control state and no reset.
  clock_mux u_fclk_mux (
    .clk_func (fclk),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (fab_clk)
  );

  nb_pipe u_nb_pipe (
    .clk    (fab_clk),
    .nb_in  (nb_in),
    .nb_out (nb_out)
  );

  // ====================================================================
  // Scan
  // ====================================================================

  // Chains are stitched after synthesis. Until then the outputs are held low.
  assign scan_out = '0;

endmodule
