# Floorplan

source [file join [file dirname [info script]] stage.tcl]

set_thread_count $thread_count
read_libraries
read_verilog $build_dir/synth.v
link_design $design_name
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Size the die from rows and sites
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height]

# Make the routing tracks
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# Sort the SRAMs into banks
set corr_banks {}
set weight_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[string match $corr_bank_pattern $name]} {
    lappend corr_banks $name
  } elseif {[string match $weight_bank_pattern $name]} {
    lappend weight_banks $name
  } else {
    error "floorplan: SRAM $name is neither a correlation nor a weight bank"
  }
}
if {[llength $corr_banks] != 4 || [llength $weight_banks] != 4} {
  error "floorplan: found [llength $corr_banks] correlation and [llength $weight_banks] weight banks, not 4 and 4"
}
set corr_banks [lsort -dictionary $corr_banks]
set weight_banks [lsort -dictionary $weight_banks]

# Stack one column of two facing pairs
set sram [$db findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set pair_height [expr {2 * $macro_height + $channel_height}]
set column_height [expr {2 * $pair_height + $feedthrough_height}]
set column_bottom [expr {($die_height - $column_height) / 2}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_column {names left} {
  set bottoms {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [$::block findInst [lindex $names $bank]]
    set pair [expr {$bank / 2}]
    set y [expr {$::column_bottom + $pair * ($::pair_height + $::feedthrough_height)}]
    if {$bank % 2} {
      set y [expr {$y + $::macro_height + $::channel_height}]
      set orient R0
    } else {
      set orient MX
    }
    set y [snap $y $::core_margin_y $::row_height]
    $inst setOrient $orient
    $inst setLocation [um $left] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at (%.2f, %.2f)" [$inst getName] $orient $left $y]
    lappend bottoms $y
  }
  return $bottoms
}

set corr_left [snap [expr {$core_margin_x + $west_strip}] $core_margin_x $site_width]
set weight_left [expr {$core_margin_x + floor(($core_width - $macro_width) / $site_width) * $site_width}]
set corr_bottoms [place_column $corr_banks $corr_left]
set weight_bottoms [place_column $weight_banks $weight_left]

# Close the west strip but for the ring and reset logic beside the west pins
# Left open, the strip drew half of the correlation banks' update logic, which then
# reached its registers through the channels' west mouths and its other half in the
# centre across the whole column.
set west_right [expr {$corr_left - $macro_halo_x}]
set west_window_right [expr {$core_margin_x + $west_window_width}]
set west_window_bottom [expr {$die_height / 2 - $west_pin_span / 2}]
set west_window_top [expr {$die_height / 2 + $west_pin_span / 2}]
odb::dbBlockage_create $block [um $core_margin_x] [um $core_margin_y] \
  [um $west_right] [um $west_window_bottom]
odb::dbBlockage_create $block [um $core_margin_x] [um $west_window_top] \
  [um $west_right] [um [expr {$core_margin_y + $core_height}]]
odb::dbBlockage_create $block [um $west_window_right] [um $west_window_bottom] \
  [um $west_right] [um $west_window_top]
puts [format "floorplan: west strip open only from y %.1f to %.1f um, %.1f um wide" \
  $west_window_bottom $west_window_top $west_window_width]

# Keep rows clear around the SRAMs
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Leave the feedthrough rows to buffers
# A hard blockage over each row keeps logic out through placement, since a cell there
# reaches either channel only around the column end. The clock tree stage lifts it in
# the correlation column, and the soft blockage beneath then leaves the row to the tree
# and repair buffers. The weight column stands flush with the east edge, so a cell in
# its row reaches anything only around the column's west end, and its row stays closed.
foreach left [list $corr_left $weight_left] bottoms [list $corr_bottoms $weight_bottoms] {
  set lower_top [expr {[lindex $bottoms 1] + $macro_height}]
  set upper_bottom [lindex $bottoms 2]
  set blockage [odb::dbBlockage_create $block [um $left] [um $lower_top] \
    [um [expr {$left + $macro_width}]] [um $upper_bottom]]
  $blockage setSoft
  odb::dbBlockage_create $block [um $left] [um $lower_top] \
    [um [expr {$left + $macro_width}]] [um $upper_bottom]
}

# Close the strips beyond the column ends
# No layer runs upright over an SRAM, so a cell in a strip that talks to the channel
# beyond the SRAM is reached only around the column end. The strips stay open only
# where the port registers stand: the FFT registers below the correlation column's
# east half and the detector registers above the weight column's west half, which
# are fenced there below.
set core_top [expr {$core_margin_y + $core_height}]
set core_right [expr {$core_margin_x + $core_width}]
foreach left [list $corr_left $weight_left] bottoms [list $corr_bottoms $weight_bottoms] column {corr weight} {
  set strip_left [expr {$left - $macro_halo_x}]
  set strip_right [expr {min($left + $macro_width + $macro_halo_x, $core_right)}]
  set half [expr {$left + $macro_width / 2}]
  set south_top [lindex $bottoms 0]
  set north_bottom [expr {[lindex $bottoms 3] + $macro_height}]
  if {$column eq "corr"} {
    set south_span [list $strip_left $half]
    set north_span [list $strip_left $strip_right]
    set fft_box [list $half $core_margin_y $strip_right [expr {[lindex $bottoms 0] - $macro_halo_y}]]
  } else {
    set south_span [list $strip_left $strip_right]
    set north_span [list $half $strip_right]
    set detector_box [list $strip_left [expr {[lindex $bottoms 3] + $macro_height + $macro_halo_y}] $half $core_top]
  }
  lassign $south_span x1 x2
  odb::dbBlockage_create $block [um $x1] [um $core_margin_y] [um $x2] [um $south_top]
  puts [format "floorplan: %s south strip closed from x %.1f to %.1f um" $column $x1 $x2]
  lassign $north_span x1 x2
  odb::dbBlockage_create $block [um $x1] [um $north_bottom] [um $x2] [um $core_top]
  puts [format "floorplan: %s north strip closed from x %.1f to %.1f um" $column $x1 $x2]
}

# Report the starting utilization of the synthesized netlist
proc instance_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

lassign [instance_area] cell_area macro_area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set margin_term [expr {2 * $die_aspect * $core_margin_y - 2 * $core_margin_x}]
set needed_height [expr {(-$margin_term + sqrt($margin_term * $margin_term \
  + 4 * $die_aspect * ($cell_area + $macro_area) / $target_utilization)) / (2 * $die_aspect)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * $utilization}]]
set needed_rows [expr {round($needed_height / $row_height)}]
set needed_sites [expr {int(($die_aspect * ($needed_rows * $row_height + 2 * $core_margin_y) \
  - 2 * $core_margin_x) / $site_width)}]
puts [format "floorplan: %.0f%% would need a core %.1f um high, %d rows of %d sites" \
  [expr {100 * $target_utilization}] $needed_height $needed_rows $needed_sites]

# Take out the buffers that synthesis put behind the tie cells
# Their loads go back onto the tie's net, so the repair below can give each of them,
# the SRAMs' constant pins among them, a tie cell of its own beside the pin.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set ties {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set constant_buffers 0
foreach tie $ties {
  set tie_net [output_net $tie]
  if {$tie_net eq "NULL"} continue
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$tie_net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
      set buffered [output_net $buffer]
      if {$buffered eq "NULL" || [llength [$buffered getBTerms]]} continue
      foreach load [$buffered getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $tie_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
      incr constant_buffers
      set found 1
      break
    }
  }
}
puts "floorplan: removed $constant_buffers buffers behind tie cells"

# Give each SRAM input its own tie cell
foreach tie $tie_cells {
  repair_tie_fanout -separation $tie_separation $tie
}

# Find the pin registers and ties of each SRAM
set flop_masters [dict keys $scan_twins]
lappend flop_masters {*}[dict values $scan_twins]

proc is_pin_cell {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master in $::flop_masters} {
    return [expr {$pin in {D Q Q_N}}]
  }
  return [string match sg13g2_tie* $master]
}

proc pin_cells {sram} {
  set cells {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $sram && [is_pin_cell $other]} {
        lappend cells [$inst getName]
      }
    }
  }
  return [lsort -unique $cells]
}

# Fence each channel to its pin registers and ties
set channel_of {}
set channel_boxes {}
foreach left [list $corr_left $weight_left] bottoms [list $corr_bottoms $weight_bottoms] \
    names [list $corr_banks $weight_banks] column {corr weight} {
  foreach pair {0 1} {
    set channel ${column}_channel_$pair
    set lower [lindex $bottoms [expr {2 * $pair}]]
    set upper [lindex $bottoms [expr {2 * $pair + 1}]]
    dict set channel_boxes $channel [list $left [expr {$lower + $macro_height + $macro_halo_y}] \
      [expr {$left + $macro_width}] [expr {$upper - $macro_halo_y}]]
    foreach bank [lrange $names [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      foreach cell [pin_cells [$block findInst $bank]] {
        dict lappend channel_of $cell $channel
      }
    }
  }
}
set members {}
set shared 0
dict for {cell channels} $channel_of {
  set channels [lsort -unique $channels]
  if {[llength $channels] == 1} {
    dict lappend members [lindex $channels 0] $cell
  } else {
    incr shared
  }
}
dict for {channel box} $channel_boxes {
  set region [odb::dbRegion_create $block $channel]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region $channel]
  set count 0
  if {[dict exists $members $channel]} {
    foreach cell [dict get $members $channel] {
      $group addInst [$block findInst $cell]
      incr count
    }
  }
  puts [format "floorplan: %s holds %d pin registers and ties" $channel $count]
}
puts "floorplan: $shared cells serve SRAMs of more than one channel and stay outside"

# Fence the port registers into the open strips
# Only the registers on the FFT and detector pins, directly or behind one buffer, and
# their port buffers may stand in the strips beyond the columns. The logic between them
# and the banks then stands beside the channel mouths. Left open, the detector strip
# drew the beat multiplexer, which reached the upper weight channel across an SRAM,
# and the FFT strip drew update logic of the correlation banks.
proc port_registers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::flop_masters} {
      if {[[$iterm getMTerm] getName] in {D Q Q_N}} { lappend cells $inst }
    }
  }
  return $cells
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc fence_port_registers {name patterns box} {
  set cells {}
  foreach bterm [$::block getBTerms] {
    if {![matches $patterns [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    lappend cells {*}[port_registers $net]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![single_input_cell $buffer]} continue
      foreach other [$buffer getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || $other_net eq $net || [$other getSigType] in {POWER GROUND}} continue
        set registers [port_registers $other_net]
        if {[llength $registers]} {
          lappend cells $buffer {*}$registers
        }
      }
    }
  }
  set cells [lsort -unique $cells]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "floorplan: %s holds %d port registers and buffers, x %.1f to %.1f um" \
    $name [llength $cells] $x1 $x2]
}

fence_port_registers fft_strip $south_pins $fft_box
fence_port_registers detector_strip $north_pins $detector_box
adopt_channel_buffers

# Place the pins where a released layout has them
# A level that must be a drop-in for a release takes each pin's layer and box from the
# release's table.
if {$pin_table ne ""} {
  set table [open $pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $table
  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
  }
  if {$unplaced} {
    error "floorplan: $pin_table leaves $unplaced pins unplaced"
  }
  puts "floorplan: $placed pins placed from $pin_table"
}

# Place the clock pin at the middle of the west edge
set middle [expr {$die_height / 2}]
if {$pin_table eq ""} {
  place_pin -pin_name $clock_pin -layer $horizontal_pin_layer -location [list 0 $middle] -force_to_die_boundary
}

# Put the FFT, detector and west pins on their edges
set south {}
set north {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_pin} continue
  if {[matches $south_pins $name]} {
    lappend south $name
  } elseif {[matches $north_pins $name]} {
    lappend north $name
  } else {
    lappend west $name
  }
}
set south_begin [expr {$corr_left + $macro_width / 2}]
set south_end [expr {$corr_left + $macro_width}]
set north_begin $weight_left
set north_end [expr {$weight_left + $macro_width / 2}]
set west_begin [expr {$middle - $west_pin_span / 2}]
set west_end [expr {$middle + $west_pin_span / 2}]
set_io_pin_constraint -pin_names $south -region bottom:$south_begin-$south_end
set_io_pin_constraint -pin_names $north -region top:$north_begin-$north_end
set_io_pin_constraint -pin_names $west -region left:$west_begin-$west_end
if {$pin_table eq ""} {
  place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
}
puts "floorplan: [llength $south] south, [llength $north] north and [expr {[llength $west] + 1}] west pins"

# Report the utilization with the tie cells that the floorplan added
lassign [instance_area] cell_area macro_area
puts [format "floorplan: with one tie cell for each tie input, utilization %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_design_area

save_stage 2_floorplan 1
