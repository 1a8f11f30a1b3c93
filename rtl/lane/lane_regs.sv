// ----------------------------------------------------------------------
// lane_regs.sv            configuration and status registers
// ----------------------------------------------------------------------

module lane_regs
  import recip_coef_pkg::*;
(
  input  logic               lclk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               cfg_req,
  input  logic               cfg_we,
  input  logic [6:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,

  input  logic [2:0]         win_phase,
  input  logic [13:0]        win_count,
  input  logic [6:0]         status_step,
  input  logic [19:0]        phase,
  input  logic [19:0]        freq,
  input  logic [15:0]        base,
  input  logic [15:0]        tap,
  input  logic [22:0]        var_p,
  input  logic [22:0]        var_b,
  input  logic [22:0]        var_t,

  output logic               hold,
  output logic               reacq,
  output logic               commit_pending,
  output logic [2:0]         var_shift,
  output logic [6:0]         sched_end,
  output logic [22:0]        vinit_p,
  output logic [22:0]        vinit_b,
  output logic [22:0]        vinit_t,
  output logic [22:0]        vfloor_p,
  output logic [22:0]        vfloor_b,
  output logic [22:0]        vfloor_t,
  output logic [1:0]         mon_src,
  output logic [3:0]         mon_decim,
  output logic [15:0][15:0]  coef0,
  output logic [15:0][11:0]  coef1,
  output logic [15:0][7:0]   coef2
);

  // ======================================================================
  // Register addresses
  // ======================================================================

  localparam logic [6:0] ADDR_CTRL     = 7'h00;
  localparam logic [6:0] ADDR_VINIT_P  = 7'h09;
  localparam logic [6:0] ADDR_VINIT_B  = 7'h0A;
  localparam logic [6:0] ADDR_VINIT_T  = 7'h0B;
  localparam logic [6:0] ADDR_VFLOOR_P = 7'h0C;
  localparam logic [6:0] ADDR_VFLOOR_B = 7'h0D;
  localparam logic [6:0] ADDR_VFLOOR_T = 7'h0E;
  localparam logic [6:0] ADDR_MON_CTRL = 7'h0F;

  localparam logic [22:0] RESET_VINIT  = 23'h008000;
  localparam logic [22:0] RESET_VFLOOR = 23'h000100;

  // ======================================================================
  // Handshake
  // ======================================================================

  logic        req_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [31:0] wdata_q;
  logic        accept;
  logic        write;
  logic        read_due;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  // Address and data are stable while the request is high.
  always_ff @(posedge lclk) begin
    we_q    <= cfg_we;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // A write takes effect on the accepting edge. The read data is selected
  // over two edges, so the acknowledge follows one edge after the accept.
  assign accept = req_q && !cfg_ack && !read_due;
  assign write  = accept && we_q;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      read_due <= 1'b0;
      cfg_ack  <= 1'b0;
    end else begin
      read_due <= accept;
      if (read_due) begin
        cfg_ack <= 1'b1;
      end else if (!req_q) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // ======================================================================
  // Write decode
  // ======================================================================

  logic        write_ctrl;
  logic        write_mon_ctrl;
  logic [2:0]  write_vinit;
  logic [2:0]  write_vfloor;
  logic [15:0] write_coef0;
  logic [15:0] write_coef1;
  logic [15:0] write_coef2;

  assign write_ctrl     = write && (addr_q == ADDR_CTRL);
  assign write_mon_ctrl = write && (addr_q == ADDR_MON_CTRL);
  assign write_vinit    = {write && (addr_q == ADDR_VINIT_T),
                           write && (addr_q == ADDR_VINIT_B),
                           write && (addr_q == ADDR_VINIT_P)};
  assign write_vfloor   = {write && (addr_q == ADDR_VFLOOR_T),
                           write && (addr_q == ADDR_VFLOOR_B),
                           write && (addr_q == ADDR_VFLOOR_P)};

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      write_coef0[s] = write && (addr_q == 7'h20 + 7'(s));
      write_coef1[s] = write && (addr_q == 7'h30 + 7'(s));
      write_coef2[s] = write && (addr_q == 7'h40 + 7'(s));
    end
  end

  // ======================================================================
  // Control
  // ======================================================================

  logic snapshot_edge;

  assign snapshot_edge = (win_phase == 3'd3);

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      hold      <= 1'b0;
      var_shift <= 3'd3;
      sched_end <= 7'h7F;
    end else if (write_ctrl) begin
      hold      <= wdata_q[0];
      var_shift <= wdata_q[6:4];
      sched_end <= wdata_q[14:8];
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      reacq <= 1'b0;
    end else begin
      reacq <= write_ctrl && wdata_q[1];
    end
  end

  // The hclk copy samples the flag on the same snapshot edge that clears
  // it, so a commit written on that edge waits for the next window.
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (write_ctrl && wdata_q[2]) begin
      commit_pending <= 1'b1;
    end else if (snapshot_edge) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      mon_src   <= 2'd0;
      mon_decim <= 4'd0;
    end else if (write_mon_ctrl) begin
      mon_src   <= wdata_q[1:0];
      mon_decim <= wdata_q[7:4];
    end
  end

  // ======================================================================
  // Variance initial values and floors
  // ======================================================================

  logic [2:0]       vinit_gclk;
  logic [2:0]       vfloor_gclk;
  logic [2:0][22:0] vinit;
  logic [2:0][22:0] vfloor;

  for (genvar c = 0; c < 3; c++) begin : g_variance_cfg
    logic [22:0] vinit_value;
    logic [22:0] vfloor_value;

    clock_gate u_vinit_cg (
      .clk     (lclk),
      .en      (write_vinit[c] || !rst_n),
      .scan_en (scan_en),
      .gclk    (vinit_gclk[c])
    );

    clock_gate u_vfloor_cg (
      .clk     (lclk),
      .en      (write_vfloor[c] || !rst_n),
      .scan_en (scan_en),
      .gclk    (vfloor_gclk[c])
    );

    always_ff @(posedge vinit_gclk[c]) begin
      if (!rst_n) begin
        vinit_value <= RESET_VINIT;
      end else begin
        vinit_value <= wdata_q[22:0];
      end
    end

    always_ff @(posedge vfloor_gclk[c]) begin
      if (!rst_n) begin
        vfloor_value <= RESET_VFLOOR;
      end else begin
        vfloor_value <= wdata_q[22:0];
      end
    end

    assign vinit[c]  = vinit_value;
    assign vfloor[c] = vfloor_value;
  end

  assign vinit_p  = vinit[0];
  assign vinit_b  = vinit[1];
  assign vinit_t  = vinit[2];
  assign vfloor_p = vfloor[0];
  assign vfloor_b = vfloor[1];
  assign vfloor_t = vfloor[2];

  // ======================================================================
  // Coefficient shadow set
  // ======================================================================

  logic [15:0] coef0_gclk;
  logic [15:0] coef1_gclk;
  logic [15:0] coef2_gclk;

  for (genvar s = 0; s < 16; s++) begin : g_coef_shadow
    logic [15:0] shadow0;
    logic [11:0] shadow1;
    logic [7:0]  shadow2;

    clock_gate u_coef0_cg (
      .clk     (lclk),
      .en      (write_coef0[s] || !rst_n),
      .scan_en (scan_en),
      .gclk    (coef0_gclk[s])
    );

    clock_gate u_coef1_cg (
      .clk     (lclk),
      .en      (write_coef1[s] || !rst_n),
      .scan_en (scan_en),
      .gclk    (coef1_gclk[s])
    );

    clock_gate u_coef2_cg (
      .clk     (lclk),
      .en      (write_coef2[s] || !rst_n),
      .scan_en (scan_en),
      .gclk    (coef2_gclk[s])
    );

    always_ff @(posedge coef0_gclk[s]) begin
      if (!rst_n) begin
        shadow0 <= RESET_C0[16*s +: 16];
      end else begin
        shadow0 <= wdata_q[15:0];
      end
    end

    always_ff @(posedge coef1_gclk[s]) begin
      if (!rst_n) begin
        shadow1 <= RESET_C1[12*s +: 12];
      end else begin
        shadow1 <= wdata_q[11:0];
      end
    end

    always_ff @(posedge coef2_gclk[s]) begin
      if (!rst_n) begin
        shadow2 <= RESET_C2[8*s +: 8];
      end else begin
        shadow2 <= wdata_q[7:0];
      end
    end

    assign coef0[s] = shadow0;
    assign coef1[s] = shadow1;
    assign coef2[s] = shadow2;
  end

  // ======================================================================
  // Read data
  // ======================================================================

  logic [31:0] register_value;
  logic [31:0] coef_value;
  logic [3:0]  segment;
  logic [11:0] coef1_read;

  assign segment    = addr_q[3:0];
  assign coef1_read = coef1[segment];

  always_comb begin
    case (addr_q[4:0])
      5'h00:   register_value = {17'd0, sched_end, 1'b0, var_shift, 1'b0, commit_pending, 1'b0, hold};
      5'h01:   register_value = {23'd0, commit_pending, 1'b0, status_step};
      5'h02:   register_value = {12'd0, phase};
      5'h03:   register_value = {{12{freq[19]}}, freq};
      5'h04:   register_value = {{16{base[15]}}, base};
      5'h05:   register_value = {{16{tap[15]}}, tap};
      5'h06:   register_value = {9'd0, var_p};
      5'h07:   register_value = {9'd0, var_b};
      5'h08:   register_value = {9'd0, var_t};
      5'h09:   register_value = {9'd0, vinit[0]};
      5'h0A:   register_value = {9'd0, vinit[1]};
      5'h0B:   register_value = {9'd0, vinit[2]};
      5'h0C:   register_value = {9'd0, vfloor[0]};
      5'h0D:   register_value = {9'd0, vfloor[1]};
      5'h0E:   register_value = {9'd0, vfloor[2]};
      5'h0F:   register_value = {24'd0, mon_decim, 2'd0, mon_src};
      5'h10:   register_value = {18'd0, win_count};
      default: register_value = '0;
    endcase
  end

  always_comb begin
    case (addr_q[6:4])
      3'h2:    coef_value = {16'd0, coef0[segment]};
      3'h3:    coef_value = {{20{coef1_read[11]}}, coef1_read};
      3'h4:    coef_value = {24'd0, coef2[segment]};
      default: coef_value = '0;
    endcase
  end

  // First read stage on the accepting edge
  logic        read_gclk;
  logic [31:0] register_read;
  logic [31:0] coef_read;
  logic        register_select;

  clock_gate u_read_cg (
    .clk     (lclk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    register_read   <= we_q ? 32'd0 : register_value;
    coef_read       <= we_q ? 32'd0 : coef_value;
    register_select <= (addr_q[6:5] == 2'b00);
  end

  // Read data with the acknowledge. A write returns 0.
  logic rdata_gclk;

  clock_gate u_rdata_cg (
    .clk     (lclk),
    .en      (read_due || !rst_n),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= register_select ? register_read : coef_read;
    end
  end

endmodule
