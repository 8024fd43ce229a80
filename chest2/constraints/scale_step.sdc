# Scale step of the solve (release 1.2)

# Four cycles from the stored reciprocals
# The schedule issues the scale step four rows after the last reciprocal result of a bin and
# writes no mantissa or shift in between, which an assertion in the reciprocal unit checks in
# every bench run. The step's logic from the stored mantissas and shifts to the scaled
# mantissas, the reference shift and the rewritten shifts therefore has four cycles.
set recip u_sequencer.u_array.u_reciprocal
set scale_inputs [get_cells [list $recip.mant* $recip.lz_store* $recip.lz_largest*]]
set scale_results [get_cells [list $recip.scaled* $recip.lz_max*]]
set rewritten_shifts [get_pins $recip.eco2_col*_store*/A1]
set_multicycle_path -setup 4 -from $scale_inputs -to $scale_results
set_multicycle_path -hold 3 -from $scale_inputs -to $scale_results
set_multicycle_path -setup 4 -from $scale_inputs -through $rewritten_shifts
set_multicycle_path -hold 3 -from $scale_inputs -through $rewritten_shifts
