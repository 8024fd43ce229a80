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

proc grow_tree {net sinks prefix {roots 8} {upper sg13g2_buf_8} {lower {sg13g2_buf_4 sg13g2_buf_8}}} {
  set count 0
  set level 0
  while {[llength $sinks] > $roots} {
    set master [$::db findMaster [lindex [list {*}$lower $upper] [expr {min($level, 2)}]]]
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

proc build_buffer_tree {net prefix {roots 8} {upper sg13g2_buf_8} {lower {sg13g2_buf_4 sg13g2_buf_8}}} {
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
  grow_tree $net [dict get $sinks 0] $prefix $roots $upper $lower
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
    grow_tree $output $inverted ${prefix}_inverted $roots $upper $lower
  }
}

# Repeat a wire from its driver to its one load along an L
proc repeat_wire {net step prefix} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] != 1} {
    error "place: [$net getName] needs one driver and one load to be repeated"
  }
  lassign [item_centre $driver] x0 y0
  lassign [item_centre [lindex $loads 0]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / ($step * [[$::db getTech] getDbUnitsPerMicron]))}]
  [lindex $loads 0] disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set x [expr {$along <= abs($x1 - $x0) ? $x0 + ($x1 > $x0 ? 1 : -1) * $along : $x1}]
    set y [expr {$along <= abs($x1 - $x0) ? $y0 : $y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    set repeater [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_16] ${prefix}_$index]
    set output [odb::dbNet_create $::block ${prefix}_${index}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    set net $output
  }
  [lindex $loads 0] connect $net
  puts [format "place: %s repeated by %d buffers over %.0f um" $prefix $count [expr {$length / [[$::db getTech] getDbUnitsPerMicron]}]]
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

# Build a placed buffer tree for scan enable
# Timing repair had strung the net into chains up to 38 cells deep, with hold cells
# in them and a slew of 1.3 ns at the SE pins. The tree has one root, and its upper
# levels span the die, so they are built of the largest buffer. The two lowest levels
# take the buffers that the settings name.
set scan_enable_net [[$block findBTerm scan_en] getNet]
build_buffer_tree $scan_enable_net scan_enable_tree 1 sg13g2_buf_16 $scan_enable_lower

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Buffer the scan enable port
# The port buffering passes over an input held by case analysis, so scan_en gets its
# buffer by hand.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set dbu [[$db getTech] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_8 -net scan_en \
  -location [list [expr {double([$port_box xMax]) / $dbu + 5}] [expr {double([$port_box yMin]) / $dbu}]] \
  -buffer_name scan_enable_port -net_name scan_enable_port
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "place: scan_en drives [llength $port_loads] pins after its port buffer"
}

# Repeat the wire from the port buffer to the root of the tree
# The root stands at the centre of the flops, about 1.7 mm from the west pin.
repeat_wire [[[[lindex $port_loads 0] getInst] findITerm X] getNet] 400 scan_enable_repeater

# Repair slew, load and fanout
# Scan enable is held at 0 in the functional constraints, and repair leaves a constant
# net alone, so the case is lifted meanwhile.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Hold the reset and scan enable trees as they now stand
# Repair on the global routes had strung their branches into chains of up to 50
# buffers again, so their cells and nets are marked dont_touch once repair has sized
# them here. The leaf nets of scan enable stay free, because repair does not resize a
# flop on a dont_touch net, and scan enable reaches every flop.
set held 0
set nets [list $reset_net 1 [[$block findBTerm scan_en] getNet] 0]
while {[llength $nets]} {
  lassign $nets net hold_leaves
  set nets [lrange $nets 2 end]
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set leaf 0
      $inst setDoNotTouch 1
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] $hold_leaves }
      }
    }
  }
  if {!$leaf || $hold_leaves} {
    $net setDoNotTouch 1
  }
}
puts "place: held $held buffers of the reset and scan enable trees"

# Legalize
adopt_channel_buffers
prune_channel_groups
pull_channel_cells
detailed_placement

# Share the ties among nearby constant pins
# The ties stand legal and beside their pins here, so each group keeps one of them.
if {$share_ties} {
  source [file join [file dirname [info script]] share_ties.tcl]
}

# Repair setup with ideal clocks
# Repair runs on legal places, because cells taken out of a fence move far in
# legalization.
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
