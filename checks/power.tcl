# Standard-cell power by workload window

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout $::env(LAYOUT_DB)
set scope $::env(SAIF_SCOPE)
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
set idle_limit 0.15
set training_limit 0.40

# Read the typical views and the layout
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $layout
read_sdc constraints/func.sdc
puts "power: $layout, clock tree built $::clock_tree_built"

# Read or estimate the parasitics
if {$parasitics ne "" && [file exists $parasitics]} {
  read_spef $parasitics
  set basis "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set basis "estimate from placement wires"
}

# Report each window
set standard_cell_power {}
foreach {window activity} $::env(WINDOWS) {
  if {![file exists $activity]} {
    puts "power: no activity file $activity"
    puts "FAIL power: the $window window has no activity"
    exit 1
  }
  read_saif -scope $scope $activity
  report_power > [file rootname $activity].rpt

  # design_power gives internal, switching, leakage and total for the design, then for
  # the sequential, combinational, clock, macro and pad groups
  set figures [sta::design_power [sta::cmd_scene]]
  set total [lindex $figures 3]
  set macros [lindex $figures 19]
  set pads [lindex $figures 23]
  set cells [expr {$total - $macros - $pads}]
  dict set standard_cell_power $window $cells
  puts [format "power: %-8s standard cells %7.3f mW, macros %7.3f mW, total %7.3f mW" \
    $window [expr {1e3 * $cells}] [expr {1e3 * $macros}] [expr {1e3 * $total}]]
}

# Judge the ratios against full load
foreach window {idle training full} {
  if {![dict exists $standard_cell_power $window]} {
    puts "FAIL power: no $window window"
    exit 1
  }
}
set full [dict get $standard_cell_power full]
if {$full <= 0} {
  puts "FAIL power: full-load power is not positive"
  exit 1
}
set idle_ratio [expr {[dict get $standard_cell_power idle] / $full}]
set training_ratio [expr {[dict get $standard_cell_power training] / $full}]
puts [format "power: idle/full %.1f%% (limit %.0f%%), training/full %.1f%% (limit %.0f%%), %s" \
  [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}] [expr {100 * $training_ratio}] [expr {100 * $training_limit}] $basis]

set verdict [expr {$idle_ratio <= $idle_limit && $training_ratio <= $training_limit ? "PASS" : "FAIL"}]
puts [format "%s power: idle %.3f, training %.3f, full %.3f mW, idle/full %.1f%%, training/full %.1f%% (%s)" \
  $verdict [expr {1e3 * [dict get $standard_cell_power idle]}] [expr {1e3 * [dict get $standard_cell_power training]}] \
  [expr {1e3 * $full}] [expr {100 * $idle_ratio}] [expr {100 * $training_ratio}] $basis]
if {$verdict ne "PASS"} {
  exit 1
}
