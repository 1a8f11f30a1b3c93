// ----------------------------------------------------------------------
// lane_bridge.sv          register access and monitor capture of a lane
// ----------------------------------------------------------------------

module lane_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake with regport
  input  logic        req,
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // Partition registers
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,

  // Partition gain read and monitor word valid
  input  logic        gt_ce,
  input  logic        mon_vld,

  // Gain SRAM, register port side
  output logic        gain_ce,
  output logic        gain_we,
  output logic [6:0]  gain_addr,
  output logic [63:0] gain_wdata,
  input  logic [63:0] gain_rdata,

  // Monitor SRAM, register port and capture sides
  output logic        monitor_ce,
  output logic        monitor_we,
  output logic [7:0]  monitor_addr,
  output logic [63:0] monitor_wdata,
  output logic        capture_ready,
  output logic [7:0]  capture_addr,
  input  logic [63:0] monitor_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CFG,
    SRAM,
    READ
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        start;
  logic        done;
  logic        dropped;
  logic        respond;

  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;

  logic        is_cfg;
  logic        is_top;
  logic        is_monitor;
  logic        half;
  logic        hold_only;

  logic [31:0] write_hold;
  logic [31:0] read_hold;
  logic [31:0] top_rdata;
  logic [31:0] rdata_next;

  logic        arm;
  logic        wrap;
  logic [7:0]  entry;
  logic        full;
  logic        ctrl_write;
  logic        arm_rise;
  logic        capture;

  logic        gain_grant;
  logic        monitor_grant;

  // ====================================================================
  // Handshake
  // ====================================================================

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign start = req_sync && !ack && (state == IDLE);

  // Access registers, loaded once per request while regport holds its own
  always_ff @(posedge clk) begin
    if (start) begin
      acc_we    <= req_we;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // A request that falls before its access ends, as after reg_rst_n, is
  // finished without an acknowledge. A new request on the same lane is then
  // never answered with the data of the old one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (start) begin
      dropped <= 1'b0;
    end else if (!req_sync) begin
      dropped <= 1'b1;
    end
  end

  assign respond = rst_n && done && req_sync && !dropped;

  // The acknowledge has no reset. An access acknowledged before a lane
  // reset then completes with the data read before it.
  always_ff @(posedge clk) begin
    if (respond) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      rdata <= rdata_next;
    end
  end

  // ====================================================================
  // Decode and sequence
  // ====================================================================

  assign is_cfg     = acc_addr[9:7] == 3'b000;
  assign is_top     = acc_addr[9:7] == 3'b001;
  assign is_monitor = acc_addr[9];
  assign half       = acc_addr[0];

  // Half 0 writes and half 1 reads touch only a holding register
  assign hold_only = acc_we ? !half : half;

  assign gain_grant    = (state == SRAM) && !is_monitor && !gt_ce;
  assign monitor_grant = (state == SRAM) && is_monitor && !capture;

  always_comb begin
    case (state)
      DECODE:  done = is_top || (!is_cfg && hold_only);
      CFG:     done = cfg_req && cfg_ack;
      SRAM:    done = acc_we && (gain_grant || monitor_grant);
      READ:    done = 1'b1;
      default: done = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_cfg) begin
            state <= CFG;
          end else if (done) begin
            state <= IDLE;
          end else begin
            state <= SRAM;
          end
        end
        CFG: begin
          if (done) begin
            state <= IDLE;
          end
        end
        SRAM: begin
          if ((gain_grant || monitor_grant) && acc_we) begin
            state <= IDLE;
          end else if (gain_grant || monitor_grant) begin
            state <= READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Partition registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (state == CFG) begin
      if (!cfg_req && !cfg_ack) begin
        cfg_req <= 1'b1;
      end else if (cfg_req && cfg_ack) begin
        cfg_req <= 1'b0;
      end
    end
  end

  assign cfg_we    = acc_we;
  assign cfg_addr  = acc_addr[6:0];
  assign cfg_wdata = acc_wdata;

  // ====================================================================
  // Read data and holding registers
  // ====================================================================

  always_comb begin
    case (acc_addr[6:0])
      7'h00:   top_rdata = {30'd0, wrap, arm};
      7'h01:   top_rdata = {23'd0, full, entry};
      default: top_rdata = 32'd0;
    endcase
  end

  always_comb begin
    if (acc_we) begin
      rdata_next = 32'd0;
    end else begin
      case (state)
        DECODE:  rdata_next = is_top ? top_rdata : read_hold;
        CFG:     rdata_next = cfg_rdata;
        READ:    rdata_next = is_monitor ? monitor_rdata[31:0] : gain_rdata[31:0];
        default: rdata_next = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= 32'd0;
    end else if ((state == DECODE) && !is_cfg && !is_top && acc_we && !half) begin
      write_hold <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold <= 32'd0;
    end else if (state == READ) begin
      read_hold <= is_monitor ? monitor_rdata[63:32] : gain_rdata[63:32];
    end
  end

  // ====================================================================
  // Monitor capture
  // ====================================================================

  assign ctrl_write = (state == DECODE) && is_top && acc_we && (acc_addr[6:0] == 7'h00);
  assign arm_rise   = ctrl_write && acc_wdata[0] && !arm;
  assign capture    = mon_vld && capture_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm  <= 1'b0;
      wrap <= 1'b0;
    end else if (ctrl_write) begin
      arm  <= acc_wdata[0];
      wrap <= acc_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= 8'd0;
      full  <= 1'b0;
    end else if (arm_rise) begin
      entry <= 8'd0;
      full  <= 1'b0;
    end else if (capture) begin
      entry <= entry + 8'd1;
      if (entry == 8'hFF) begin
        full <= 1'b1;
      end
    end
  end

  // ====================================================================
  // SRAM requests
  // ====================================================================

  // Register port side only. The partition's gain read and monitor word
  // enter the SRAM wrappers directly, which register both sides on the
  // falling edge and give the partition priority after the registers.
  assign gain_ce    = (state == SRAM) && !is_monitor;
  assign gain_we    = gain_ce && acc_we;
  assign gain_addr  = acc_addr[7:1];
  assign gain_wdata = {acc_wdata, write_hold};

  assign monitor_ce    = (state == SRAM) && is_monitor;
  assign monitor_we    = monitor_ce && acc_we;
  assign monitor_addr  = acc_addr[8:1];
  assign monitor_wdata = {acc_wdata, write_hold};

  assign capture_ready = arm && (wrap || !full);
  assign capture_addr  = entry;

endmodule
