# Global placement

source [file join [file dirname [info script]] stage.tcl]

open_stage 2_pdn

# Spread the cells
# The pin registers stay inside their channel fences, and the feedthrough rows are
# soft blockages that only the later buffers may fill.
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
adopt_channel_buffers
prune_channel_groups

# Pull each read register to its SRAM pin
# Placement alone draws a register toward its logic at the channel's end, which puts
# up to a millimetre of wire behind the SRAM's 5.6 ns clock-to-output. The legalizer
# then stacks the registers in the rows next to the pins.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo_y * $dbu)}]
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  return [expr {$inputs == 1}]
}

# Find the SRAM pin that a cell reaches, through buffers and hold cells
proc sram_pin {inst {depth 3}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[[$neighbour getMaster] isBlock]} {
        if {[[$other getMTerm] getName] ne "A_CLK"} {
          return $other
        }
      } elseif {$depth > 1 && [single_input $neighbour]} {
        set pin [sram_pin_beyond $neighbour $net [expr {$depth - 1}]]
        if {$pin ne ""} {
          return $pin
        }
      }
    }
  }
  return ""
}

proc sram_pin_beyond {buffer from depth} {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $from || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $buffer} continue
      if {[[$neighbour getMaster] isBlock] && [[$other getMTerm] getName] ne "A_CLK"} {
        return $other
      }
      if {$depth > 1 && [single_input $neighbour]} {
        set pin [sram_pin_beyond $neighbour $net [expr {$depth - 1}]]
        if {$pin ne ""} {
          return $pin
        }
      }
    }
  }
  return ""
}

set pulled 0
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} continue
  foreach inst [$group getInsts] {
    set pin [sram_pin $inst]
    if {$pin eq "" || ![$pin isOutputSignal]} continue
    set sram [[$pin getInst] getBBox]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    if {abs([$pin_box yMax] - [$sram yMax]) < abs([$pin_box yMin] - [$sram yMin])} {
      set y [expr {[$sram yMax] + $halo}]
    } else {
      set y [expr {[$sram yMin] - $halo - $height}]
    }
    $inst setLocation $x $y
    incr pulled
  }
}
puts "stage: pulled $pulled read registers and their buffers to the SRAM pins"

# Pull each merge cell between the two read registers that it takes
# Left where placement puts it, a merge cell sits at the channel mouth, and both of its
# inputs then run the channel's length beside the wire that it was meant to save.
set merged 0
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} continue
  foreach inst [$group getInsts] {
    if {[merge_group $inst] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [input_source [$iterm getNet]]
      if {$source eq "NULL" || [register_sram $source] eq "NULL"} continue
      lassign [$source getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr merged
    }
  }
}
puts "stage: pulled $merged merge cells between their read registers"

report_design_area

save_stage 3_global
