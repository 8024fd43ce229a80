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
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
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

# Keep the channel fences to pin registers, ties and the buffers beside them
# Repair and timing-driven placement put new buffers into the group of the cell they
# serve. A buffer stays in the fence if a chain of buffers joins it to an SRAM pin, or
# if it drives or loads a pin register directly. Others are taken out of the group,
# so the legalizer moves them out of the fence.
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

proc adopt_channel_buffers {} {
  set adopted 0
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
  # Clock leaves, reset tree leaves and repair buffers in front of the pin registers
  # qualify. Passes repeat so that a buffer whose loads were adopted follows.
  set flop_masters [concat [dict keys $::scan_twins] [dict values $::scan_twins]]
  foreach pass {1 2 3} {
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getBTerms]]} continue
      set driver "NULL"
      set groups {}
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          set load [$iterm getInst]
          dict set groups [region_group $load] 1
          if {[[$load getMaster] getName] in $flop_masters} { incr registers }
        }
      }
      if {$driver eq "NULL" || [$driver getGroup] ne "NULL" || [dict size $groups] != 1} continue
      set group [lindex [dict keys $groups] 0]
      if {$group ne "NULL" && ($registers || [$net getSigType] eq "CLOCK") \
          && [single_input_cell $driver] && ![$driver isFixed]} {
        $group addInst $driver
        incr adopted
      }
    }
  }

  # Bring in the tie cells of the pin registers
  foreach tie [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]] || [$tie getGroup] ne "NULL"} continue
    set groups {}
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load getInst] ne $tie} {
          lappend groups [[$load getInst] getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $tie
      incr adopted
    }
  }
  puts "stage: brought $adopted buffers and ties into the channel fences"
}

proc prune_channel_groups {} {
  set flop_masters [concat [dict keys $::scan_twins] [dict values $::scan_twins]]
  set removed 0
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    set registers {}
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
      } elseif {$inputs == 1} {
        lappend pending $inst
      } else {
        $group removeInst $inst
        incr removed
      }
    }

    # Follow buffer chains out from the SRAM pins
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

    # Keep the buffers right beside a pin register
    foreach inst $pending {
      if {![touches $inst $registers]} {
        $group removeInst $inst
        incr removed
      }
    }
  }
  puts "stage: took $removed cells out of the channel fences"
}
