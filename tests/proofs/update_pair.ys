# ----------------------------------------------------------------------
# update_pair.ys          cuts and probes of the update pair
# ----------------------------------------------------------------------

# Product multipliers and state adders of the copy as written, cut to
# free values
cutpoint w:u_updates.u_rtl.product_*_next
cutpoint w:u_updates.u_rtl.u_phase_add.sum w:u_updates.u_rtl.u_freq_add.sum w:u_updates.u_rtl.u_base_add.sum w:u_updates.u_rtl.u_tap_add.sum

# Probes
connect -set u_updates.gain_held_rtl u_updates.u_rtl.gain_held
connect -set u_updates.gain_held_mutant u_updates.u_mutant.gain_held
connect -set u_updates.k_rtl u_updates.u_rtl.k
connect -set u_updates.k_mutant u_updates.u_mutant.k
connect -set u_updates.k_shift_rtl u_updates.u_rtl.k_shift
connect -set u_updates.k_shift_mutant u_updates.u_mutant.k_shift
connect -set u_updates.k_hold_rtl u_updates.u_rtl.k_hold
connect -set u_updates.k_hold_mutant u_updates.u_mutant.k_hold
connect -set u_updates.product_vld_rtl u_updates.u_rtl.product_vld

# Gain multipliers of both copies
connect -set u_updates.u_rtl.gain_product u_updates.gain_product_rtl
connect -set u_updates.u_mutant.gain_product u_updates.gain_product_mutant

# Product multipliers and state adders of the mutant copy, shared
connect -set u_updates.u_mutant.product_phase_next u_updates.u_rtl.product_phase_next
connect -set u_updates.u_mutant.product_freq_next u_updates.u_rtl.product_freq_next
connect -set u_updates.u_mutant.product_base_next u_updates.u_rtl.product_base_next
connect -set u_updates.u_mutant.product_tap_next u_updates.u_rtl.product_tap_next
connect -set u_updates.u_mutant.u_phase_add.sum u_updates.u_rtl.u_phase_add.sum
connect -set u_updates.u_mutant.u_freq_add.sum u_updates.u_rtl.u_freq_add.sum
connect -set u_updates.u_mutant.u_base_add.sum u_updates.u_rtl.u_base_add.sum
connect -set u_updates.u_mutant.u_tap_add.sum u_updates.u_rtl.u_tap_add.sum

# A connection that left two drivers or none must stop the proof
check -assert
