# Placement repair and legalization

source [file join [file dirname [info script]] stage.tcl]

open_stage 3_scan

# Buffer the ports and repair slew, load and fanout
# Repair also builds the buffer tree of scan_en, which now reaches every scan flop.
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
adopt_channel_buffers
prune_channel_groups
detailed_placement

# Repair setup with ideal clocks
# The trees of scan_en and the core reset reach every flop, and only timing repair
# gives them the drive that their budgets need before the clock tree is built. It
# runs on legal places, because cells taken out of a fence move far in legalization.
estimate_parasitics -placement
repair_timing -setup

# Legalize the repairs
adopt_channel_buffers
prune_channel_groups
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Report slow-corner timing
set timing_report $build_dir/3_place_timing.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing_report
report_wns -digits 3 >> $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
puts "place: timing report in $timing_report"

save_stage 3_place 1
