s/^module gain_sched (/module gain_sched_mutant (/
s/^    \.en      (read_data_due || !rst_n),/    .en      (read_data_due || 1'b0),/
