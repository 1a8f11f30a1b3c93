s/^module sram_gain (/module sram_gain_mutant (/
s/^    \.clk     (clk),/    .clk     (~clk),/
