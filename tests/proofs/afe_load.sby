# ----------------------------------------------------------------------
# afe_load.sby            afe_out load enable against its mutant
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
read_slang --top kalman_update --top afe_out --top afe_out_mutant --top reset_sync --top clock_div2 cells.v reset_sync.sv clock_gate.sv clock_div2.sv prefix_adder.sv csa_multiplier.sv kalman_update.sv afe_out.sv afe_out_mutant.sv
read_verilog -formal afe_load_miter.v
hierarchy -top afe_load_miter
proc
flatten

# The products and sums are cut to free values, so the proof holds for
# any data the update may compute.
cutpoint w:u_kalman_update.gain_product w:u_kalman_update.product_*_next
cutpoint w:u_kalman_update.phase_next w:u_kalman_update.freq_sum w:u_kalman_update.base_sum w:u_kalman_update.tap_sum
prep -top afe_load_miter

[files]
cells.v
afe_load_miter.v
../../rtl/common/reset_sync.sv
../../rtl/common/clock_gate.sv
../../rtl/common/clock_div2.sv
../../rtl/lane/prefix_adder.sv
../../rtl/lane/csa_multiplier.sv
../../rtl/lane/kalman_update.sv
../../rtl/lane/afe_out.sv
mutant: afe_out_mutant.sv ../../build/proofs/mutants/afe_out_mutant.sv
bad: afe_out_mutant.sv ../../build/proofs/mutants/afe_out_bad.sv
