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
