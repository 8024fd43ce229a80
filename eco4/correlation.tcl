# Endpoint slacks for timing correlation

source [file join [file dirname [info script]] .. flow corners.tcl]

set ::clock_tree_built 1
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set dump $::env(DUMP)
set parasitics $::env(PARASITICS)
set rules $platform_dir/rcx_patterns.rules
source $::env(ROUTE_HOOKS)

# Read the layout at the slow and fast corners
open_corners $layout

# Annotate the wires
# flow: the extraction that the released ECO stages time with. eco4: sign-off's extraction,
# as ECO 4's stages and the route stage's last reading take it, written under SPEF_DIR, with
# the constraints read again after it. eco4_repair: the stages' own extraction with sign-off's
# vias and the route stage's capacitance factor, which their repair rounds see. spef:
# SPEF_SLOW and SPEF_FAST, such as sign-off's own, read after the constraints as sign-off
# reads them.
switch $parasitics {
  flow {
    extract_for_timing $rules
  }
  eco4 {
    source [file join [file dirname [info script]] .. flow eco4_parasitics.tcl]
    read_signoff_parasitics $::env(SPEF_DIR)
    foreach file $sdc_file {
      read_sdc $file
    }
  }
  eco4_repair {
    source [file join [file dirname [info script]] .. flow eco4_parasitics.tcl]
    restore_via_resistance
    if {$route_repair_capacitance != 1} {
      set rules [scaled_rules $rules $route_repair_capacitance $::env(SPEF_DIR)/repair.rules]
    }
    extract_for_timing $rules
  }
  spef {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
  default {
    error "correlation: PARASITICS must be flow, eco4, eco4_repair or spef, not $parasitics"
  }
}
puts "correlation: $build_dir/$layout.odb with $parasitics parasitics"

# Write every constrained endpoint's worst slack by side and corner
# Names are written whole and tab-separated, because generated names hold escaped brackets.
set out [open $dump w]
puts $out [join [list layout $build_dir/$layout.odb $parasitics] \t]
foreach side {max min} {
  foreach corner {slow fast} {
    set ends [sta::find_timing_paths -path_delay $side -corner $corner \
      -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      puts $out [join [list slack $side [$end check_role] $corner [format %.6f $slack] \
        [sta::get_full_name [$end pin]]] \t]
    }
    if {$worst eq ""} {
      error "correlation: no $side endpoint at the $corner corner"
    }
    puts $out [join [list worst $side $corner [format %.6f $worst]] \t]
    puts [format "correlation: %s %s, %d endpoints, worst %.3f ns" $side $corner [llength $ends] $worst]
  }
}
puts $out end
close $out
puts "correlation: wrote $dump"
