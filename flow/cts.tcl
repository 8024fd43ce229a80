# Clock tree

source [file join [file dirname [info script]] corners.tcl]

open_corners 3_place
set block [ord::get_db_block]

# Open the correlation column's feedthrough row to buffers
# Each row carries a hard blockage through placement on top of its soft one. Lifting
# the hard one lets the tree and the repairs put buffers into the row. The weight
# column's row keeps it, because that column stands flush with the east edge and a
# buffer in its row reached the channels only around the column's west end.
set weight_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $weight_bank_pattern [$inst getName]]} {
    lappend weight_left [[$inst getBBox] xMin]
  }
}
set weight_left [tcl::mathfunc::min {*}$weight_left]
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lifted 0
set feedthrough_box {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] < $weight_left \
      && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $soft_boxes} {
    set feedthrough_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "cts: lifted the hard blockage over the correlation column's feedthrough row ($lifted)"

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own and clock them well
# ahead of their pin registers. They join the register tree once it stands. The gate
# that drives an SRAM's clock, if any, is noted here.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set gate "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} { set gate [$iterm getInst] }
  }
  lappend sram_clocks [list $pin [$net getName] $gate]
  $pin disconnect
}
puts "cts: took [llength $sram_clocks] SRAM clock pins off the tree"

# Build the trees
# The port lies at the middle of the west edge, and the builder buffers the unloaded
# feed to the root of the balanced tree. IHP's fanout limit of 8 binds clock nets too,
# so clusters hold 8 sinks at most, and the skew bound keeps the builder from trading
# skew for slack, which would move the port registers out of their window. A fixed
# buffer distance of 160 um could not be kept beside the SRAM columns and gave a tree
# 34 levels deep with 0.93 ns of skew, so the builder spaces the buffers itself.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement

# Lift the fences while the tree is built
# The builder puts its cells only where they are legal, and a fence is no place for a
# cell outside its group, whatever its type. Every tree cell of a channel's registers
# then stood at the channel's mouth, and the branches ran the channel's length side by
# side. The fences are taken down for the build and put back with their members, and
# tree cells whose loads lie in one fence then join it.
set fences [lift_fences]
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -max_skew 0.15
restore_fences $fences
adopt_channel_buffers

# Drive each gated tree of the fences from a buffer beside its gate
# The gate (sg13g2_slgcp_1) is a weak driver, and the builder left it up to three loads
# across the channel at a slew of 1.2 ns. A sg13g2_buf_16 next to the gate now takes
# those loads and becomes the root of the gated tree.
set rooted 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[lsearch -exact -not [clock_sink_groups [$output getNet]] NULL] < 0} continue
  set box [$inst getBBox]
  set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$output getNet] getName] -location $location \
    -buffer_name gate_root -net_name gate_root
  if {[region_group $inst] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { [region_group $inst] addInst [$iterm getInst] }
    }
  }
  incr rooted
}
puts "cts: put a root buffer behind $rooted clock gates of the fences"

# Move a distant root buffer of a gated tree beside its gate
# The gate (sg13g2_slgcp_1) drives its tree's root over the wire that the builder left
# between them, up to 240 ps of slew at the slow corner on sign-off's extraction. Beside
# the gate the root takes that wire on its own strong output instead. Roots within 40 um
# stay, so that the legalizer moves few other tree cells.
if {$roots_beside_gates} {
  set root_reach 40.0
  set moved 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} continue
    set root [lindex $loads 0]
    if {[[$root getMaster] getName] ni $tree_buffers || [region_group $root] ne [region_group $inst]} continue
    set box [$inst getBBox]
    set root_box [$root getBBox]
    if {abs([$root_box xMin] - [$box xMax]) + abs([$root_box yMin] - [$box yMin]) < $root_reach * $dbu} continue
    $root setLocation [$box xMax] [$box yMin]
    incr moved
  }
  puts "cts: moved $moved gated tree roots beside their gates"
}

# Hang each ungated SRAM clock pin on the nearest leaf net with room left
# A leaf net is one whose driver is a tree buffer and whose loads are all register
# clock pins. Each SRAM takes the nearest one that still has fewer than 8 loads and
# lies on the tree of its own clock net. Leaves behind a clock gate are never taken,
# because the SRAM would then miss the edges that the gate holds back.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_root {net buffers} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $buffers} {
      return [$net getName]
    }
    set input_net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    if {$input_net eq "NULL"} {
      return [$net getName]
    }
    set net $input_net
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
      if {![[[$iterm getInst] getMaster] isSequential]} { set registers 0 }
    }
  }
  if {$driver ne "" && $registers && $loads < 8 && [[[$driver getInst] getMaster] getName] in $tree_buffers} {
    lappend leaves [list $net $loads {*}[pin_centre $driver] [tree_root $net $tree_buffers]]
  }
}

# Hang each gated SRAM clock pin on the root of its gated tree
# The root lies a few buffers ahead of the leaves, so the SRAM is clocked before its pin
# registers. That eases hold on the data and address inputs and gives the read data
# more time to the read registers. The root is the buffer beside the gate, and the
# pin gets a buffer of its own at the pin: on the routed wire from the root, up to
# 400 um long, the SRAM's hold time rose from 0.39 to 0.94 ns with the slew.
foreach entry $sram_clocks {
  lassign $entry pin clock_net gate
  if {$gate eq "NULL"} continue
  set root [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getName] in $tree_buffers} {
    foreach iterm [[lindex $loads 0] getITerms] {
      if {[$iterm isOutputSignal]} { set root [$iterm getNet] }
    }
  }
  $pin connect $root
  set sram [$pin getInst]
  lassign [pin_centre $pin] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$sram getName]/A_CLK"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [sram_group $sram] ne "NULL"} {
      [sram_group $sram] addInst [$iterm getInst]
    }
  }
  puts [format "cts: %s/A_CLK on its own buffer from %s, the root behind %s" [$sram getName] [$root getName] [$gate getName]]
}

foreach entry $sram_clocks {
  lassign $entry pin clock_net gate
  if {$gate ne "NULL"} continue
  lassign [pin_centre $pin] x y
  set best ""
  set best_distance 1e12
  set index 0
  foreach leaf $leaves {
    lassign $leaf net loads leaf_x leaf_y root
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$root eq $clock_net && $loads < 8 && $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best eq ""} {
    error "cts: no leaf net left for [[$pin getInst] getName]"
  }
  lassign [lindex $leaves $best] net loads leaf_x leaf_y root
  $pin connect $net
  lset leaves $best 1 [expr {$loads + 1}]
  puts [format "cts: %s/A_CLK on %s, %.1f um from its driver" [[$pin getInst] getName] [$net getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Repeat the clock's port net at its middle
# The port drives the tree's root buffer in the centre, about 1.2 mm away, over the
# correlation column's feedthrough row. One buffer at the middle of the Manhattan path,
# taken along x first, halves each wire's own delay term.
if {$clock_entry_repeater ne ""} {
  set port [$block findBTerm $clock_pin]
  set port_net [$port getNet]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend roots $iterm }
  }
  if {[llength $roots] != 1} {
    error "cts: the $clock_pin port drives [llength $roots] cells, one expected"
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  lassign [pin_centre [lindex $roots 0]] root_x root_y
  set half [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / 2}]
  set step_x [expr {min($half, abs($root_x - $port_x))}]
  set repeater_x [expr {$port_x + ($root_x >= $port_x ? $step_x : -$step_x)}]
  set repeater_y [expr {$port_y + ($root_y >= $port_y ? 1 : -1) * ($half - $step_x)}]
  insert_buffer -buffer_cell $clock_entry_repeater -net [$port_net getName] \
    -location [list [expr {double($repeater_x) / $dbu}] [expr {double($repeater_y) / $dbu}]] \
    -buffer_name clock_entry -net_name clock_entry
  set repeater "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { set repeater [$iterm getInst] }
  }
  set entry_net [[$repeater findITerm X] getNet]
  $entry_net setSigType CLOCK
  if {[$port_net getNonDefaultRule] ne "NULL"} {
    $entry_net setNonDefaultRule [$port_net getNonDefaultRule]
  }
  detailed_placement
  set location [$repeater getLocation]
  puts [format "cts: %s repeats %s at (%.1f, %.1f), %.0f um from the port" [$repeater getName] $clock_pin \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] \
    [expr {double(abs([lindex $location 0] - $port_x) + abs([lindex $location 1] - $port_y)) / $dbu}]]
}

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

# Size up the tree's drivers whose loads see a slow edge
estimate_parasitics -placement
size_clock_drivers placement

# Repeat the tree nets that the largest driver cannot serve
# Around the SRAM columns the builder leaves some nets over 1 mm long, whose far loads see
# more than the settings' slew from a sg13g2_buf_16 on the estimate. The loads east and west of
# the driver that lie beyond half the net's reach each get a buffer at the middle of the
# Manhattan path from the driver to their centre, taken along x first. The feedthrough row
# is still open to them here.
if {$clock_split_slew > 0} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne [lindex $tree_buffers end]} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $clock_split_slew} continue
    lassign [pin_centre $driver] driver_x driver_y
    set longest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_centre $iterm] x y
      set longest [expr {max($longest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_centre $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $longest / 2} {
        dict lappend far [expr {$x >= $driver_x ? "east" : "west"}] [list $iterm $x $y]
      }
    }
    dict for {side loads} $far {
      set x 0
      set y 0
      set pins {}
      foreach load $loads {
        lassign $load iterm load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]
      set half [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 2}]
      set step_x [expr {min($half, abs($x - $driver_x))}]
      set middle_x [expr {$driver_x + ($x >= $driver_x ? $step_x : -$step_x)}]
      set middle_y [expr {$driver_y + ($y >= $driver_y ? 1 : -1) * ($half - $step_x)}]
      insert_buffer -buffer_cell [lindex $tree_buffers end] -load_pins $pins \
        -location [list [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]] \
        -buffer_name clock_split -net_name clock_split
      incr split
      puts [format "cts: %s, %.3f ns, repeated to %d %s loads" [$net getName] $worst [llength $loads] $side]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "cts: repeated $split groups of far loads"
}


# Close the feedthrough row to the repairs
# Repair buffers in the row crowd the east-west routes that only this row and the
# channels carry past the column. The cells that the tree put there, now sized, are
# fixed, and hard blockages cover the rest of each placement row of it again. Each
# piece stops 1 nm inside its row, or the legalizer counts it against the cells of the
# rows that it touches.
if {!$feedthrough_for_repair && [llength $feedthrough_box]} {
  detailed_placement
  lassign $feedthrough_box x0 y0 x1 y1
  set kept 0
  set pieces 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    if {$bottom < $y0 || $top > $y1 || [$box xMin] > $x0 || [$box xMax] < $x1} continue
    set spans {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell yMin] != $bottom || [$cell xMax] <= $x0 || [$cell xMin] >= $x1} continue
      $inst setPlacementStatus FIRM
      lappend spans [list [$cell xMin] [$cell xMax]]
      incr kept
    }
    set start $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$left > $start} {
        odb::dbBlockage_create $block $start [expr {$bottom + 1}] $left [expr {$top - 1}]
        incr pieces
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < $x1} {
      odb::dbBlockage_create $block $start [expr {$bottom + 1}] $x1 [expr {$top - 1}]
      incr pieces
    }
  }
  puts "cts: closed the correlation column's feedthrough row again in $pieces pieces, $kept tree cells fixed in it"
}


# Repair slew and load, then setup and hold at both corners
# The hold margin covers the SRAM inputs, whose hold checks move most between the
# estimate and the extracted wires.
repair_design
repair_timing -setup
# Lift the functional hold on scan enable, so hold repair also covers the shift paths
# Its own setup paths are left out meanwhile, because they are timed at 40 ns in shift,
# and their misses at the functional period made hold repair take back every cell that
# cost setup.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
lift_crossing_hold
repair_timing -hold -hold_margin 0.10
restore_crossing_hold
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Legalize the repairs
adopt_channel_buffers
prune_channel_groups
pull_channel_cells
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_corners 4_cts
report_design_area
# Connect the supplies of the cells added in this stage
global_connect

save_stage 4_cts 1
