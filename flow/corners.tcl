# Two-corner stage helpers

source [file join [file dirname [info script]] stage.tcl]

set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# Open a stage with the slow and the fast corner
# Repair after the clock tree sees both, so hold is mended at the fast corner while
# setup is kept at the slow one.
proc open_corners {previous} {
  set_thread_count $::thread_count
  define_corners slow fast
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$previous.odb
  read_timing
  set_routing_layers -signal $::signal_layers
  puts "stage: read $::build_dir/$previous.odb at the slow and fast corners"
}

# Report setup, hold and the clock trees
proc report_corners {stage} {
  set report $::build_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 20 -digits 3 >> $report
  report_clock_skew -digits 3
  report_clock_latency -digits 3
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "$stage: timing report in $report"
}

# Size up clock tree drivers whose loads see a slow edge
# The constraints bound the clock network at 0.24 ns at every corner, and the slow one
# binds. The estimates read lower than the extracted wires, so drivers are sized against
# 0.19 ns. Each pass takes a driver one size up, and its own driver is judged again next.
# A fixed driver keeps its size, because a larger one would overlap its neighbours.
proc size_clock_drivers {basis} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set target 0.19
  for {set pass 1} {$pass <= 3} {incr pass} {
    set sized 0
    set over_at_largest 0
    foreach inst [[ord::get_db_block] getInsts] {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      set output [$inst findITerm X]
      if {$size < 0 || [$inst isFixed] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]]] {
        if {[get_property $pin direction] ne "input"} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $target} continue
      if {$size == [llength $sizes] - 1} {
        incr over_at_largest
        puts [format "stage: %s drives loads at %.3f ns at the largest size" [$inst getName] $worst]
        continue
      }
      replace_cell [$inst getName] [lindex $sizes [expr {$size + 1}]]
      incr sized
    }
    puts "stage: clock drivers on the $basis estimate, pass $pass, $sized sized up, $over_at_largest over $target ns at the largest size"
    if {!$sized} break
    if {$basis eq "placement"} {
      estimate_parasitics -placement
    } else {
      estimate_parasitics -global_routing
    }
  }
}
