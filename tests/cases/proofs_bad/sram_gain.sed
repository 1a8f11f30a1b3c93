s/^module sram_gain (/module sram_gain_mutant (/
s/^  assign ram_addr = lane_ce_q ? lane_addr_q : reg_addr_q;/  assign ram_addr = reg_addr_q;/
