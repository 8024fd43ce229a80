# Layout picture

source [file join [file dirname [info script]] settings.tcl]

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/3_place.def"}]
set image_file [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build_dir/layout.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]

# Read the placed design
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $def_file

# Show SRAMs, fences, blockages and the cell density
# A density map in place of the cells' outlines keeps the image small enough to commit.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/Placement" visible true
gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Write the image of the whole die
# Offscreen, the view has no size of its own, so the area and resolution are given.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
save_image -area [list 0 0 $die_width $die_height] -resolution [expr {$die_width / $image_width}] $image_file
puts "picture: wrote $image_file"
