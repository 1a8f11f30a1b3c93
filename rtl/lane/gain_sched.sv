// ----------------------------------------------------------------------
// gain_sched.sv           gain-table schedule and SRAM read
// ----------------------------------------------------------------------

module gain_sched (
  input  logic        lclk,
  input  logic        rst_n,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic [2:0]  win_phase,
  input  logic        reacq,
  input  logic [6:0]  sched_end,
  output logic        gt_ce,
  output logic [6:0]  gt_addr,
  input  logic [63:0] gt_rdata,
  output logic [63:0] gain_word,
  output logic [6:0]  status_step,
  output logic        restart
);

  // ======================================================================
  // Window edges
  // ======================================================================

  // win_phase also reads 7 while the window counter is held, so the
  // phase-0 edge is qualified by the released hclk reset.
  logic window_run;
  logic read_edge;
  logic snapshot_edge;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      window_run <= 1'b0;
    end else begin
      window_run <= hrst_n;
    end
  end

  assign read_edge     = window_run && (win_phase == 3'd7);
  assign snapshot_edge = (win_phase == 3'd3);

  // ======================================================================
  // Schedule step
  // ======================================================================

  logic       first;
  logic       armed;
  logic [6:0] step;
  logic [7:0] step_next;
  logic [6:0] entry;
  logic       restart_now;

  assign step_next = {1'b0, step} + 8'd1;

  always_comb begin
    if (first || armed || reacq) begin
      entry = 7'd0;
    end else if (step_next > {1'b0, sched_end}) begin
      entry = sched_end;
    end else begin
      entry = step_next[6:0];
    end
  end

  // A reacquire accepted on a phase-0 edge still reaches that window's
  // snapshot through the extra read, so its step is cleared at once.
  // restart leaves reset set, because window 0 also starts from VINIT.
  assign restart_now = reacq && (win_phase == 3'd0) && window_run;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      first   <= 1'b1;
      armed   <= 1'b0;
      step    <= 7'd0;
      restart <= 1'b1;
    end else begin
      if (read_edge) begin
        first <= 1'b0;
        step  <= entry;
      end else if (restart_now) begin
        step  <= 7'd0;
      end

      if (read_edge) begin
        armed <= 1'b0;
      end else if (reacq && !restart_now) begin
        armed <= 1'b1;
      end

      if ((read_edge && (armed || reacq)) || restart_now) begin
        restart <= 1'b1;
      end else if (snapshot_edge) begin
        restart <= 1'b0;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      status_step <= 7'd0;
    end else if (snapshot_edge) begin
      status_step <= step;
    end
  end

  // ======================================================================
  // SRAM read port
  // ======================================================================

  logic read_data_due;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      gt_ce         <= 1'b0;
      gt_addr       <= 7'd0;
      read_data_due <= 1'b0;
    end else begin
      gt_ce         <= read_edge || reacq;
      read_data_due <= gt_ce;
      if (read_edge || reacq) begin
        gt_addr <= entry;
      end
    end
  end

  logic word_gclk;

  clock_gate u_word_cg (
    .clk     (lclk),
    .en      (read_data_due || !rst_n),
    .scan_en (scan_en),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (!rst_n) begin
      gain_word <= '0;
    end else begin
      gain_word <= gt_rdata;
    end
  end

endmodule
