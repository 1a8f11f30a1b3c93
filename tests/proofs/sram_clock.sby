# ----------------------------------------------------------------------
# sram_clock.sby          gain SRAM clock polarity against its mutant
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
read_slang --top sram_gain --top sram_gain_mutant sram_word.v sram_gain.sv sram_gain_mutant.sv
read_verilog -formal sram_clock_miter.v
hierarchy -top sram_clock_miter
prep -top sram_clock_miter

# Both copies start from the same state, all zeros, as the mutants are
# judged; the SRAM's word then holds the same value in both.
setundef -zero -init

[files]
sram_word.v
sram_clock_miter.v
../../rtl/top/sram_gain.sv
mutant: sram_gain_mutant.sv ../../build/proofs/mutants/sram_gain_mutant.sv
bad: sram_gain_mutant.sv ../../build/proofs/mutants/sram_gain_bad.sv
