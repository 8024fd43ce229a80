# Placed design checks

set build $::env(BUILD)
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set faults 0

proc fault {text} {
  puts "placed check: FAIL $text"
  incr ::faults
}

# Read the placed design with its functional constraints
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $placed
read_sdc constraints/func.sdc
set block [ord::get_db_block]
puts "placed check: $placed, [llength [$block getInsts]] instances"

# Check that every endpoint is constrained
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $build/check_setup.txt
set report [open $build/check_setup.txt]
set setup_text [string trim [read $report]]
close $report
if {$setup_text ne ""} {
  fault "constraints leave gaps, see $build/check_setup.txt"
}

# Check that each macro is fixed, inside the core, on the grid, upright or mirrored, and apart from the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fault "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fault "$name has orientation [$inst getOrient]"
  }
}
foreach one $macros {
  foreach other $macros {
    lassign $one name x0 y0 x1 y1
    lassign $other other_name u0 v0 u1 v1
    if {$name < $other_name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fault "$name overlaps $other_name"
    }
  }
}
puts "placed check: [llength $macros] macros"

# Check that every supply pin is on a supply net and that each grid is whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fault "$unconnected supply pins are on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fault "supply [$net getName]: $message"
    }
  }
}

# Write the placed netlist for the equivalence check
set netlist [expr {[info exists ::env(PLACED_NETLIST)] ? $::env(PLACED_NETLIST) : "$build/3_place.v"}]
write_verilog $netlist
puts "placed check: wrote $netlist"

if {$faults} {
  puts "placed check: $faults faults"
  exit 1
}
puts "placed check: PASS"
