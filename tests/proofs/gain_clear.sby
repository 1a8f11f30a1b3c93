# ----------------------------------------------------------------------
# gain_clear.sby          gain word clear in reset against its mutant
# ----------------------------------------------------------------------

# One task for each of the four gains, because the proof of all four at
# once does not finish in 15 minutes and each gain has its own cone.
[tasks]
phase mutant
freq mutant
base mutant
tap mutant
bad

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top window_acc --top recip_pq --top kalman_update --top gain_sched --top gain_sched_mutant --top reset_sync --top clock_div2 cells.v reset_sync.sv clock_gate.sv clock_div2.sv recip_coef_pkg.sv prefix_adder.sv csa_multiplier.sv window_acc.sv recip_pq.sv kalman_update.sv gain_sched.sv gain_sched_mutant.sv
read_verilog -formal -sv lane_clocking.v update_pair.v gain_clear_miter.v
phase: chparam -set CHECKED_GAINS 4'b0001 update_pair
freq: chparam -set CHECKED_GAINS 4'b0010 update_pair
base: chparam -set CHECKED_GAINS 4'b0100 update_pair
tap: chparam -set CHECKED_GAINS 4'b1000 update_pair
hierarchy -top gain_clear_miter
proc
flatten

# The reciprocal's outputs and the window sums are cut to free values, so
# the proof holds for any y, exponent and sums.
cutpoint w:u_recip_pq.y w:u_recip_pq.exponent
cutpoint w:u_window_acc.total_p w:u_window_acc.total_b w:u_window_acc.total_t

# Registers outside the mutant's cone have the same logic and inputs in
# both copies, so the mutant copy takes those of the copy as written.
tcl share.tcl u_mutant u_rtl window_run first armed step restart status_step gt_ce gt_addr read_data_due
tcl share.tcl u_updates.u_mutant u_updates.u_rtl slot started snapshot_done hold_snap hold_held k_hold k_shift zp_hold zb_hold zt_hold z_vld product_vld states_vld

# Products and states reached by the gain, shared as the assertions on k
# allow
tcl share.tcl u_updates.u_mutant u_updates.u_rtl product_phase product_freq product_base product_tap phase freq base tap

script update_pair.ys
prep -top gain_clear_miter

# Both copies start from the same state, all zeros, as the mutants are
# judged. A later lane reset still leaves them in any state that traffic
# can reach.
setundef -zero -init

[files]
cells.v
lane_clocking.v
update_pair.v
update_pair.ys
share.tcl
gain_clear_miter.v
../../rtl/common/reset_sync.sv
../../rtl/common/clock_gate.sv
../../rtl/common/clock_div2.sv
../../rtl/lane/recip_coef_pkg.sv
../../rtl/lane/prefix_adder.sv
../../rtl/lane/csa_multiplier.sv
../../rtl/lane/window_acc.sv
../../rtl/lane/recip_pq.sv
../../rtl/lane/kalman_update.sv
../../rtl/lane/gain_sched.sv
phase: gain_sched_mutant.sv ../../build/proofs/mutants/gain_sched_phase.sv
freq: gain_sched_mutant.sv ../../build/proofs/mutants/gain_sched_freq.sv
base: gain_sched_mutant.sv ../../build/proofs/mutants/gain_sched_base.sv
tap: gain_sched_mutant.sv ../../build/proofs/mutants/gain_sched_tap.sv
bad: gain_sched_mutant.sv ../../build/proofs/mutants/gain_sched_bad.sv
