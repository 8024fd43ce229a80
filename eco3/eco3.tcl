# Shared ties and area recovery on the routed ECO 2 database

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] dump.tcl]

set ::clock_tree_built 1
set start_dir $::env(START)
set eco_dir [file dirname [file normalize [info script]]]
set rules $platform_dir/rcx_patterns.rules
source $::env(ROUTE_HOOKS)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the ECO 2 layout at both corners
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
read_db $start_dir/6_final.odb
read_timing
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco3: read $start_dir/6_final.odb"

# Extract the routed wires
# Every decision below reads this extraction at the slow and fast corners. Scan enable is
# left free, so that hold through the scan inputs and the shift-mode slews count too.
extract_for_timing $rules
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Size the scan-enable tree to its loads
# The tree is constant in functional operation and timed only at the 40 ns shift clock, so
# each buffer takes the smallest size that keeps its net's slew at the slow corner under
# 0.7 ns, below half the design's limit, so that sign-off's larger wire capacitance keeps it
# under 0.75 ns. The wires stay as they are, so the extraction still holds. The leaves go
# first, then each level above them, and a last pass sizes up where a smaller driver above
# raised a leaf's slew. The tree's cells are kept from
# other steps by dont_touch, which is lifted for the resize alone.
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

set scan_enable_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_slew 0.7
set scan_enable_cells {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree* [$inst getName]]} {
    lappend scan_enable_cells $inst
  }
}
set levels [dict create]
foreach inst $scan_enable_cells {
  set depth 0
  set cell $inst
  while {1} {
    set driver ""
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match scan_enable_tree* [[$other getInst] getName]]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq ""} break
    set cell $driver
    incr depth
  }
  dict lappend levels $depth $inst
}
set sized_from [dict create]
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  foreach inst [dict get $levels $depth] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $scan_enable_sizes $master]
    if {$index <= 0} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set net [get_nets -of_objects [get_pins $name/X]]
    set chosen $master
    foreach size [lrange $scan_enable_sizes 0 [expr {$index - 1}]] {
      replace_cell $name $size
      if {[net_slew $net] <= $scan_enable_slew} {
        set chosen $size
        break
      }
    }
    if {$chosen ne [[$inst getMaster] getName]} {
      replace_cell $name $chosen
    }
    $inst setDoNotTouch $held
    dict set sized_from $name $master
  }
}
# Size up again where a smaller driver above made a leaf's slew too large
for {set pass 1} {$pass <= 3} {incr pass} {
  set raised 0
  foreach inst $scan_enable_cells {
    set name [$inst getName]
    set net [get_nets -of_objects [get_pins $name/X]]
    set index [lsearch -exact $scan_enable_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $scan_enable_sizes] - 1 || [net_slew $net] <= $scan_enable_slew} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name [lindex $scan_enable_sizes [expr {$index + 1}]]
    $inst setDoNotTouch $held
    incr raised
  }
  if {!$raised} break
}
set worst 0.0
foreach inst $scan_enable_cells {
  set worst [expr {max($worst, [net_slew [get_nets -of_objects [get_pins [$inst getName]/X]]])}]
  if {[dict exists $sized_from [$inst getName]] && [[$inst getMaster] getName] eq [dict get $sized_from [$inst getName]]} {
    dict unset sized_from [$inst getName]
  }
}
puts [format "eco3: scan-enable tree, %d of %d buffers sized down, worst slew %.3f ns at the slow corner" \
  [dict size $sized_from] [llength $scan_enable_cells] $worst]

# List the constant pins and the repair cells
write_tie_pins $build_dir/eco3_tie_pins.tsv
write_repair_cells $build_dir/eco3_repair_cells.tsv {rebuffer* fanout* load_slew* hold*}

# Group the constant pins and choose the repair cells to remove
exec python3 $eco_dir/tie_groups.py --pins $build_dir/eco3_tie_pins.tsv --groups $build_dir/eco3_tie_groups.tsv >@ stdout
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args --liberty $lib
}
lappend liberty_args --fast-liberty [lindex $fast_libs 0]
exec python3 $eco_dir/select_buffers.py --cells $build_dir/eco3_repair_cells.tsv {*}$liberty_args \
  --out $build_dir/eco3_removals.tsv >@ stdout

# Take the fill out and start the incremental global route
remove_fillers
global_route -start_incremental
set touched [dict create]
set removed_names {}

# Find a cell by its name in the tables
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco3: no cell $name"
  }
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco3: [$inst getName] has no output"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "eco3: [$inst getName] has no input"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Remove a cell whose output drives nothing, with its output net
# The SRAMs' ties are dont_touch, which is lifted for the removal.
proc remove_idle_cell {inst} {
  set output [output_of $inst]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    error "eco3: [$inst getName] still drives loads"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { touch [$iterm getNet] }
  }
  lappend ::removed_names [$inst getName]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    dict unset ::touched [$net getName]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

# Move every load of one net onto another
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
  touch $to
}

# Share the ties
# Each group's tie keeps its place. The group's other pins join its net, and the ties
# that are left with nothing to drive go. A pin that no tie reaches gets a new tie beside
# it. The SRAMs' tie nets are dont_touch, which is lifted while their pins change nets and
# then set again.
set ties_kept 0
set new_ties {}
set groups [open $build_dir/eco3_tie_groups.tsv]
gets $groups
gets $groups
while {[gets $groups line] >= 0} {
  lassign [split $line \t] tie_name kind fence pins farthest new members
  if {$new} {
    set master [expr {$kind eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set name eco3_tie_[llength $new_ties]
    set tie [odb::dbInst_create $block [$db findMaster $master] $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    [output_of $tie] connect $tie_net
    if {$fence ne "-"} {
      [$block findGroup $fence] addInst $tie
    }
    lappend new_ties $tie
  } else {
    set tie [find_inst $tie_name]
    set tie_net [[output_of $tie] getNet]
  }
  set held [$tie_net isDoNotTouch]
  $tie_net setDoNotTouch 0
  foreach member [split $members " "] {
    set slash [string last / $member]
    set iterm [[find_inst [string range $member 0 [expr {$slash - 1}]]] findITerm [string range $member [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "eco3: no pin $member"
    }
    set old_net [$iterm getNet]
    if {$old_net eq $tie_net} continue
    $old_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie_net
    touch $old_net
    if {[llength [$old_net getITerms]] == 1} {
      remove_idle_cell [[lindex [$old_net getITerms] 0] getInst]
    }
  }
  touch $tie_net
  $tie_net setDoNotTouch $held
  if {$new} {
    lassign [pin_place $iterm] x y
    $tie setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $tie setPlacementStatus PLACED
  }
  incr ties_kept
}
close $groups
puts "eco3: $ties_kept ties serve the constant pins, [llength $new_ties] of them new, [llength $removed_names] removed"
set removed_ties [llength $removed_names]

# Remove the chosen repair cells
# Single buffers and delay cells go through remove_buffers with their names listed. An
# inverter hands its loads to the input net of the inverter that drives it, or to a
# sibling of its own kind, and a driving inverter that is left idle goes too.
set buffer_names {}
set removals [open $build_dir/eco3_removals.tsv]
while {[gets $removals line] >= 0} {
  lassign [split $line \t] kind cells target
  switch $kind {
    buffer - delay {
      set inst [find_inst $cells]
      touch [[input_of $inst] getNet]
      touch [[output_of $inst] getNet]
      lappend buffer_names $cells
    }
    buffer_to_sibling - inverter_to_sibling {
      set inst [find_inst $cells]
      move_loads [[output_of $inst] getNet] [[output_of [find_inst $target]] getNet]
      [input_of $inst] disconnect
      remove_idle_cell $inst
    }
    inverter_pair - inverter_of_pair {
      lassign $cells first second
      set first_inst [find_inst $first]
      set second_inst [find_inst $second]
      move_loads [[output_of $second_inst] getNet] [[input_of $first_inst] getNet]
      [input_of $second_inst] disconnect
      remove_idle_cell $second_inst
      if {[llength [[[output_of $first_inst] getNet] getITerms]] == 1} {
        remove_idle_cell $first_inst
      }
    }
    default {
      error "eco3: unknown removal $kind"
    }
  }
}
close $removals
if {![llength $buffer_names]} {
  error "eco3: no buffer chosen, and remove_buffers without names strips every buffer"
}
foreach name $buffer_names {
  set master [[[find_inst $name] getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    error "eco3: $name is a $master, not a buffer"
  }
}
remove_buffers {*}$buffer_names
set left {}
foreach name $buffer_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set input_net [[input_of $inst] getNet]
    set output_net [[output_of $inst] getNet]
    puts [format "eco3: remove_buffers left %s (dont_touch %d, input net %s ports %d dont_touch %d, output net %s ports %d dont_touch %d)" \
      $name [$inst isDoNotTouch] [$input_net getName] [llength [$input_net getBTerms]] [$input_net isDoNotTouch] \
      [$output_net getName] [llength [$output_net getBTerms]] [$output_net isDoNotTouch]]
    lappend left $name
  }
}
set buffer_names [lmap name $buffer_names { expr {$name in $left ? [continue] : $name} }]
lappend removed_names {*}$buffer_names
puts "eco3: removed [expr {[llength $removed_names] - $removed_ties}] repair cells, [llength $buffer_names] of them by remove_buffers"

# Write the removed and moved cells for the frozen table
set listing [open $build_dir/eco3_removed_cells.txt w]
foreach name $removed_names {
  puts $listing "removed $name"
}
close $listing

# Drop nets that lost every pin, keep those that remain
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Legalize the new ties with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_ties} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Destroy the wires of the touched nets and route them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
puts "eco3: [dict size $touched] nets to route again"

# Time the change on the global route before the detailed route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_eco_limits.rpt
puts "eco3: limit violations on the global route in $build_dir/6_eco_limits.rpt"

# Fill the rows again and route the changed nets
filler_placement $fill_cells
global_connect
set_thread_count 8
detailed_route -output_drc $build_dir/6_eco_drc.rpt -top_routing_layer Metal5 -verbose 1
set left [mend_route]
puts "eco3: $left violations left after the detailed route"
if {$left != 0} {
  error "eco3: the route is not clean"
}
set_thread_count $thread_count

# Save the routed change
check_placement -verbose
write_db $build_dir/6_eco_route.odb
puts "eco3: wrote $build_dir/6_eco_route.odb"
