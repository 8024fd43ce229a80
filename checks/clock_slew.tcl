# Clock-tree slew at one corner and mode

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout $::env(LAYOUT_DB)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$mode.sdc"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
set shown 3

# Pick the corner's views
set stdcell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_db $layout
read_sdc $sdc_file

# Read or estimate the parasitics
if {$parasitics ne "" && [file exists $parasitics]} {
  read_spef $parasitics
  set basis "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set basis "placement estimate"
}

# Find the clock-path slew limit in the constraints and the files they source
# The text is searched because the timer keeps the clock-path limit per clock and gives
# no command that reads it back.
set limit ""
set files [list $sdc_file]
while {[llength $files]} {
  set file_name [lindex $files 0]
  set files [lrange $files 1 end]
  set sdc [open $file_name]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file exists $sourced]} {
      lappend files $sourced
    }
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> limit]} {
        puts "FAIL clock slew $corner/$mode: cannot read the limit in '$line'"
        exit 1
      }
    }
  }
  close $sdc
}

# Trace the clock network from the clock ports
# The timer marks only the clock pins of registers and gates, so the tree is followed
# through buffers, inverters and the clock pins of clock gates.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue {*}[get_nets -quiet -of_objects $source]
  }
}
set tree_pins [dict create]
set seen_nets [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $seen_nets $net_name]} {
    continue
  }
  dict set seen_nets $net_name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set tree_pins [get_full_name $pin] $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_lib_cells -quiet -of_objects [get_property $pin instance]]
    if {$cell eq ""} {
      continue
    }
    set through [expr {![get_property $cell is_sequential] && ![get_property $cell is_macro]}]
    if {[get_property $cell is_clock_gate] && [get_property [get_property $pin liberty_port] is_clock]} {
      set through 1
    }
    if {$through} {
      foreach output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction==output"] {
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
}

# Measure every pin of the tree
set slews {}
dict for {name pin} $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend slews [list $slew $name [get_property [get_property $pin instance] ref_name]]
}
if {![llength $slews]} {
  puts "FAIL clock slew $corner/$mode: no clock pin found in $layout"
  exit 1
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "clock slew: %s/%s, %d pins on %d clock nets, %s, clock tree built %d" \
  $corner $mode [llength $slews] [dict size $seen_nets] $basis $::clock_tree_built]

# Show the worst pins
foreach entry [lrange $slews 0 [expr {$shown - 1}]] {
  lassign $entry slew name cell
  puts [format "clock slew: %6.0f ps  %s (%s)" [expr {1000 * $slew}] $name $cell]
}

# Judge against the clock-path limit
set worst [lindex $slews 0 0]
if {$limit eq ""} {
  puts [format "N/A clock slew %s/%s: worst %.0f ps, the constraints set no clock-path slew limit" \
    $corner $mode [expr {1000 * $worst}]]
  exit 0
}
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "%s clock slew %s/%s: worst %.0f ps against %.0f ps, %d pins over" \
  $verdict $corner $mode [expr {1000 * $worst}] [expr {1000 * $limit}] $over]
if {$over} {
  exit 1
}
