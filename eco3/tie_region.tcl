# Picture of the ties in one region

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(DEF)
set image_file $::env(IMAGE)
set kept_file $::env(KEPT)
set removed_file [expr {[info exists ::env(REMOVED)] ? $::env(REMOVED) : ""}]
lassign $::env(AREA) x_low y_low x_high y_high

# Read the routed design
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $def_file

# Read the names of the kept and the removed ties
proc read_names {file} {
  set names [dict create]
  if {$file eq ""} {
    return $names
  }
  set table [open $file]
  while {[gets $table line] >= 0} {
    dict set names [lindex [split [string trim $line] " "] end] 1
  }
  close $table
  return $names
}
set kept [read_names $kept_file]
set removed [read_names $removed_file]

# Hide the wiring and highlight the ties in the region
# Kept ties go in the first highlight group and removed ties in the second.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
set counts [dict create kept 0 removed 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
  set name [$inst getName]
  if {[dict exists $kept $name]} {
    select -type Inst -name $name -highlight 0
    dict incr counts kept
  } elseif {[dict exists $removed $name]} {
    select -type Inst -name $name -highlight 1
    dict incr counts removed
  }
}
puts "picture: [dict get $counts kept] kept and [dict get $counts removed] removed ties in the region"

# Write the image of the region
save_image -area [list $x_low $y_low $x_high $y_high] -resolution 0.25 $image_file
puts "picture: wrote $image_file"
