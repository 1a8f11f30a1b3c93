// ----------------------------------------------------------------------
// window_acc.sv           update window phase and detector sums
// ----------------------------------------------------------------------

module window_acc (
  input  logic               lclk,
  input  logic               rst_n,
  input  logic               hrst_n,
  input  logic signed [14:0] ted_sum,
  input  logic signed [13:0] tap_sum,
  input  logic signed [11:0] base_sum,
  // The sums arrive zeroed for an invalid word, so the valid bit is not
  // needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               sum_vld,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [17:0] zp,
  output logic signed [14:0] zb,
  output logic signed [16:0] zt,
  output logic [2:0]         win_phase,
  output logic [13:0]        win_count
);

  // ======================================================================
  // Window counter
  // ======================================================================

  // hrst_n is released on an hclk edge. The counter follows one lclk edge
  // later, so window 0 starts on the next hclk edge. hrst_n can stay high
  // through a lane reset until hclk restarts, so rst_n also holds the counter.
  logic hclk_running;
  logic window_started;

  always_ff @(posedge lclk)
    if (!rst_n) begin
      hclk_running   <= 1'b0;
      window_started <= 1'b0;
      win_phase      <= 3'd7;
      win_count      <= '0;
    end else begin
      hclk_running   <= hrst_n;
      window_started <= hclk_running;
      if (hclk_running)
        win_phase <= win_phase + 3'd1;
      if (window_started && win_phase == 3'd7)
        win_count <= win_count + 14'd1;
    end

  // ======================================================================
  // Accumulators
  // ======================================================================

  // The sums at the input belong to the word captured three edges before
  // the one that set win_phase.
  logic window_first;
  logic window_last;
  logic window_open;

  assign window_first = (win_phase == 3'd3);
  assign window_last  = (win_phase == 3'd2);

  // Words captured before window 0 fill the accumulators but never load
  // the window sums.
  always_ff @(posedge lclk)
    if (!rst_n)
      window_open <= 1'b0;
    else if (window_first)
      window_open <= 1'b1;

  logic [17:0] acc_p;
  logic [14:0] acc_b;
  logic [16:0] acc_t;
  logic [17:0] total_p;
  logic [14:0] total_b;
  logic [16:0] total_t;

  // ted_sum carries only the lag terms of T, so Zp takes tap_sum as well.
  // One 3:2 row reduces the three addends to two ahead of the adder.
  logic [17:0] lag_word;
  logic [17:0] tap_word;
  logic [17:0] partial_sum;
  logic [16:0] majority;

  assign lag_word    = {{3{ted_sum[14]}}, ted_sum};
  assign tap_word    = {{4{tap_sum[13]}}, tap_sum};
  assign partial_sum = acc_p ^ lag_word ^ tap_word;
  assign majority    = (acc_p[16:0] & lag_word[16:0]) | (acc_p[16:0] & tap_word[16:0]) | (lag_word[16:0] & tap_word[16:0]);

  prefix_adder #(
    .WIDTH (18)
  ) u_adder_p (
    .a        (partial_sum),
    .b        ({majority, 1'b0}),
    .carry_in (1'b0),
    .sum      (total_p)
  );

  prefix_adder #(
    .WIDTH (15)
  ) u_adder_b (
    .a        (acc_b),
    .b        ({{3{base_sum[11]}}, base_sum}),
    .carry_in (1'b0),
    .sum      (total_b)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_adder_t (
    .a        (acc_t),
    .b        ({{3{tap_sum[13]}}, tap_sum}),
    .carry_in (1'b0),
    .sum      (total_t)
  );

  // The accumulators clear after the last word of a window rather than
  // before the first, to keep the phase decode out of the adder path. The
  // counter passes phase 2 before window 0 starts, so no reset is needed.
  always_ff @(posedge lclk) begin
    acc_p <= total_p & {18{~window_last}};
    acc_b <= total_b & {15{~window_last}};
    acc_t <= total_t & {17{~window_last}};
  end

  // Window sums
  always_ff @(posedge lclk)
    if (!rst_n) begin
      zp <= '0;
      zb <= '0;
      zt <= '0;
    end else if (window_last && window_open) begin
      zp <= total_p;
      zb <= total_b;
      zt <= total_t;
    end

endmodule
