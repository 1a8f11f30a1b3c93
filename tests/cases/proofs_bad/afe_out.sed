s/^module afe_out (/module afe_out_mutant (/
s/(win_phase == 3'd1) && states_vld;/(win_phase == 3'd1) \&\& 1'b0;/
