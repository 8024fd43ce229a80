# Detailed route

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners 5_1_grt
source $::env(ROUTE_HOOKS)

# Route on eight threads
# Detailed routing is the longest stage and runs alone, and the count stays fixed so
# that a rerun gives the same wires.
set_thread_count 8
set rules $platform_dir/rcx_patterns.rules

# Route the signals up to Metal5
# A time limit stops a route that does not converge with its violations written out.
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 0}]
set route_options [list -output_drc $build_dir/5_route_drc.rpt -top_routing_layer Metal5 -verbose 1]
if {$time_limit > 0} {
  lappend route_options {*}[route_time_limit $time_limit]
}
detailed_route {*}$route_options

# Mend the markers that the route left
set left [mend_route]
puts "route: $left violations left after the detailed route"

# Read the routed wires as sign-off extracts them, before the repair
if {$left == 0 && $wire_model eq "signoff"} {
  source [file join [file dirname [info script]] eco4_parasitics.tcl]
  read_signoff_parasitics $build_dir/5_route_before_repair_spef
  puts "route: timing after the detailed route, on sign-off's extraction"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Repair timing on extracted wires
# Only a clean route can be extracted. Scan enable is freed so that hold repair also
# covers the shift paths, and its own setup paths are left out, because in mission mode
# it is constant and shift times them at 40 ns. The released levels repair setup to
# 0.65 ns on the kit's rules at nominal capacitance: the read-modify-write paths of the
# correlation banks lost up to 0.28 ns from the global-route estimate to these wires, and
# sign-off reads them another 0.15 to 0.25 ns lower. Their hold margin is 0.05 ns, since
# 0.10 put about 800 hold cells in and some at the channel mouths.
if {$left == 0} {
  # Keep the tied SRAM pins as routed
  # Each repair gives tied SRAM pins new tie cells and puts them in any free row. Here
  # that was the correlation column's feedthrough row, across an SRAM from the pins.
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          $net setDoNotTouch 1
          [$other getInst] setDoNotTouch 1
          incr held
        }
      }
    }
  }
  puts "route: held $held tied SRAM pins as routed"
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  lift_crossing_hold
  set repair_rules $rules
  if {$route_repair_capacitance != 1} {
    set repair_rules [scaled_rules $rules $route_repair_capacitance $build_dir/5_route_repair.rules]
  }
  repair_on_extracted_wires $repair_rules $route_setup_margin $route_hold_margin
  restore_crossing_hold
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  set left [mend_route]
  puts "route: $left violations left after the repair on extracted wires"
}

# Save before extraction, which drops the router's patches
save_stage 5_route 1

# Report timing on extracted wires
# Extraction refuses a layout with shorts. With ALLOW_CONGESTION=1 the stage then
# reports on global-route estimates, so a route that did not close still gets figures.
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  if {!([info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION))} {
    error "route: no extraction, $message"
  }
  puts "route: no extraction ($message), timing on global-route estimates"
  estimate_parasitics -global_routing
}
# Read the routed wires as sign-off extracts them
# The repair above runs on the router's extraction at nominal capacitance. The stage's
# last reading takes sign-off's own extraction of the saved layout, one SPEF a corner.
# Then read the constraints again, so that the port budgets count from the clock arrivals
# on these wires, as in sign-off, which reads the extraction first.
if {$wire_model eq "signoff"} {
  source [file join [file dirname [info script]] eco4_parasitics.tcl]
  read_signoff_parasitics $build_dir/5_route_spef $build_dir/5_route.def
  foreach file $sdc_file {
    read_sdc $file
  }
}
report_corners 5_route
check_antennas
