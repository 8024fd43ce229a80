# Repeater on the core clock's port net, sourced by eco4/eco4.tcl before the new cells are placed
#
# The core_clk port on the west edge drives the root buffer of the clock tree about 1.2 mm
# away without a repeater. With the LEF's via resistance (20 ohm a Via4 cut, some 30 cuts on
# that route) the slew at the root buffer's input reads 244 ps at the slow corner, above the
# constraints' clock-path limit of 240 ps (design review, section "Antenna order of the
# factorization (ECO 4)", R11). One buffer at the middle of the path halves the wire on each
# side, so that each part keeps about a quarter of the wire's own delay term.
#
# The step finds the port net and its loads by query, moves every load (the root buffer and
# its antenna diode) to the repeater's output, and gives the new net the same clock use and
# non-default rule as the port net. The repeater is placed and legalized with the gate
# changes' cells, and both nets are routed again with them.

set clock_port core_clk
set repeater_name eco4_clock_root
set repeater_master sg13g2_buf_16

set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
  error "eco4: no port $clock_port"
}
set port_net [$port getNet]
set loads [$port_net getITerms]
if {![llength $loads]} {
  error "eco4: the $clock_port port drives nothing"
}

# The root buffer is the port net's only load that is not an antenna diode
set roots {}
foreach iterm $loads {
  if {![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
    lappend roots $iterm
  }
}
if {[llength $roots] != 1} {
  error "eco4: the $clock_port port drives [llength $roots] cells besides diodes, one expected"
}
set root [lindex $roots 0]

# The middle of the Manhattan path from the port's pin to the root buffer's input, taken
# along x first, as the present route runs
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_box [$root getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set half [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / 2}]
set step_x [expr {min($half, abs($root_x - $port_x))}]
set repeater_x [expr {$port_x + ($root_x >= $port_x ? $step_x : -$step_x)}]
set step_y [expr {$half - $step_x}]
set repeater_y [expr {$port_y + ($root_y >= $port_y ? $step_y : -$step_y)}]

# Add the repeater and move the loads to its output
set master [$db findMaster $repeater_master]
set repeater [odb::dbInst_create $block $master $repeater_name]
if {$repeater eq "NULL"} {
  error "eco4: could not add $repeater_name"
}
set repeater_net [odb::dbNet_create $block "${repeater_name}_net"]
$repeater_net setSigType CLOCK
$repeater_net setNonDefaultRule [$port_net getNonDefaultRule]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $repeater_net
}
[$repeater findITerm A] connect $port_net
[$repeater findITerm X] connect $repeater_net
$repeater setSourceType TIMING

# Hand the repeater to the placement of the new cells at the chosen point
lappend added $repeater
dict set is_added $repeater 1
dict set anchored $repeater 1
set offset_x [expr {[$master getWidth] / 2}]
set offset_y [expr {[$master getHeight] / 2}]
dict set position $repeater [list [expr {$repeater_x - $offset_x}] [expr {$repeater_y - $offset_y}]]
dict set touched [$port_net getName] 1
dict set touched [$repeater_net getName] 1
puts [format "eco4: clock repeater %s (%s) on %s at %.1f %.1f um, %.0f um from the port and from %s" \
  $repeater_name $repeater_master $clock_port [expr {$repeater_x / 1000.0}] [expr {$repeater_y / 1000.0}] \
  [expr {$half / 1000.0}] [[$root getInst] getName]]

# List the clock-tree cells that the step changes, for the frozen clock tree's exceptions
set clock_list [open $build_dir/eco4_clock_cells.txt w]
puts $clock_list "added $repeater_name $repeater_master"
foreach iterm $loads {
  if {$iterm eq $root} {
    puts $clock_list "rewired [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
}
close $clock_list
