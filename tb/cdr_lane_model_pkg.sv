// ----------------------------------------------------------------------
// cdr_lane_model_pkg.sv    window-level reference model of one lane
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

package cdr_lane_model_pkg;

  // ====================================================================
  // Types
  // ====================================================================

  typedef struct packed {
    logic               gw_valid;
    logic [6:0]         gw_entry;
    logic [63:0]        gw_word;
    logic [31:0]        gw_event;
    logic [15:0][15:0]  c0;
    logic [15:0][11:0]  c1;
    logic [15:0][7:0]   c2;
    logic [15:0][15:0]  shadow_c0;
    logic [15:0][11:0]  shadow_c1;
    logic [15:0][7:0]   shadow_c2;
    logic [2:0][22:0]   vinit;
    logic [2:0][22:0]   vfloor;
    logic [2:0][22:0]   variance;
    logic [2:0][22:0]   q_last;
    logic [19:0]        phase;
    logic [19:0]        freq;
    logic [15:0]        base;
    logic [15:0]        tap;
    logic [6:0]         entry;
    logic               hold;
    logic [2:0]         var_shift;
    logic [6:0]         sched_end;
    logic [1:0]         mon_src;
    logic [3:0]         mon_decim;
    logic               reacq;
    logic               commit;
    logic [31:0]        next_event;
  } lane_state_t;

  typedef struct packed {
    logic [19:0]      phase;
    logic [19:0]      freq;
    logic [15:0]      base;
    logic [15:0]      tap;
    logic [2:0][22:0] variance;
    logic [6:0]       entry;
    logic [1:0]       mon_src;
    logic [3:0]       mon_decim;
    logic             restart;
    logic [2:0][22:0] vinit;
  } lane_view_t;

  typedef struct {
    int          open_step;
    int          close_step;
    bit          optional;
    bit          gain;
    logic [6:0]  addr;
    logic [63:0] data;
  } lane_event_t;

  // Saturation reached, one bit per sum and end
  typedef enum int {
    SAT_DP_HI, SAT_DP_LO, SAT_DF_HI, SAT_DF_LO, SAT_DB_HI, SAT_DB_LO,
    SAT_DH_HI, SAT_DH_LO, SAT_FREQ_HI, SAT_FREQ_LO, SAT_BASE_HI, SAT_BASE_LO,
    SAT_TAP_HI, SAT_TAP_LO, WRAP_PHASE_UP, WRAP_PHASE_DOWN, SAT_Y_HI, SAT_Y_LO,
    SAT_COUNT
  } sat_flag_t;

  // ====================================================================
  // Arithmetic
  // ====================================================================

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic void reciprocal(input longint x, input lane_state_t s,
                                     output longint y, output int p,
                                     output bit sat_hi, output bit sat_lo);
    /*verilator no_inline_task*/
    longint fraction;
    int     segment;
    longint t;
    longint tsq;
    longint c1;
    longint sum;

    p = 0;
    for (int b = 22; b >= 0; b--) begin
      if (x[b]) begin
        p = b;
        break;
      end
    end

    fraction = (x << (22 - p)) & 64'h3F_FFFF;
    segment  = int'(fraction >> 18);
    t        = (fraction >> 6) & 64'hFFF;
    tsq      = (t * t) >> 12;
    c1       = longint'($signed(s.c1[segment]));
    sum      = longint'(s.c0[segment]) + ((c1 * t) >>> 12) + ((longint'(s.c2[segment]) * tsq) >> 12);
    sat_hi   = sum > 65535;
    sat_lo   = sum < 0;
    y        = clamp(sum, 0, 65535);
  endfunction

  function automatic longint channel_input(longint variance, longint floor_value);
    longint x;
    x = variance;
    if (floor_value > x) x = floor_value;
    if (x < 1) x = 1;
    return x;
  endfunction

  // ====================================================================
  // Register writes
  // ====================================================================

  // A gain write stays with the hypothesis until every hypothesis has it
  function automatic void apply_event(inout lane_state_t s, input lane_event_t ev, input int number);
    /*verilator no_inline_task*/
    int index;

    if (ev.gain) begin
      s.gw_valid = 1'b1;
      s.gw_entry = ev.addr;
      s.gw_word  = ev.data;
      s.gw_event = 32'(number);
      return;
    end

    index = int'(ev.addr[3:0]);
    case (ev.addr) inside
      7'h00: begin
        s.hold      = ev.data[0];
        s.var_shift = ev.data[6:4];
        s.sched_end = ev.data[14:8];
        if (ev.data[1]) s.reacq = 1'b1;
        if (ev.data[2]) s.commit = 1'b1;
      end
      7'h09, 7'h0A, 7'h0B: s.vinit[ev.addr - 7'h09] = ev.data[22:0];
      7'h0C, 7'h0D, 7'h0E: s.vfloor[ev.addr - 7'h0C] = ev.data[22:0];
      7'h0F: begin
        s.mon_src   = ev.data[1:0];
        s.mon_decim = ev.data[7:4];
      end
      [7'h20:7'h2F]: s.shadow_c0[index] = ev.data[15:0];
      [7'h30:7'h3F]: s.shadow_c1[index] = ev.data[11:0];
      [7'h40:7'h4F]: s.shadow_c2[index] = ev.data[7:0];
      default: ;
    endcase
  endfunction

  // ====================================================================
  // Lane reset
  // ====================================================================

  function automatic void reset_state(inout lane_state_t s,
                                      input logic [15:0][15:0] c0,
                                      input logic [15:0][11:0] c1,
                                      input logic [15:0][7:0]  c2);
    /*verilator no_inline_task*/
    s = '0;
    s.c0        = c0;
    s.c1        = c1;
    s.c2        = c2;
    s.shadow_c0 = c0;
    s.shadow_c1 = c1;
    s.shadow_c2 = c2;
    for (int c = 0; c < 3; c++) begin
      s.vinit[c]    = 23'h008000;
      s.vfloor[c]   = 23'h000100;
      s.variance[c] = 23'h008000;
    end
    s.var_shift = 3'd3;
    s.sched_end = 7'h7F;
  endfunction

  function automatic int next_entry(lane_state_t s, int w);
    if (w == 0 || s.reacq)
      return 0;
    if (int'(s.entry) + 1 < int'(s.sched_end))
      return int'(s.entry) + 1;
    return int'(s.sched_end);
  endfunction

  // ====================================================================
  // One update window
  // ====================================================================

  function automatic void run_window(inout lane_state_t s, input int w, input logic [63:0] g,
                                     input longint zp, input longint zb, input longint zt,
                                     output logic [23:0] afe, output lane_view_t view,
                                     inout bit [SAT_COUNT-1:0] sat);
    /*verilator no_inline_task*/
    bit          restart;
    int          entry;
    longint      vuse[3];
    longint      y[3];
    int          p[3];
    longint      z[3];
    bit          y_hi;
    bit          y_lo;
    longint      k_phase;
    longint      k_freq;
    longint      k_base;
    longint      k_tap;
    longint      dp;
    longint      df;
    longint      db;
    longint      dh;
    longint      raw;
    longint      phase_sum;
    longint      freq_sum;
    longint      base_sum;
    longint      tap_sum;
    longint      freq_now;
    longint      base_now;
    longint      tap_now;
    longint      diff;

    z[0] = zp;
    z[1] = zb;
    z[2] = zt;

    // Schedule step and variance snapshot
    restart = (w == 0) || s.reacq;
    if (restart)
      entry = 0;
    else if (int'(s.entry) + 1 < int'(s.sched_end))
      entry = int'(s.entry) + 1;
    else
      entry = int'(s.sched_end);
    for (int c = 0; c < 3; c++)
      vuse[c] = restart ? longint'(s.vinit[c]) : longint'(s.variance[c]);

    if (s.commit) begin
      s.c0 = s.shadow_c0;
      s.c1 = s.shadow_c1;
      s.c2 = s.shadow_c2;
    end
    s.commit = 1'b0;
    s.reacq  = 1'b0;

    // Normalized gains
    for (int c = 0; c < 3; c++) begin
      reciprocal(channel_input(vuse[c], longint'(s.vfloor[c])), s, y[c], p[c], y_hi, y_lo);
      if (y_hi) sat[SAT_Y_HI] = 1'b1;
      if (y_lo) sat[SAT_Y_LO] = 1'b1;
    end
    k_phase = (longint'(g[15:0])  * y[0]) >> 16;
    k_freq  = (longint'(g[31:16]) * y[0]) >> 16;
    k_base  = (longint'(g[47:32]) * y[1]) >> 16;
    k_tap   = (longint'(g[63:48]) * y[2]) >> 16;

    // Steps
    raw = (k_phase * zp) >>> (p[0] + 2);
    if (raw > 8191) sat[SAT_DP_HI] = 1'b1;
    if (raw < -8192) sat[SAT_DP_LO] = 1'b1;
    dp  = clamp(raw, -8192, 8191);
    raw = (k_freq * zp) >>> (p[0] + 2);
    if (raw > 8191) sat[SAT_DF_HI] = 1'b1;
    if (raw < -8192) sat[SAT_DF_LO] = 1'b1;
    df  = clamp(raw, -8192, 8191);
    raw = (k_base * zb) >>> (p[1] + 2);
    if (raw > 8191) sat[SAT_DB_HI] = 1'b1;
    if (raw < -8192) sat[SAT_DB_LO] = 1'b1;
    db  = clamp(raw, -8192, 8191);
    raw = (k_tap * zt) >>> (p[2] + 2);
    if (raw > 8191) sat[SAT_DH_HI] = 1'b1;
    if (raw < -8192) sat[SAT_DH_LO] = 1'b1;
    dh  = clamp(raw, -8192, 8191);

    // State update
    freq_now = longint'($signed(s.freq));
    base_now = longint'($signed(s.base));
    tap_now  = longint'($signed(s.tap));
    if (!s.hold) begin
      phase_sum = longint'(s.phase) + dp + (freq_now >>> 4);
      if (phase_sum > 64'sd1048575) sat[WRAP_PHASE_UP] = 1'b1;
      if (phase_sum < 0) sat[WRAP_PHASE_DOWN] = 1'b1;
      freq_sum = freq_now + df;
      base_sum = base_now - db;
      tap_sum  = tap_now - dh;
      if (freq_sum > 524287) sat[SAT_FREQ_HI] = 1'b1;
      if (freq_sum < -524288) sat[SAT_FREQ_LO] = 1'b1;
      if (base_sum > 32767) sat[SAT_BASE_HI] = 1'b1;
      if (base_sum < -32768) sat[SAT_BASE_LO] = 1'b1;
      if (tap_sum > 32767) sat[SAT_TAP_HI] = 1'b1;
      if (tap_sum < -32768) sat[SAT_TAP_LO] = 1'b1;
      s.phase = phase_sum[19:0];
      s.freq  = 20'(clamp(freq_sum, -524288, 524287));
      s.base  = 16'(clamp(base_sum, -32768, 32767));
      s.tap   = 16'(clamp(tap_sum, -32768, 32767));
    end

    // Variance of the next snapshot
    for (int c = 0; c < 3; c++) begin
      if (w == 0) begin
        s.variance[c] = 23'(vuse[c]);
      end else begin
        diff          = longint'(s.q_last[c]) - vuse[c];
        s.variance[c] = 23'(vuse[c] + (diff >>> s.var_shift));
      end
      s.q_last[c] = 23'((z[c] * z[c]) >> 10);
    end
    s.entry = 7'(entry);

    afe            = {s.tap[15:8], s.base[15:8], s.phase[19:12]};
    view.phase     = s.phase;
    view.freq      = s.freq;
    view.base      = s.base;
    view.tap       = s.tap;
    view.variance  = s.variance;
    view.entry     = s.entry;
    view.mon_src   = s.mon_src;
    view.mon_decim = s.mon_decim;
    view.restart   = restart;
    view.vinit     = s.vinit;
  endfunction

endpackage
