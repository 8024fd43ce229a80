# Global route

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners 4_cts

# Set the layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the guides
# ALLOW_CONGESTION=1 lets a congested route go on to repair and detailed routing, to
# measure how far it is from closing.
set congestion_report $build_dir/5_1_congestion.rpt
set route_options [list -congestion_report_file $congestion_report -verbose]
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  lappend route_options -allow_congestion
}
global_route {*}$route_options
# Keep the first route's report, which the repairs' routes write again; the router writes
# none when no gcell edge is over capacity.
if {[file exists $congestion_report]} {
  file copy -force $congestion_report $build_dir/5_1_congestion_first.rpt
} else {
  set report [open $build_dir/5_1_congestion_first.rpt w]
  puts $report "no gcell edge over capacity"
  close $report
}
estimate_parasitics -global_routing
puts "route: global route done, timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes
# The second round repairs on the routes that the first round's cells changed, because
# the channels' clock wires detour there and their registers then miss hold again.
# The fences are down during repair, so that new cells stand beside the pins they serve
# and are timed where they stay. Setup is repaired to the settings' margin (0.35 ns) and hold
# to 0.13 ns.
# Without a setup margin the worst slack lay wherever the unrepaired paths landed (0.31
# to 0.51 ns), and the SRAM data inputs lose up to 0.04 ns of hold from these estimates
# to the extracted wires. Clock drivers are sized on the routed detours first.
proc repair_round {{setup_options {}}} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  size_clock_drivers global-route
  set fences [lift_fences]
  repair_design
  repair_timing -setup -setup_margin $::global_route_setup_margin {*}$setup_options
  # Lift the functional hold on scan enable, so hold repair also covers the shift paths
  # Its own setup paths are left out meanwhile, because they are timed at 40 ns in shift,
  # and their misses at the functional period made hold repair take back every cell that
  # cost setup.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  # Time the removal of the reset ports at their synchronizers as the shift mode does
  # The functional constraints give the reset ports no hold relation, so these checks,
  # sign-off's worst hold in shift mode, were never repaired.
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports core_rst_n]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports ring_rst_n]
  unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
  lift_crossing_hold
  repair_timing -hold -hold_margin 0.13
  restore_crossing_hold
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  restore_fences $fences
  adopt_channel_buffers
  prune_channel_groups
  pull_channel_cells
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "route: repair round done"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
# The second round sizes cells for setup but adds no buffers, where the settings say so
repair_round
repair_round [expr {$global_route_second_buffering ? {} : {-skip_buffering}}]

# Centre each shared tie among its pins
# The repairs after placement move some pins away from the tie that was chosen for them,
# up to 5 um past the grouping's reach. With the placement now final, each tie moves to
# the point that is nearest in x plus y to its farthest pin, the middle of the pins'
# spread along both diagonals.
if {$share_ties} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set centred 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set sums {}
    set differences {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] found x y
        if {!$found} { lassign [[$load getInst] getLocation] x y }
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
      }
    }
    if {![llength $sums]} continue
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
    $inst setLocation [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]
    incr centred
  }
  detailed_placement
  puts "route: centred $centred shared ties among their pins"

  # Give the pins that a centred tie still cannot reach a tie of their own kind
  set groups [open $build_dir/3_tie_groups.tsv]
  regexp {([0-9.]+)} [gets $groups] -> reach
  close $groups
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    lassign [$output getAvgXY] found tie_x tie_y
    set far {}
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} continue
      lassign [$load getAvgXY] found x y
      if {abs($x - $tie_x) + abs($y - $tie_y) > $reach * $dbu} { lappend far $load }
    }
    if {![llength $far]} continue
    set tie [odb::dbInst_create $block [$inst getMaster] shared_tie_far_$added]
    set net [odb::dbNet_create $block shared_tie_far_${added}_net]
    [$tie findITerm [[$output getMTerm] getName]] connect $net
    set held [[$output getNet] isDoNotTouch]
    [$output getNet] setDoNotTouch 0
    foreach load $far {
      $load disconnect
      $load connect $net
    }
    [$output getNet] setDoNotTouch $held
    if {[region_group [[lindex $far 0] getInst]] ne "NULL"} {
      [region_group [[lindex $far 0] getInst]] addInst $tie
    }
    lassign [[lindex $far 0] getAvgXY] found x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr added
  }
  if {$added} {
    detailed_placement
  }
  puts "route: $added ties added for pins beyond the reach of $reach um"
}

# Repair antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# Report timing on the repaired guides
estimate_parasitics -global_routing
report_corners 5_1_grt

# Fill the rows
# Only plain filler cells go in, because the decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 5_1_grt
