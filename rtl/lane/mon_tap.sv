// ----------------------------------------------------------------------
// mon_tap.sv              monitor word selection and decimation
// ----------------------------------------------------------------------

module mon_tap (
  input  logic               lclk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         win_phase,
  input  logic [1:0]         mon_src,
  input  logic [3:0]         mon_decim,
  input  logic [15:0]        word_dec,
  input  logic [47:0]        word_err,
  input  logic signed [17:0] zp,
  input  logic signed [14:0] zb,
  input  logic signed [16:0] zt,
  input  logic [19:0]        phase,
  input  logic [19:0]        freq,
  input  logic [15:0]        base,
  input  logic [15:0]        tap,
  output logic               mon_vld,
  output logic [63:0]        mon_data
);

  localparam logic [1:0] SRC_SUMS    = 2'd2;
  localparam logic [1:0] SRC_STATES  = 2'd3;

  // ======================================================================
  // Window edges
  // ======================================================================

  // Every word of window w leaves on the phase-1 edge of window w+2, one
  // lclk edge after the state update, so words stay in window order when
  // the source changes.
  logic send_edge;
  logic snapshot_edge;

  assign send_edge     = (win_phase == 3'd0);
  assign snapshot_edge = (win_phase == 3'd3);

  // ======================================================================
  // Selection per window
  // ======================================================================

  logic [15:0] window_number;
  logic [15:0] decim_mask;
  logic        selected;
  logic [1:0]  src_current;
  logic [1:0]  src_previous;

  for (genvar i = 0; i < 15; i++) begin : g_mask
    assign decim_mask[i] = (4'(i) < mon_decim);
  end

  assign decim_mask[15] = 1'b0;

  assign selected = (window_number & decim_mask) == 16'd0;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      window_number <= '0;
      src_current   <= 2'd0;
      src_previous  <= 2'd0;
    end else if (snapshot_edge) begin
      window_number <= window_number + 16'd1;
      src_current   <= selected ? mon_src : 2'd0;
      src_previous  <= src_current;
    end
  end

  // ======================================================================
  // Sample capture
  // ======================================================================

  logic        sample_gclk;
  logic [63:0] sample_current;
  logic [63:0] sample_previous;

  clock_gate u_sample_cg (
    .clk     (lclk),
    .en      (send_edge || !rst_n),
    .scan_en (scan_en),
    .gclk    (sample_gclk)
  );

  always_ff @(posedge sample_gclk) begin
    if (!rst_n) begin
      sample_current  <= '0;
      sample_previous <= '0;
    end else begin
      sample_current  <= {word_err, word_dec};
      sample_previous <= sample_current;
    end
  end

  // ======================================================================
  // Word send
  // ======================================================================

  logic        send;
  logic [13:0] sums_window;
  logic [63:0] word;

  assign send        = send_edge && (src_previous != 2'd0);
  assign sums_window = window_number[13:0] - 14'd2;

  always_comb begin
    case (src_previous)
      SRC_SUMS:   word = {sums_window, zt, zb, zp};
      SRC_STATES: word = {tap[15:4], base[15:4], freq, phase};
      default:    word = sample_previous;
    endcase
  end

  logic data_gclk;

  clock_gate u_data_cg (
    .clk     (lclk),
    .en      (send || !rst_n),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (!rst_n) begin
      mon_data <= '0;
    end else begin
      mon_data <= word;
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      mon_vld <= 1'b0;
    end else begin
      mon_vld <= send;
    end
  end

endmodule
