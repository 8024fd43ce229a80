# Slack through the repair cells

source [file join [file dirname [info script]] .. flow corners.tcl]

set ::clock_tree_built 1
set layout $::env(LAYOUT_DB)
set table $::env(TABLE)

# Read the layout at the slow and fast corners with extracted wires
# SPEF_SLOW and SPEF_FAST give the extraction to read. Without them the wires are
# extracted here with the platform's rules.
set_thread_count $thread_count
define_corners slow fast
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $layout
read_timing
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set basis "sign-off extraction"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set basis "own extraction"
}
puts "slack: $layout at the slow and fast corners, $basis"

# Time the scan inputs too
# Hold through a scan input is checked with scan enable free, as the repair sees it.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Classify a cell by its name
proc repair_class {name master} {
  if {[string match sg13g2_tie* $master]} { return tie }
  foreach {prefix class} {rebuffer timing fanout design load_slew design hold hold scan_enable_ scan_enable} {
    if {[string match $prefix* $name]} { return $class }
  }
  return ""
}

# Print a slack, or none where no path is timed
proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return none }
  return [format %.3f $slack]
}

# Give the worst setup and hold slack on each repair cell's input and output
set out [open $table w]
puts $out [join {cell master class setup_in_ns setup_out_ns hold_in_ns hold_out_ns fanout driver driver_class} \t]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set class [repair_class $name $master]
  if {$class in {"" tie}} continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$input eq "" || $output eq "" || [$output getNet] eq "NULL"} continue
  set input_pin [sta::db_to_sta_pin $input]
  set output_pin [sta::db_to_sta_pin $output]
  set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
  set driver "-"
  set driver_class "-"
  foreach other [[$input getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
      set driver_class [repair_class $driver [[[$other getInst] getMaster] getName]]
      if {$driver_class eq ""} { set driver_class logic }
    }
  }
  set row [list $name $master $class]
  foreach pin [list $input_pin $output_pin $input_pin $output_pin] property {slack_max slack_max slack_min slack_min} {
    lappend row [slack_text [get_property $pin $property]]
  }
  lappend row $fanout $driver $driver_class
  puts $out [join $row \t]
  incr counted
}
close $out
puts "slack: $counted repair cells in $table"
