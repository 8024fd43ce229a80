# Utilization by region

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cell area inside a box, fillers and taps left out
proc cell_area {x1 y1 x2 y2} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Count the row area inside a box
proc row_area {x1 y1 x2 y2} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $x1)}]
    set right [expr {min([$box xMax], $x2)}]
    set bottom [expr {max([$box yMin], $y1)}]
    set top [expr {min([$box yMax], $y2)}]
    if {$right > $left && $top > $bottom} {
      set area [expr {$area + double($right - $left) * ($top - $bottom)}]
    }
  }
  return $area
}

# Report each fence and the centre between the columns
set regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set columns [lsort -integer -unique $columns]
set centre_left [lindex $columns 1]
set centre_right [lindex $columns end-1]
lappend regions [list centre $centre_left [$core yMin] $centre_right [$core yMax]]

puts [format "region: %-16s %12s %12s %8s" name "cells um2" "rows um2" "used"]
foreach entry $regions {
  lassign $entry name x1 y1 x2 y2
  set cells [cell_area $x1 $y1 $x2 $y2]
  set rows [row_area $x1 $y1 $x2 $y2]
  if {$rows <= 0} {
    error "region: $name has no rows"
  }
  puts [format "region: %-16s %12.0f %12.0f %7.1f%%" $name [expr {$cells / $dbu / $dbu}] \
    [expr {$rows / $dbu / $dbu}] [expr {100.0 * $cells / $rows}]]
}
