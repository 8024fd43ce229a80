# Scan enable tree at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout $::env(LAYOUT_DB)
set corner $::env(CORNER)
set parasitics $::env(SPEF)

# Read the corner's views and the shift constraints
set stdcell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_db $layout
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
if {![file exists $parasitics]} {
  puts "FAIL scan enable $corner: no parasitics $parasitics"
  exit 1
}
read_spef $parasitics

# Follow the net from the port through buffers and inverters
set port_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction==input"]
set queue [list [get_nets -of_objects [get_ports scan_en]]]
set tree_pins {}
set sinks {}
set buffers 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    lappend tree_pins $pin
    set cell [get_lib_cells -quiet -of_objects [get_property $pin instance]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr buffers
      foreach output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction==output"] {
        lappend tree_pins $output
        lappend queue [get_nets -of_objects $output]
      }
    } else {
      lappend sinks $pin
    }
  }
}
if {![llength $sinks]} {
  puts "FAIL scan enable $corner: no pin reached from scan_en"
  exit 1
}

# Measure insertion delay and slew
# The insertion delay counts from the port's own arrival, the input delay and clock latency taken out.
set early 1e9
set late -1e9
foreach edge {rise fall} {
  set first [get_property [get_ports scan_en] arrival_min_$edge]
  set last [get_property [get_ports scan_en] arrival_max_$edge]
  foreach pin $sinks {
    set early [expr {min($early, [get_property $pin arrival_min_$edge] - $first)}]
    set late [expr {max($late, [get_property $pin arrival_max_$edge] - $last)}]
  }
}
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set masters {}
foreach pin $sinks {
  dict incr masters [get_property [get_property $pin instance] ref_name]
}
puts [format "scan enable: %s, %d pins through %d buffers and inverters, insertion %.3f to %.3f ns, worst slew %.3f ns at %s" \
  $corner [llength $sinks] $buffers $early $late $worst_slew $worst_pin]
puts "scan enable: $corner sinks by cell: $masters"
puts "PASS scan enable $corner: measured"
