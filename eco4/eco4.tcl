# Functional ECO 4 on the routed database of release 1.3

source [file join [file dirname [info script]] .. flow corners.tcl]

set ::clock_tree_built 1
set start_dir $::env(START)
set gates $::env(ECO_GATES)
set rules $platform_dir/rcx_patterns.rules
source $::env(ROUTE_HOOKS)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the release layout at both corners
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
puts "eco: read $start_dir/6_final.odb"

# Find a cell by its netlist name
# The database keeps the brackets of generated names escaped.
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

# Resolve a net reference: the net on an existing driver pin, a port, or a new cell's net
proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set net [[eco_iterm $name $pin] getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    cell {
      set net [$::block findNet [dict get $::eco_nets $name]]
    }
    net {
      set net $name
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net"
  }
  dict set ::touched [$net getName] 1
  return $net
}

# Commands of the gate script
set eco_nets [dict create]
set touched [dict create]
set added {}
set is_added [dict create]
set anchored [dict create]
set removed 0

proc eco_cell {name master output} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $escaped]
  if {$inst eq "NULL"} {
    error "eco: could not add $name ($master)"
  }
  set net [odb::dbNet_create $::block "${escaped}_net"]
  [$inst findITerm $output] connect $net
  dict set ::eco_nets $name [$net getName]
  dict set ::touched [$net getName] 1
  lappend ::added $inst
  dict set ::is_added $inst 1
}

proc eco_input {name pin reference} {
  [eco_iterm $name $pin] connect [eco_net $reference]
}

proc eco_rewire {name pin reference} {
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $reference]
}

proc eco_remove {name} {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

# Take the fill out and start the incremental global route
remove_fillers
global_route -start_incremental

# Apply the gate changes
source $gates
puts "eco: added [llength $added] cells, removed $removed cells"

# Drop the nets that nothing is left on
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: dropped $dropped empty nets, [dict size $touched] nets touched"

# Start each new cell at the mean of the cells it connects to
# A cell that feeds a register starts on that register, because the changed inputs arrive
# late and a wire from the middle of the cone to the register cost 0.3 ns. Cells that only
# reach other new cells take their places in later rounds. Clock, reset and scan-enable nets
# are left out of the mean, since their loads span the die.
set position [dict create]
source [file join [file dirname [info script]] eco4_clock_root.tcl]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach other [[$iterm getNet] getITerms] {
      set neighbour [$other getInst]
      if {![dict exists $is_added $neighbour] && [[$neighbour getMaster] isSequential]} {
        dict set position $inst [$neighbour getLocation]
        dict set anchored $inst 1
      }
    }
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    if {[dict exists $anchored $inst]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[llength [$net getITerms]] > 16} break
        if {[dict exists $position $neighbour]} {
          lassign [dict get $position $neighbour] nx ny
        } elseif {![dict exists $is_added $neighbour]} {
          lassign [$neighbour getLocation] nx ny
        } else {
          continue
        }
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position $inst]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $added {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] nx ny
  set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
puts "eco: legalized [llength $added] cells, largest move [expr {$moved / 1000.0}] um"
check_placement -verbose
global_connect

# Write the placed change, for the picture before routing
write_def $build_dir/6_eco_place.def
set listing [open $build_dir/eco4_added_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $listing "[$inst getName] [[$inst getMaster] getName] $x $y"
}
close $listing

# Destroy the wires of the touched nets and route them again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
puts "eco: $rerouted nets to route again"

# Fill the rows again and route the changed nets
filler_placement $fill_cells
global_connect
set_thread_count 8
detailed_route -output_drc $build_dir/6_eco_drc.rpt -top_routing_layer Metal5 -verbose 1
set left [mend_route]
puts "eco: $left violations left after the detailed route"
if {$left != 0} {
  error "eco: the route is not clean"
}
set_thread_count $thread_count

# Save the routed change
# Timing is judged in the repair stage, which reads this database afresh. In this session the
# timer did not follow the edits (it read +1.41 ns where a fresh read gave -0.14 ns).
check_placement -verbose
write_db $build_dir/6_eco_route.odb
puts "eco: wrote $build_dir/6_eco_route.odb"
