// ----------------------------------------------------------------------
// regport.sv              register port and lane handshakes on rclk
// ----------------------------------------------------------------------

module regport (
  input  logic         clk,
  input  logic         rst_n,

  // Host port
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [11:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  // Lane handshakes
  output logic [3:0]   lane_req,
  output logic         lane_we,
  output logic [9:0]   lane_addr,
  output logic [31:0]  lane_wdata,
  input  logic [3:0]   lane_ack,
  input  logic [127:0] lane_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  lane;
  logic [3:0]  ack_sync;
  logic        start;
  logic        lane_ack_seen;

  sync_2ff #(
    .WIDTH (4)
  ) u_ack_sync (
    .clk (clk),
    .d   (lane_ack),
    .q   (ack_sync)
  );

  // A lane still acknowledging an earlier access, for example one dropped
  // by reg_rst_n, is not requested again until its acknowledge falls.
  assign start         = (state == IDLE) && rp_req && !ack_sync[rp_addr[11:10]];
  assign lane_ack_seen = ack_sync[lane];

  // Handshake registers, held while a lane request is high
  always_ff @(posedge clk) begin
    if (start) begin
      lane_we    <= rp_we;
      lane_addr  <= rp_addr[9:0];
      lane_wdata <= rp_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      lane     <= 2'd0;
      lane_req <= 4'd0;
      rp_ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state                    <= REQUEST;
            lane                     <= rp_addr[11:10];
            lane_req[rp_addr[11:10]] <= 1'b1;
          end
        end
        REQUEST: begin
          if (lane_ack_seen) begin
            state    <= RELEASE;
            lane_req <= 4'd0;
            rp_ack   <= 1'b1;
          end
        end
        RELEASE: begin
          if (!rp_req && !lane_ack_seen) begin
            state  <= IDLE;
            rp_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data, taken on the first edge that sees the lane acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_rdata <= 32'd0;
    end else if ((state == REQUEST) && lane_ack_seen) begin
      rp_rdata <= lane_rdata[32*lane +: 32];
    end
  end

endmodule
