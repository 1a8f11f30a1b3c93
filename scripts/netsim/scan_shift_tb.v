// ----------------------------------------------------------------------
// scan_shift_tb.v         scan shift through every chain
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_tb;

  localparam PERIOD = 10000;

  `include "harness.vh"

  reg [`SCAN_WIDTH-1:0] pattern [0:`SHIFT_CYCLES-1];
  integer cycle;
  integer observed;

  // Shift clock
  initial begin
    `SHIFT_CLOCK = 1'b0;
    forever begin
      #(PERIOD / 2) `SHIFT_CLOCK = 1'b1;
      #(PERIOD / 2) `SHIFT_CLOCK = 1'b0;
    end
  end

  // Sample after the rising edge has settled, then drive the next bit
  initial begin
    $readmemb("patterns.txt", pattern);
    observed = $fopen("observed.txt", "w");
    scan_in = '0;
    #(PERIOD / 4);
    for (cycle = 0; cycle <= `SHIFT_CYCLES; cycle = cycle + 1) begin
      $fdisplay(observed, "%b", scan_out);
      if (cycle < `SHIFT_CYCLES)
        scan_in = pattern[cycle];
      #(PERIOD);
    end
    $fdisplay(observed, "# end");
    $fclose(observed);
    $finish;
  end

endmodule
