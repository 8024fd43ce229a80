# Global placement

source [file join [file dirname [info script]] stage.tcl]

open_stage 2_pdn

# Spread the cells
# The pin registers stay inside their channel fences, and the feedthrough rows are
# soft blockages that only the later buffers may fill.
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
prune_channel_groups
report_design_area

save_stage 3_global
