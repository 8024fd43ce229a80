# Synthesis of chest

set top $::env(TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# Read the slow corner, SRAM last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Map to plain flops only, so the scan swap finds a twin for each, and bar the cells the platform bars
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
set_thread_count $::env(SYNTH_THREADS)

# Hold every register of the text so sign-off's register match can follow the netlist
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep module paths in cell names for counts by unit
set_keep_hierarchy -all -across

# Read the design and the functional constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack > $out/slack.txt
report_tns > $out/tns.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/synth.v



# Count cells by unit, to a depth of the module path, logic counting every cell but buffers and ties
proc write_counts {depth file} {
  set kinds {cells logic register buffer tie}
  set units {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set path [split $name ./]
    set unit [join [lrange $path 0 [expr {min($depth, [llength $path] - 1) - 1}]] .]
    if {$unit eq ""} {
      set unit $::top
    }
    if {$unit ni $units} {
      lappend units $unit
      foreach kind $kinds {
        set count($unit,$kind) 0
      }
      set area($unit) 0.0
    }
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[string match sg13g2_tie* $ref]} {
      set kind tie
    } elseif {[string match sg13g2_df* $ref]} {
      set kind register
    } else {
      set kind logic
    }
    incr count($unit,cells)
    incr count($unit,$kind)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
  }

  foreach kind $kinds {
    set count(total,$kind) 0
  }
  set area(total) 0.0
  set table [open $file w]
  puts $table [join {unit cells logic registers buffers ties area_um2} \t]
  foreach unit [concat [lsort $units] total] {
    if {$unit ne "total"} {
      foreach kind $kinds {
        incr count(total,$kind) $count($unit,$kind)
      }
      set area(total) [expr {$area(total) + $area($unit)}]
    }
    set logic [expr {$count($unit,logic) + $count($unit,register)}]
    puts $table [join [list $unit $count($unit,cells) $logic $count($unit,register) $count($unit,buffer) \
      $count($unit,tie) [format %.1f $area($unit)]] \t]
  }
  close $table
  return $count(total,cells)
}

# Write the tables of top-level units and of the units inside them
set cells [write_counts 1 $out/units.tsv]
write_counts 3 $out/subunits.tsv
puts "synthesis: worst slack [format %.3f [worst_slack -max]] ns, $cells cells"
