# Stage helpers

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc read_libraries {} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_timing {} {
  foreach file $::sdc_file {
    read_sdc $file
  }
  set_max_transition $::repair_slew_limit [current_design]
  if {$::wire_model eq "signoff"} {
    set_signoff_wire_model
  } else {
    source $::platform_dir/setRC.tcl
  }
  set_dont_use $::dont_use_cells
}

# Estimate wires as sign-off extracts them
# The platform's wire script gives every cut a tenth of the technology LEF's resistance
# and one capacitance at every corner. Its metal figures are kept, each cut keeps the
# LEF's resistance, and each corner's capacitance takes sign-off's factor. A stage without
# corners takes the slow factor.
proc lef_cut_resistance {} {
  set lef [open $::tech_lef]
  set ohms [dict create]
  set layer ""
  set cut 0
  foreach line [split [read $lef] "\n"] {
    set words [regexp -inline -all {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE { if {$cut && $layer ne ""} { dict set ohms $layer [lindex $words 1] } }
      END { set layer "" }
    }
  }
  close $lef
  return $ohms
}

proc set_signoff_wire_model {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistance] {
    [$tech findLayer $layer] setResistance $ohms
  }
  set script [open $::platform_dir/setRC.tcl]
  set lines [split [read $script] "\n"]
  close $script
  set multi [expr {[llength [sta::corners]] > 1}]
  set corners [expr {$multi ? [lmap corner [sta::corners] {$corner name}] : {slow}}]
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} continue
    set flags {}
    set options [dict create]
    for {set index 1} {$index < [llength $words]} {incr index} {
      set key [lindex $words $index]
      if {$key in {-signal -clock}} {
        lappend flags $key
      } else {
        dict set options $key [lindex $words [incr index]]
      }
    }
    if {[dict exists $options -via]} {
      set ohms [[$tech findLayer [dict get $options -via]] getResistance]
      set_layer_rc -via [dict get $options -via] -resistance [expr {$ohms / 1000.0}]
      continue
    }
    foreach corner $corners {
      set factor [dict get $::corner_capacitance $corner]
      set scaled [dict replace $options -capacitance [expr {[dict get $options -capacitance] * $factor}]]
      if {$multi} {
        dict set scaled -corner $corner
      }
      $command {*}$flags {*}$scaled
    }
  }
}

# Write a copy of extraction rules with every capacitance scaled
# A row of a capacitance table holds the distance, the coupling and the ground capacitance
# and the resistance. The resistance tables (RESOVER) are copied as they stand.
proc scaled_rules {rules factor path} {
  set in [open $rules]
  set out [open $path w]
  set table ""
  set scaled 0
  while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "Metal"} {
      set table [lindex $words 2]
    }
    if {$table ne "RESOVER" && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      lassign $words distance coupling ground resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$ground * $factor}] $resistance]
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if {$scaled == 0} {
    error "stage: $rules has no capacitance table to scale"
  }
  puts "stage: wrote $path, $scaled rows of capacitance x $factor"
  return $path
}

proc open_stage {previous} {
  set_thread_count $::thread_count
  read_libraries
  read_db $::build_dir/$previous.odb
  read_timing
  set_routing_layers -signal $::signal_layers
  puts "stage: read $::build_dir/$previous.odb"
}

proc save_stage {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
  puts "stage: wrote $::build_dir/$name.odb"
}

# Register data pins of one clock that the other clock's registers reach
proc crossing_ends {from_clock to_clock} {
  set captures {}
  foreach pin [all_registers -clock $to_clock -data_pins] {
    lappend captures [get_full_name $pin]
  }
  set ends {}
  foreach pin [get_fanout -from [all_registers -clock $from_clock -output_pins] -endpoints_only] {
    if {[get_full_name $pin] in $captures} {
      lappend ends $pin
    }
  }
  return $ends
}

# Lift the functional hold exceptions on the crossings, or put them back
# In shift both clocks come from one tester edge, so these paths have a hold check there.
# Both clocks also start at 0 in the functional constraints, so a lifted check sees the
# same edges as in shift, and hold repair covers the crossings with the rest.
proc lift_crossing_hold {} {
  if {!$::crossing_hold_repair} {
    return
  }
  foreach {from_clock to_clock} {ring_clk core_clk core_clk ring_clk} {
    set ends [crossing_ends $from_clock $to_clock]
    if {[llength $ends]} {
      unset_path_exceptions -hold -from [get_clocks $from_clock] -to $ends
    }
  }
}

proc restore_crossing_hold {} {
  if {!$::crossing_hold_repair} {
    return
  }
  foreach {from_clock to_clock} {ring_clk core_clk core_clk ring_clk} {
    set ends [crossing_ends $from_clock $to_clock]
    if {[llength $ends]} {
      set_false_path -hold -from [get_clocks $from_clock] -to $ends
    }
  }
}

# Keep the channel fences to pin registers, clock gates, ties and the buffers beside them
# Repair and timing-driven placement put new buffers into the group of the cell they
# serve. A buffer stays in the fence if a chain of buffers joins it to an SRAM pin, if
# it drives or loads a pin register directly, or if all of its loads stay in the
# fence. Others are taken out of the group, so the legalizer moves them out of the
# fence.
proc touches {inst kept} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $kept $neighbour] || [[$neighbour getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Bring the buffers and ties of the pin registers into the channel fence
# Buffers and hold cells that repair puts between an SRAM pin and its register, and the
# ties of the registers' reset pins, join no group. The fence would push them out of
# the channel and across the SRAM, where no wire can reach back upright. A hold chain
# is taken whole, since its middle cells touch neither the SRAM nor the register.
proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}

proc region_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    return $group
  }
  return "NULL"
}

# Find the group of the channel beside an SRAM
proc sram_group {sram} {
  set box [$sram getBBox]
  set gap [expr {round(2 * $::macro_halo_y * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach area [$region getBoundaries] {
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] \
          && (abs([$area yMin] - [$box yMax]) <= $gap || abs([$box yMin] - [$area yMax]) <= $gap)} {
        return $group
      }
    }
  }
  return "NULL"
}

# Collect the groups of the clock sinks behind a net, through buffers and nested gates
proc clock_sink_groups {net} {
  set groups {}
  set nets [list $net]
  set seen [dict create $net 1]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set next "NULL"
      if {[[$inst getMaster] isBlock]} {
        dict set groups [sram_group $inst] 1
      } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[single_input_cell $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { set next [$other getNet] }
        }
      } else {
        dict set groups [region_group $inst] 1
      }
      if {$next ne "NULL" && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend nets $next
      }
    }
  }
  return [dict keys $groups]
}

# Find the SRAM beside a pin register, through buffers and hold cells
proc register_sram {inst} {
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    set source [input_source [$data getNet]]
    if {$source ne "NULL" && [[$source getMaster] isBlock]} { return $source }
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "NULL" }
  set nets [list [$output getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} { return $load }
        if {[single_input_cell $load]} {
          foreach other [$load getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

# Find the cell that drives a net, behind the buffers and inverters that repair added
proc input_source {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![single_input_cell $driver]} { return $driver }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return "NULL" }
  }
  return "NULL"
}

# Find the group of a cell that merges the pin registers of two SRAMs in one channel
# The beat multiplexer's first level takes the read registers of both banks of a weight
# channel. Placed in the channel, it sends one wire through the mouth for two.
proc merge_group {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL" || [single_input_cell $inst]} {
    return "NULL"
  }
  set srams {}
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [input_source [$iterm getNet]]
    if {$driver ne "NULL"} {
      set group [region_group $driver]
      if {$group eq "NULL" || ![[$driver getMaster] isSequential]} continue
      set sram [register_sram $driver]
      if {$sram eq "NULL"} continue
      dict set srams $sram 1
      dict set groups $group 1
    }
  }
  if {[dict size $srams] >= 2 && [dict size $groups] == 1} {
    return [lindex [dict keys $groups] 0]
  }
  return "NULL"
}

proc adopt_merge_cells {} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set group [merge_group $inst]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr adopted
    }
  }
  return $adopted
}

# Bring each clock gate into the group that holds all of its sinks
# A gate outside the channel sends every branch of its tree through the channel mouth,
# and the branches then run the channel's length side by side. Inside, only the feed
# to the gate crosses the mouth.
proc adopt_clock_gates {} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$inst getGroup] ne "NULL" || [$output getNet] eq "NULL"} continue
    set groups [clock_sink_groups [$output getNet]]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $inst
      incr adopted
    }
  }
  return $adopted
}

# Bring the port buffers of fenced port registers into their fence
proc adopt_port_buffers {} {
  set adopted 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[$buffer getGroup] ne "NULL" || [$buffer isFixed] || ![single_input_cell $buffer]} continue
      set groups {}
      foreach other [$buffer getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || $other_net eq $net || [$other getSigType] in {POWER GROUND}} continue
        foreach neighbour [$other_net getITerms] {
          if {[$neighbour getInst] ne $buffer} {
            dict set groups [region_group [$neighbour getInst]] 1
          }
        }
      }
      if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "NULL"} {
        [lindex [dict keys $groups] 0] addInst $buffer
        incr adopted
      }
    }
  }
  return $adopted
}

proc adopt_channel_buffers {} {
  set adopted [adopt_clock_gates]
  incr adopted [adopt_merge_cells]
  incr adopted [adopt_port_buffers]
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach pin [$sram getITerms] {
      set start [$pin getNet]
      if {$start eq "NULL" || [$pin getSigType] in {POWER GROUND CLOCK}} continue

      # Collect the buffer chain on the pin and the groups it ends in
      set chain {}
      set groups {}
      set seen [dict create $start 1]
      set nets [list $start]
      while {[llength $nets] && [llength $chain] <= 32} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {$inst eq $sram || [dict exists $chain $inst]} continue
          set group [region_group $inst]
          if {$group ne "NULL"} {
            dict set groups $group 1
          } elseif {[$inst getGroup] eq "NULL" && ![$inst isFixed] && [single_input_cell $inst]} {
            dict set chain $inst 1
            foreach other [$inst getITerms] {
              set other_net [$other getNet]
              if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
              if {![dict exists $seen $other_net]} {
                dict set seen $other_net 1
                lappend nets $other_net
              }
            }
          }
        }
      }
      if {[dict size $groups] == 1 && [dict size $chain] <= 32} {
        set group [lindex [dict keys $groups] 0]
        foreach inst [dict keys $chain] {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }

  # Bring in the buffers whose loads all lie in one channel
  # Clock leaves, reset tree leaves, repair buffers in front of the pin registers and
  # whole hold chains into them qualify. Passes repeat so that a buffer whose loads
  # were adopted follows.
  foreach pass {1 2 3 4 5 6} {
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getBTerms]]} continue
      set driver "NULL"
      set groups {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          dict set groups [region_group [$iterm getInst]] 1
        }
      }
      if {$driver eq "NULL" || [$driver getGroup] ne "NULL" || [dict size $groups] != 1} continue
      set group [lindex [dict keys $groups] 0]
      if {$group ne "NULL" && [single_input_cell $driver] && ![$driver isFixed]} {
        $group addInst $driver
        incr adopted
      }
    }
  }

  # Bring in whole chains held between the cells of one group
  # Hold repair strings cells between two registers of a channel, on the scan path among
  # others, and only the last of them has a register among its loads.
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $seen $inst] || [$inst getGroup] ne "NULL" || [$inst isFixed] || ![single_input_cell $inst]} continue
    set chain [dict create $inst 1]
    set queue [list $inst]
    set groups {}
    set open 0
    while {[llength $queue] && [dict size $chain] <= 32} {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
          set open 1
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $chain $neighbour]} continue
          if {[$neighbour getGroup] eq "NULL" && ![$neighbour isFixed] && [single_input_cell $neighbour]} {
            dict set chain $neighbour 1
            lappend queue $neighbour
          } elseif {[[$neighbour getMaster] isBlock]} {
            dict set groups [sram_group $neighbour] 1
          } else {
            dict set groups [region_group $neighbour] 1
          }
        }
      }
    }
    foreach cell [dict keys $chain] { dict set seen $cell 1 }
    set group [lindex [dict keys $groups] 0]
    if {!$open && ![llength $queue] && [dict size $groups] == 1 && $group ne "NULL"} {
      foreach cell [dict keys $chain] {
        $group addInst $cell
        incr adopted
      }
    }
  }

  # Bring in the tie cells of the pin registers and SRAMs
  # Repair on the global routes gives each constant SRAM pin a new tie cell, and the
  # legalizer put these at the channel mouth, 100 wires through it for each channel.
  foreach tie [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]] || [$tie getGroup] ne "NULL"} continue
    set groups {}
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $tie} continue
        if {[[$inst getMaster] isBlock]} {
          lappend groups [sram_group $inst]
        } else {
          lappend groups [$inst getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $tie
      incr adopted
    }
  }
  puts "stage: brought $adopted clock gates, merge cells, buffers and ties into the fences"
}

# Whether every load of a cell is a member of the group
proc loads_inside {inst members} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && ![dict exists $members $neighbour] && ![[$neighbour getMaster] isBlock]} {
        return 0
      }
    }
  }
  return 1
}

proc prune_channel_groups {} {
  set flop_masters [concat [dict keys $::scan_twins] [dict values $::scan_twins]]
  set removed 0
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    set registers {}
    set gates {}
    set merges {}
    set buffers {}
    set pending {}
    foreach inst [$group getInsts] {
      set master [[$inst getMaster] getName]
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
      }
      if {$master in $flop_masters || [string match sg13g2_tie* $master]} {
        dict set registers $inst 1
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        dict set gates $inst 1
      } elseif {[merge_group $inst] eq $group} {
        dict set merges $inst 1
      } elseif {$inputs == 1} {
        lappend pending $inst
      } else {
        $group removeInst $inst
        incr removed
      }
    }

    # Follow buffer chains out from the SRAM pins and the merge cells
    # A merge cell drives its wire to the channel mouth, and the buffers along it stay
    # with the cell, or the first of them would stand beyond the mouth.
    set buffers $merges
    set changed 1
    while {$changed} {
      set changed 0
      set waiting {}
      foreach inst $pending {
        if {[touches $inst $buffers]} {
          dict set buffers $inst 1
          set changed 1
        } else {
          lappend waiting $inst
        }
      }
      set pending $waiting
    }

    # Keep the buffers beside a pin register and the chains that lead into the group
    # The middle cells of a hold chain into a register of the channel touch neither
    # SRAM nor register. Taken out, they were legalized across an SRAM.
    set members [dict merge $registers $gates $buffers]
    foreach inst $pending { dict set members $inst 1 }
    set changed 1
    while {$changed} {
      set changed 0
      set waiting {}
      foreach inst $pending {
        if {[touches $inst $registers] || [loads_inside $inst $members]} {
          lappend waiting $inst
        } else {
          dict unset members $inst
          $group removeInst $inst
          incr removed
          set changed 1
        }
      }
      set pending $waiting
    }
  }
  puts "stage: took $removed cells out of the channel fences"
}

# Take the fences down, and put them back with their members
# The tree builder and the repairs put a new cell only on a legal site, and a fence is
# no legal site for a cell outside its group. Members are kept by name, because repair
# removes buffers.
proc lift_fences {} {
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set area [lindex [$region getBoundaries] 0]
    set members [lmap inst [$group getInsts] {$inst getName}]
    lappend fences [list [$group getName] [$region getRegionType] \
      [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] $members]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  set block [ord::get_db_block]
  set outside 0
  foreach fence $fences {
    lassign $fence name type box members
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} continue
      $group addInst $inst
      lassign [$inst getLocation] x y
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} { incr outside }
    }
  }
  puts "stage: put the fences back, $outside members outside them"
}

# Pull the ties and buffers of each fence back to their own pins
# Repair puts each new tie, buffer and hold cell on the nearest free site outside the
# fences and SRAMs, which for a weight channel pin is the column's west end. Once such a
# cell joined the fence, the legalizer put it at the channel mouth, up to 780 um from its
# pins, and its wires ran back through the mouth: 1.5% of the die was over capacity
# there. A tie, buffer or delay cell that stands more than 20 um outside the box of its
# own pins is moved to their centre before legalization. Clock cells keep their places.
proc pull_channel_cells {} {
  set block [ord::get_db_block]
  set margin [expr {round(20 * [$block getDbUnitsPerMicron])}]
  set pulled 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set area [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {[$inst isFixed] || !([single_input_cell $inst] || [string match sg13g2_tie* [$master getName]])} continue

      # Collect the pins that the cell reaches
      set xs {}
      set ys {}
      set skip 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
          set skip 1
          break
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          if {[[[$other getInst] getMaster] isBlock]} {
            set box [$other getBBox]
          } else {
            set box [[$other getInst] getBBox]
          }
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {$skip || ![llength $xs]} continue

      # Move a cell that stands outside that box to the pins' centre, inside the fence
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= [tcl::mathfunc::min {*}$xs] - $margin && $x <= [tcl::mathfunc::max {*}$xs] + $margin \
          && $y >= [tcl::mathfunc::min {*}$ys] - $margin && $y <= [tcl::mathfunc::max {*}$ys] + $margin} continue
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
      set x [expr {max([$area xMin], min($x, [$area xMax] - $width))}]
      set y [expr {max([$area yMin], min($y, [$area yMax] - $height))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr pulled
    }
  }
  puts "stage: pulled $pulled ties and buffers of the fences back to their pins"
}
