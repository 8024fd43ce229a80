# Picture of a few nets' routes over the whole layout

source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(DEF)
set image_file $::env(IMAGE)
set nets $::env(NETS)

# Read the routed design
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $def_file

# Show the macros and each named net in its own highlight colour, nothing else
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/*" visible true
set group 0
foreach name $nets {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    error "picture: no net $name in $def_file"
  }
  select -type Net -name $name -highlight $group
  puts "picture: net $name in highlight group $group"
  incr group
}

# Write the image of the die, 1600 pixels wide
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
save_image -area [list 0 0 $die_width $die_height] -resolution [expr {$die_width / 1600}] $image_file
puts "picture: wrote $image_file"
