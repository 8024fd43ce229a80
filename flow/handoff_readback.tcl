# Hand-off views read back as the top reads them

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_libraries.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set session $::env(SESSION)
set readback_dir $handoff_dir/readback
file mkdir $readback_dir

# Ports whose model arcs are compared with the block
set compared_inputs {fft_valid fft_data[0] fft_data[95] fft_bin[0] det_req_valid det_req_bin[0] ring_in}
set compared_outputs {det_rsp_data[0] det_rsp_data[63] det_rsp_valid det_rsp_exponent[0] det_req_ready det_pass_done ring_out}

proc fail {message} {
  puts "FAIL readback: $message"
  exit 1
}

# Link the netlist with the kit's cells and the SRAM
proc link_netlist {corner} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  foreach liberty [corner_liberty_files $corner] {
    read_liberty $liberty
  }
  read_verilog $::handoff_dir/$::design_name.v
  link_design $::design_name

  set leaves 0
  set unmodelled {}
  set hierarchical {}
  foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} {
      lappend hierarchical [get_full_name $instance]
    } elseif {[$instance liberty_cell] eq "NULL"} {
      lappend unmodelled "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
      incr leaves
    }
  }
  set macros [llength [get_cells -filter "ref_name == $::sram_master" *]]
  puts "readback: $corner netlist links, $leaves cells with Liberty views, $macros of them SRAMs,\
    [llength $unmodelled] without, [llength $hierarchical] modules"
  if {[llength $unmodelled] || [llength $hierarchical]} {
    fail "unresolved instances [lrange [concat $unmodelled $hierarchical] 0 4]"
  }
  if {$macros != 8} {
    fail "$macros SRAMs in the netlist, 8 expected"
  }
}

# Write the compared arcs of the loaded design
# An input's setup is the period less the slack and the port arrival, and its hold the port
# arrival less the hold slack; both count from the clock edge at the clock pin. An
# output's clock-to-output is the arrival at the port.
proc write_arcs {file} {
  set out [open $file w]
  puts $out "port\tarc\tns"
  foreach port $::compared_inputs {
    foreach {delay arc} {max setup min hold} {
      set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
      if {$path_end eq ""} { fail "no $delay path from $port" }
      set start [get_property [lindex [get_property $path_end points] 0] arrival]
      set slack [get_property $path_end slack]
      if {$arc eq "setup"} {
        set period [get_property [get_property $path_end endpoint_clock] period]
        set value [expr {$period - $slack - $start}]
      } else {
        set value [expr {$start - $slack}]
      }
      puts $out [format "%s\t%s\t%.4f" $port $arc $value]
    }
  }
  foreach port $::compared_outputs {
    foreach {delay arc} {max clock_to_output_max min clock_to_output_min} {
      set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
      if {$path_end eq ""} { fail "no $delay path to $port" }
      set value [get_property [lindex [get_property $path_end points] end] arrival]
      puts $out [format "%s\t%s\t%.4f" $port $arc $value]
    }
  }
  close $out
  puts "readback: wrote $file"
}

switch $session {
  sdc {
    # Read one mode's written constraints on the netlist
    set mode $::env(MODE)
    set sdc $handoff_dir/${design_name}_$mode.sdc
    link_netlist slow
    puts "readback: reading $sdc"
    read_sdc $sdc
    puts "readback: read $sdc, [llength [all_clocks]] clocks"
    puts "readback: end of $sdc"
  }

  block {
    # Time the block with its SPEF and the view constraints
    set corner $::env(CORNER)
    link_netlist $corner
    read_spef $handoff_dir/${design_name}_$corner.spef
    report_parasitic_annotation
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # Take out the clock uncertainty, which the timing model leaves to the top
    set_clock_uncertainty 0 [all_clocks]
    puts "readback: $corner block timed with ${design_name}_$corner.spef"
    write_arcs $readback_dir/block_$corner.tsv
  }

  model {
    # Load the abstract and the timing model under a top of its own
    set corner $::env(CORNER)
    read_lef $tech_lef
    read_lef $handoff_dir/$design_name.lef
    read_liberty $handoff_dir/${design_name}_$corner.lib

    # Write the top from the netlist's port declarations
    set netlist [open $handoff_dir/$design_name.v]
    set header ""
    while {[gets $netlist line] >= 0} {
      if {[string match "*;*" $header] && ![regexp {^\s*((input|output|inout)\s.*)?$} $line]} {
        break
      }
      append header $line "\n"
    }
    close $netlist
    if {![regexp "module\\s+$design_name\\s*\\((\[^)\]*)\\)" $header -> port_list]} {
      fail "no module $design_name at the head of $handoff_dir/$design_name.v"
    }
    set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
    set connections [join [lmap port $ports { format ".%s(%s)" $port $port }] ", "]
    set top_file $readback_dir/model_top.v
    set top [open $top_file w]
    puts $top [regsub "module\\s+$design_name\\s*\\(" $header "module ${design_name}_model_top ("]
    puts $top " $design_name u_$design_name ($connections);\nendmodule"
    close $top
    read_verilog $top_file
    link_design ${design_name}_model_top
    puts "readback: $corner model ${design_name}_$corner.lib and $design_name.lef link under [llength $ports] ports"

    # Take the clocks and derates from the written constraints and budget nothing else
    # The model's clock-to-output arcs leave out the on-chip variation derate, which the
    # top applies to the macro as to its own cells.
    set sdc [open $handoff_dir/${design_name}_func.sdc]
    while {[gets $sdc line] >= 0} {
      if {[string match "create_clock *" $line] || [string match "set_timing_derate *" $line]} {
        eval $line
      }
    }
    close $sdc
    if {[llength [all_clocks]] != 2} {
      fail "[llength [all_clocks]] clocks in ${design_name}_func.sdc, 2 expected"
    }
    set_clock_groups -asynchronous -group core_clk -group ring_clk
    set_propagated_clock [all_clocks]
    foreach port $compared_inputs {
      set clock [expr {[string match ring_* $port] ? "ring_clk" : "core_clk"}]
      set_input_delay 0 -clock $clock [get_ports $port]
    }
    foreach port $compared_outputs {
      set clock [expr {[string match ring_* $port] ? "ring_clk" : "core_clk"}]
      set_output_delay 0 -clock $clock [get_ports $port]
    }
    set_load 0.020 [all_outputs]
    write_arcs $readback_dir/model_$corner.tsv
  }

  default {
    fail "no session $session"
  }
}
