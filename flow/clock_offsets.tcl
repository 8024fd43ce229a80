# Port register clock offsets

source [file join [file dirname [info script]] stage.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set clock_name core_clk

# Read one corner only
# A layout with a SPEF of the corner, as sign-off extracts it, is timed on that.
# With both corners loaded the timer gives the extremes of the two, not one corner's arrivals.
if {$corner eq "fast"} {
  set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
}
set ::clock_tree_built 1
open_stage $stage
if {[file exists $build_dir/${stage}_$corner.spef]} {
  read_spef $build_dir/${stage}_$corner.spef
} elseif {[string match 5_route* $stage] || [string match 6_* $stage]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Collect the arrival at every register of the clock
# An arrival is taken midway between the early and the late one. Clock gates and
# SRAMs are no registers of the tree.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set arrivals {}
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [string match *slgcp* [get_property [get_property $cell liberty_cell] name]]} continue
  dict set arrivals [get_full_name $pin] [clock_arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "offsets: %s corner, %d registers of %s, mean arrival %.3f ns, spread %.3f ns" \
  $corner [dict size $arrivals] $clock_name $mean $spread]

# Find the registers on port paths
# Scan, reset and test inputs reach every register and are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {scan_*} [get_name $port]] && ![string match {*_rst_n} [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match {scan_*} [get_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  set clock_pin [get_full_name [get_property $pin instance]]/CLK
  if {[dict exists $arrivals $clock_pin]} {
    dict set port_registers $clock_pin [expr {[dict get $arrivals $clock_pin] - $mean}]
  }
}

# Report the offsets against the specification's window of 0.5 ns
set window [expr {[info exists ::env(WINDOW_NS)] ? $::env(WINDOW_NS) : 0.5}]
set outside 0
set worst 0.0
dict for {pin offset} $port_registers {
  if {abs($offset) > $window} { incr outside }
  if {abs($offset) > abs($worst)} { set worst $offset; set worst_pin $pin }
}
puts [format "offsets: %d port registers, worst %+.3f ns at %s, %d outside +-%.3f ns" \
  [dict size $port_registers] $worst $worst_pin $outside $window]
set ranked [lsort -real -decreasing -index 1 [lmap {pin offset} $port_registers { list $pin [expr {abs($offset)}] $offset }]]
foreach entry [lrange $ranked 0 9] {
  puts [format "offsets:   %+.3f ns  %s" [lindex $entry 2] [lindex $entry 0]]
}
if {$outside > 0} {
  error "offsets: $outside port registers lie outside the window"
}
puts "offsets: PASS"
