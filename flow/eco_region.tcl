# Picture of an ECO's region

source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(DEF)
set image_file $::env(IMAGE)
set pattern $::env(CELLS)
lassign $::env(AREA) x_low y_low x_high y_high

# Read the routed design
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $def_file

# Hide the wiring and highlight the ECO's cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
select -type Inst -name $pattern -highlight 0
puts "picture: highlighted [llength [get_cells $pattern]] cells matching $pattern"

# Write the image of the region
save_image -area [list $x_low $y_low $x_high $y_high] -resolution 0.8 $image_file
puts "picture: wrote $image_file"
