# ----------------------------------------------------------------------
# recip_valid.sby         reciprocal valid reset against its mutant
# ----------------------------------------------------------------------

[tasks]
mutant
bad

[options]
mode prove
multiclock on
timeout 900

[engines]
abc pdr

[script]
read_slang --top window_acc --top recip_pq --top recip_pq_mutant --top kalman_update --top reset_sync --top clock_div2 cells.v reset_sync.sv clock_gate.sv clock_div2.sv recip_coef_pkg.sv prefix_adder.sv csa_multiplier.sv window_acc.sv recip_pq.sv recip_pq_mutant.sv kalman_update.sv
read_verilog -formal -sv lane_clocking.v update_pair.v recip_valid_miter.v
hierarchy -top recip_valid_miter
proc
flatten

# The lclk registers that feed the hclk pipeline are cut to free values,
# one for both copies, as their logic is the same in both and never reads
# stage_vld.
cutpoint w:u_rtl_recip.t_normal w:u_rtl_recip.segment_normal w:u_rtl_recip.p_normal
cutpoint w:u_rtl_recip.active0 w:u_rtl_recip.active1 w:u_rtl_recip.active2
connect -set u_mutant_recip.t_normal u_rtl_recip.t_normal
connect -set u_mutant_recip.segment_normal u_rtl_recip.segment_normal
connect -set u_mutant_recip.p_normal u_rtl_recip.p_normal
connect -set u_mutant_recip.active0 u_rtl_recip.active0
connect -set u_mutant_recip.active1 u_rtl_recip.active1
connect -set u_mutant_recip.active2 u_rtl_recip.active2

# Multipliers and final sum of the reciprocal as written, cut to free values
cutpoint w:u_rtl_recip.t_square w:u_rtl_recip.linear w:u_rtl_recip.y_next

# Probes
connect -set t1_rtl u_rtl_recip.t1
connect -set t1_mutant u_mutant_recip.t1
connect -set c1_1_rtl u_rtl_recip.c1_1
connect -set c1_1_mutant u_mutant_recip.c1_1
connect -set tsq2_rtl u_rtl_recip.tsq2
connect -set tsq2_mutant u_mutant_recip.tsq2
connect -set linear2_rtl u_rtl_recip.linear2
connect -set linear2_mutant u_mutant_recip.linear2
connect -set c0_2_rtl u_rtl_recip.c0_2
connect -set c0_2_mutant u_mutant_recip.c0_2
connect -set c2_2_rtl u_rtl_recip.c2_2
connect -set c2_2_mutant u_mutant_recip.c2_2
connect -set t_square_rtl u_rtl_recip.t_square
connect -set linear_rtl u_rtl_recip.linear
connect -set y_next_rtl u_rtl_recip.y_next

# Multipliers and final sum of the mutant copy
connect -set u_mutant_recip.t_square t_square_mutant
connect -set u_mutant_recip.linear linear_mutant
connect -set u_mutant_recip.y_next y_next_mutant

script update_pair.ys
prep -top recip_valid_miter

# Both copies start from the same state, all zeros, as the mutants are
# judged. A later lane reset still leaves them in any state that traffic
# can reach.
setundef -zero -init

[files]
cells.v
lane_clocking.v
update_pair.v
update_pair.ys
recip_valid_miter.v
../../rtl/common/reset_sync.sv
../../rtl/common/clock_gate.sv
../../rtl/common/clock_div2.sv
../../rtl/lane/recip_coef_pkg.sv
../../rtl/lane/prefix_adder.sv
../../rtl/lane/csa_multiplier.sv
../../rtl/lane/window_acc.sv
../../rtl/lane/recip_pq.sv
../../rtl/lane/kalman_update.sv
mutant: recip_pq_mutant.sv ../../build/proofs/mutants/recip_pq_mutant.sv
bad: recip_pq_mutant.sv ../../build/proofs/mutants/recip_pq_bad.sv
