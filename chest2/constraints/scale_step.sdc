# Scale step of the solve

# Four cycles from the stored reciprocals
# The schedule issues the scale step four rows after the last reciprocal result of a bin and
# writes no mantissa or shift in between, which an assertion in the reciprocal unit checks in
# every bench run. The step's logic from the stored mantissas and shifts to the scaled
# mantissas, the reference shift and the rewritten shifts therefore has four cycles. The
# shifts are rewritten in their own registers, so the exception ends at those registers. A
# shift register that holds its value, or takes a reciprocal result, sees no change through
# the step's logic.
set recip u_sequencer.u_array.u_reciprocal
set scale_inputs [get_cells [list $recip.mant* $recip.lz_store* $recip.lz_largest*]]
set scale_results [get_cells [list $recip.scaled* $recip.lz_max* $recip.lz_store*]]
set_multicycle_path -setup 4 -from $scale_inputs -to $scale_results
set_multicycle_path -hold 3 -from $scale_inputs -to $scale_results
