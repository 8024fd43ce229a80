# Sign-off's extraction of a routed DEF, for ECO 4's stages

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco4_parasitics.tcl]

set def $::env(DEF)
set spef_dir $::env(SPEF_DIR)
set rules $platform_dir/rcx_patterns.rules

# Read the layout
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $def

# Give each cut layer the resistance that sign-off gives it
restore_via_resistance

# Extract once at nominal
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $spef_dir/nominal.spef

# Write each corner's copy with its capacitance factor
# Sign-off reads every capacitance 12% higher at the slow corner and 12% lower at the fast
# one, by the SPEF's capacitance unit, and keeps the resistance.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set in [open $spef_dir/nominal.spef r]
  set out [open $spef_dir/$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      lassign $line _ value unit
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "eco4 extraction: $spef_dir/nominal.spef has no capacitance unit"
  }
  fcopy $in $out
  close $in
  close $out
  puts "eco4 extraction: wrote $spef_dir/$corner.spef, capacitance x $factor"
}
