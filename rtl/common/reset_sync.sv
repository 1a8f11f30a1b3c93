// ----------------------------------------------------------------------
// reset_sync.sv           three-stage reset synchronizer
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_async_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Release synchronizer
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Stage 3 has no clear, so the domain reset asserts on a clock edge as
  // well as releasing on one.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign rst_async_n = stage2;
  assign rst_n       = stage3;

endmodule
