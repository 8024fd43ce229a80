# Placement repair and legalization

source [file join [file dirname [info script]] stage.tcl]

open_stage 3_scan
set db [ord::get_db]
set block [ord::get_db_block]

# Build a placed buffer tree for the core reset
# Left to repair, the net became a Steiner chain 22 buffers deep, which missed
# recovery by up to 5.8 ns after the clock tree. Sinks are split in halves across the
# longer side until a cluster holds 8, each cluster gets a buffer at its centre, and
# the same is done for the buffers one level up. Leaves are clustered channel by
# channel and join the channel's group. Buffers and inverters already on the net are
# taken out first, and sinks behind an odd number of inverters get a tree of their own
# behind one inverter.
proc item_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set clusters [expr {([llength $sinks] + $size - 1) / $size}]
  set cut [expr {(($clusters + 1) / 2) * $size}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_sinks [lrange $sorted $cut end] $size]
}

proc grow_tree {net sinks prefix} {
  set count 0
  set level 0
  while {[llength $sinks] > 8} {
    set master [$::db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set by_group {}
    foreach sink $sinks {
      dict lappend by_group [expr {$level == 0 ? [lindex $sink 3] : "NULL"}] $sink
    }
    set next {}
    dict for {group members} $by_group {
      foreach cluster [split_sinks $members 8] {
        set name ${prefix}_${level}_$count
        set buffer [odb::dbInst_create $::block $master $name]
        set output [odb::dbNet_create $::block ${name}_net]
        set x 0
        set y 0
        foreach sink $cluster {
          lassign $sink iterm sink_x sink_y
          $iterm connect $output
          set x [expr {$x + $sink_x}]
          set y [expr {$y + $sink_y}]
        }
        [$buffer findITerm X] connect $output
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$group ne "NULL"} {
          $group addInst $buffer
        }
        lappend next [list [$buffer findITerm A] $x $y $group]
        incr count
      }
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  puts "place: [$net getName] reaches its sinks through $count buffers on $level levels"
}

proc build_buffer_tree {net prefix} {
  # Take out the buffers and inverters already on the net
  set sinks {0 {} 1 {}}
  set old_cells {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets current parity
    set nets [lrange $nets 2 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && ![$inst isFixed]} {
        lappend old_cells $inst
        if {$kind eq "inv"} {
          lappend nets [[$inst findITerm Y] getNet] [expr {1 - $parity}]
        } else {
          lappend nets [[$inst findITerm X] getNet] $parity
        }
      } else {
        dict lappend sinks $parity [list $iterm {*}[item_centre $iterm] [region_group $inst]]
      }
    }
  }
  foreach parity {0 1} {
    foreach sink [dict get $sinks $parity] {
      [lindex $sink 0] disconnect
    }
  }
  foreach cell $old_cells {
    set output "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  puts "place: took [llength $old_cells] buffers and inverters off [$net getName]"

  # Grow a tree for each polarity, the inverted one behind an inverter at the root
  grow_tree $net [dict get $sinks 0] $prefix
  set inverted [dict get $sinks 1]
  if {[llength $inverted]} {
    set inverter [odb::dbInst_create $::block [$::db findMaster sg13g2_inv_8] ${prefix}_invert]
    set output [odb::dbNet_create $::block ${prefix}_invert_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $inverted {lindex $sink 1}]] / double([llength $inverted]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $inverted {lindex $sink 2}]] / double([llength $inverted]))}]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    grow_tree $output $inverted ${prefix}_inverted
  }
}

set reset_stage [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] $core_reset_stage] 0]
set reset_net [[[$block findInst $reset_stage] findITerm Q] getNet]
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
    set reset_net [[$inst findITerm X] getNet]
  }
}
build_buffer_tree $reset_net reset_tree

# Buffer the ports and repair slew, load and fanout
# Repair also builds the buffer tree of scan_en, which now reaches every scan flop.
estimate_parasitics -placement
buffer_ports
repair_design

# Hold the reset tree as it now stands
# Repair on the global routes had strung its branches into chains of up to 50
# buffers again, so its cells and nets are marked dont_touch once repair has sized
# them here.
set held 0
set nets [list $reset_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
}
puts "place: held $held buffers of the reset tree"

# Legalize
adopt_channel_buffers
prune_channel_groups
pull_channel_cells
detailed_placement

# Repair setup with ideal clocks
# The trees of scan_en and the core reset reach every flop, and only timing repair
# gives them the drive that their budgets need before the clock tree is built. It
# runs on legal places, because cells taken out of a fence move far in legalization.
estimate_parasitics -placement
repair_timing -setup

# Legalize the repairs
adopt_channel_buffers
prune_channel_groups
pull_channel_cells
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Report slow-corner timing
set timing_report $build_dir/3_place_timing.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing_report
report_wns -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
puts "place: timing report in $timing_report"

# Connect the supplies of the cells added in this stage
global_connect

save_stage 3_place 1
