s/^module gain_sched (/module gain_sched_mutant (/
s/^      gain_word <= gt_rdata;/      gain_word <= gt_rdata ^ 64'd1;/
