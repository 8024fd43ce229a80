# Gate changes of ECO 4
# Sourced by eco4/eco4.tcl on the routed database of release 1.3. Every existing cell is found by
# its register or instance name from the RTL and the pin it drives, so no generated name of the
# old netlist is written here. Each new cell drives a net of its own name.

set sequencer u_sequencer
set regfile u_sequencer.u_array.u_regfile
set reciprocal u_sequencer.u_array.u_reciprocal

# Index the scan flops by their register names
set eco4_registers [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set plain [string map {\\[ [ \\] ]} [$inst getName]]
  dict lappend eco4_registers [regsub {\$_.*$} $plain {}] [$inst getName]
}

proc eco4_register {name} {
  if {![dict exists $::eco4_registers $name]} {
    error "eco4: no register $name"
  }
  set found [dict get $::eco4_registers $name]
  if {[llength $found] != 1} {
    error "eco4: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc eco4_pin {name pin} {
  return [list pin [eco4_register $name] $pin]
}

proc eco4_net_of {name pin} {
  return [[eco_iterm [eco4_register $name] $pin] getNet]
}

# Add a cell and connect its inputs, given as pin and net reference pairs
proc eco4_gate {name master inputs} {
  set output ""
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set output [$mterm getName]
    }
  }
  eco_cell $name $master $output
  foreach {pin reference} $inputs {
    eco_input $name $pin $reference
  }
  dict incr ::eco4_group_cells $::eco4_group
  return [list cell $name]
}

# Split a net into copies of at most eight loads each
proc eco4_copies {name reference count} {
  set copies {}
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend copies [eco4_gate ${name}_$copy sg13g2_buf_2 [list A $reference]]
  }
  return $copies
}

# Loads of a net
proc eco4_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Take an existing net for new loads, through a buffer where the net would pass eight loads
proc eco4_tap {reference loads name} {
  set net [eco_net $reference]
  if {[eco4_sinks $net] + $loads <= 8} {
    return $reference
  }
  return [eco4_gate $name sg13g2_buf_2 [list A $reference]]
}

proc eco4_group {name} {
  set ::eco4_group $name
  dict set ::eco4_group_cells $name 0
  puts "eco4: group $name"
}
set eco4_group_cells [dict create]

# Boundary pulse
# The boundary flop drives four loads today; one root buffer takes the copy selects of the six
# upper entries and the flag selects of the sequencer.
eco4_group "boundary buffers"
set boundary_root [eco4_gate $regfile.eco4_boundary_root sg13g2_buf_4 [list A [eco4_pin $sequencer.boundary Q]]]
set boundary_sequencer [eco4_gate $sequencer.eco4_boundary_flags sg13g2_buf_2 [list A $boundary_root]]

# Weak flags, normalized diagonal below 1024
eco4_group "weak flags"
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set diagonal "$regfile.g_gram_row\[$antenna\].g_gram_column\[$antenna\].value"
  set low [eco4_gate $regfile.eco4_weak${antenna}_low sg13g2_nor3_1 [list \
    A [eco4_pin "$diagonal\[10\]" Q] B [eco4_pin "$diagonal\[11\]" Q] C [eco4_pin "$diagonal\[12\]" Q]]]
  set high [eco4_gate $regfile.eco4_weak${antenna}_high sg13g2_nor3_1 [list \
    A [eco4_pin "$diagonal\[13\]" Q] B [eco4_pin "$diagonal\[14\]" Q] C [eco4_pin "$diagonal\[15\]" Q]]]
  set weak($antenna) [eco4_gate $regfile.eco4_weak$antenna sg13g2_and2_1 [list A $low B $high]]
}

# Held flags and the flags of this row
# In the boundary cycle the row takes the flags from the Gram triangle, and the flops load them.
eco4_group "held flags"
set control_anchor $sequencer.control\[104\]
set new_flops {}
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set flop "$sequencer.order_weak\[$antenna\]\$_DFF_PP0_"
  eco_cell $flop sg13g2_sdfrbpq_1 Q
  dict incr eco4_group_cells $eco4_group
  lappend new_flops $flop
  set flags($antenna) [eco4_gate $sequencer.eco4_flags$antenna sg13g2_mux2_1 [list \
    S $boundary_sequencer A0 [list cell $flop] A1 $weak($antenna)]]
  eco_input $flop D $flags($antenna)
}

# Row is running
set running [eco4_gate $sequencer.eco4_running sg13g2_nor2b_1 [list \
  A [eco4_pin $sequencer.state\[1\] Q] B_N [eco4_pin $sequencer.state\[0\] Q]]]

# Antenna at each factor position
# Not-weak antennas first, then weak ones, each in ascending order. Each bit is the minimal sum of
# products over the four flags w0 to w3 (w = weak), and the whole order is zero outside RUN.
eco4_group "order decode"
for {set antenna 0} {$antenna < 4} {incr antenna} {
  for {set copy 0} {$copy < 2} {incr copy} {
    set literal(w$antenna,$copy) [eco4_gate $sequencer.eco4_flag${antenna}_$copy sg13g2_buf_2 [list A $flags($antenna)]]
    set literal(!w$antenna,$copy) [eco4_gate $sequencer.eco4_flag${antenna}_n$copy sg13g2_inv_1 [list A $flags($antenna)]]
  }
}
set literal_uses [dict create]

proc eco4_literal {name} {
  upvar #0 literal literal
  dict incr ::literal_uses $name
  set use [dict get $::literal_uses $name]
  return $literal($name,[expr {$use % 2}])
}

proc eco4_sum {name terms} {
  set products {}
  set index 0
  foreach term $terms {
    set inputs {}
    foreach literal_name $term pin {A B C D} {
      if {$literal_name eq ""} break
      lappend inputs $pin [eco4_literal $literal_name]
    }
    if {[llength $term] == 1} {
      lappend products [lindex $inputs 1]
    } else {
      set master [lindex {{} {} sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1} [llength $term]]
      lappend products [eco4_gate ${name}_term$index $master $inputs]
    }
    incr index
  }
  set level 0
  while {[llength $products] > 1} {
    set next {}
    for {set start 0} {$start < [llength $products]} {incr start 4} {
      set group [lrange $products $start [expr {$start + 3}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set inputs {}
      foreach reference $group pin {A B C D} {
        if {$reference eq ""} break
        lappend inputs $pin $reference
      }
      set master [lindex {{} {} sg13g2_or2_1 sg13g2_or3_1 sg13g2_or4_1} [llength $group]]
      lappend next [eco4_gate ${name}_or${level}_$start $master $inputs]
    }
    set products $next
    incr level
  }
  return [lindex $products 0]
}

set order_terms {
  0 0 {{w0 !w1} {w0 w2 !w3}}
  0 1 {{w0 w1 !w2} {w0 w1 !w3}}
  1 0 {{w2 !w0} {w1 w2 w3} {!w0 !w1} {w2 !w1 !w3} {w0 w1 !w2 !w3}}
  1 1 {{w0 !w1 !w2} {w0 !w1 !w3} {w0 !w2 !w3} {w1 !w0 !w2} {w1 !w0 !w3}}
  2 0 {{w1 w2 !w3} {w1 w3 !w2} {w1 !w0 !w3} {w2 !w0 !w3} {w0 !w1 !w2 !w3}}
  2 1 {{w2 w3} {!w0 !w1} {!w0 !w2 !w3} {!w1 !w2 !w3}}
  3 0 {{w3} {w1 !w2} {!w0 !w2}}
  3 1 {{w2} {w3} {!w0 !w1}}
}
foreach {position bit terms} $order_terms {
  set sum [eco4_sum $sequencer.eco4_order${position}_$bit $terms]
  set gated [eco4_gate $sequencer.eco4_order${position}_${bit}_run sg13g2_and2_1 [list A $sum B $running]]
  set order($position,$bit) [eco4_copies $sequencer.eco4_order${position}_${bit}_copy $gated 2]
}

# Steered schedule entries
# Each steered antenna index of the control row selects its antenna from the order. The pairs are
# the bits of the control register, as the schedule row packs them (high bit first).
eco4_group "steered entries"
set steered_pairs {
  129 128  127 126
  125 124  123 122
  119 118  115 114  111 110
  105 104
  40 39  38 37  31 30  29 28
  20 19  11 10
  4 3
}
# A control bit that the schedule holds constant has its input on a shared tie, which can't take
# more loads, so its selects get ties of their own.
set tie_pool [dict create]
set tie_pins_removed {}

proc eco4_select {bit} {
  set flop [eco4_register $::sequencer.control\[$bit\]]
  set net [[eco_iterm $flop D] getNet]
  set master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    return [list pin $flop D]
  }
  lappend ::tie_pins_removed "$flop D"
  set count [expr {[dict exists $::tie_pool $master] ? [dict get $::tie_pool $master] : 0}]
  dict set ::tie_pool $master [expr {$count + 1}]
  set name $::sequencer.eco4_$master[expr {$count / 8}]
  if {$count % 8 == 0} {
    eco_cell $name $master [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
    dict incr ::eco4_group_cells $::eco4_group
  }
  return [list cell $name]
}

set order_uses 0
foreach {high low} $steered_pairs {
  set select_high [eco4_select $high]
  set select_low [eco4_select $low]
  set copy [expr {$order_uses < 8 ? 0 : 1}]
  incr order_uses
  foreach flop [list $high $low] bit {1 0} {
    set inputs [list S0 $select_low S1 $select_high]
    for {set position 0} {$position < 4} {incr position} {
      lappend inputs A$position [lindex $order($position,$bit) $copy]
    }
    set steered($flop) [eco4_gate $sequencer.eco4_steer$flop sg13g2_mux4_1 $inputs]
  }
}

# Factor column of a reciprocal
# It takes the masked index before steering, so the reciprocal keeps its results in factor order.
eco4_group "reciprocal column"
for {set bit 0} {$bit < 2} {incr bit} {
  set flop "$sequencer.recip_column\[$bit\]\$_DFF_PP0_"
  eco_cell $flop sg13g2_sdfrbpq_1 Q
  dict incr eco4_group_cells $eco4_group
  lappend new_flops $flop
  eco_input $flop D [list pin [eco4_register $sequencer.control\[[expr {104 + $bit}]\]] D]
  set tag $reciprocal.tag\[0\]\[$bit\]
  if {[[eco4_net_of $tag D] getName] ne [[eco4_net_of $sequencer.control\[[expr {104 + $bit}]\] Q] getName]} {
    error "eco4: $tag does not take the reciprocal index straight from the control register"
  }
  eco_rewire [eco4_register $tag] D [list cell $flop]
}

# Move the steered control bits to their new inputs
foreach {high low} $steered_pairs {
  foreach flop [list $high $low] {
    eco_rewire [eco4_register $sequencer.control\[$flop\]] D $steered($flop)
  }
}

# Clock, reset, scan enable and chain of the new flops
# Each flop takes the clock and reset net of the control register whose driver is nearest to the
# control flop in front of which the six are stitched, among the nets with room under the fanout
# limit of eight. Leaves chosen by load alone lay 600 um off and broke the clock slew limit. The
# reset tree's nets are held against repair, so the hold is lifted for the one connection.

proc eco4_roomiest {pin anchor} {
  lassign $anchor anchor_x anchor_y
  set best ""
  dict for {name found} $::eco4_registers {
    if {![string match $::sequencer.control\\\[* $name]} continue
    set net [[eco_iterm [lindex $found 0] $pin] getNet]
    if {[eco4_sinks $net] >= 8} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco4: no $pin net of the control register has room for another load"
  }
  return $best
}

eco4_group "scan enable"
# The scan-enable tree has no leaf with room near the sequencer, so the six flops get a buffer of
# their own on the nearest tree net that has room.
set anchor_location [[eco_find_inst [eco4_register $control_anchor]] getLocation]
set best ""
foreach net [$block getNets] {
  if {![string match scan_enable_tree_*_net [$net getName]] || [eco4_sinks $net] >= 8} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - [lindex $anchor_location 0]) + abs($y - [lindex $anchor_location 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "eco4: no net of the scan-enable tree has room for another load"
}
set held [$best isDoNotTouch]
$best setDoNotTouch 0
set flop_scan_enable [eco4_gate $sequencer.eco4_scan_enable sg13g2_buf_2 [list A [list net $best]]]
$best setDoNotTouch $held
puts "eco4: scan enable of the new flops from [$best getName], [expr {$best_distance / 1000.0}] um away"

set chain_input [eco4_net_of $control_anchor SCD]
foreach flop $new_flops {
  eco_input $flop SCE $flop_scan_enable
  foreach pin {CLK RESET_B} {
    set net [eco4_roomiest $pin $anchor_location]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    eco_input $flop $pin [list net $net]
    $net setDoNotTouch $held
    puts "eco4: $flop $pin on [$net getName]"
  }
  eco_input $flop SCD [list net $chain_input]
  set chain_input [[eco_iterm [string map {[ \\[ ] \\]} $flop] Q] getNet]
}
eco_rewire [eco4_register $control_anchor] SCD [list net $chain_input]

# Upper triangle copy
# At the boundary each upper entry (a, b) loads {sat(-Q), I} of the Gram's lower entry (b, a).
# The negation runs as a ripple of all-lower-bits-zero terms; -(-32768) saturates to 32767.
foreach {row column} {0 1 0 2 0 3 1 2 1 3 2 3} {
  eco4_group "upper entry $row$column"
  set entry "$regfile.g_factor_row\[$row\].g_factor_column\[$column\]"
  set source "$regfile.g_gram_row\[$column\].g_gram_column\[$row\].value"
  set prefix "$regfile.eco4_upper$row$column"

  # Boundary copies of this entry
  set entry_boundary [eco4_gate ${prefix}_boundary sg13g2_buf_2 [list A $boundary_root]]
  set selects [eco4_copies ${prefix}_select $entry_boundary 4]

  # Clock gate enable
  set gate [string map {[ \\[ ] \\]} "$entry.u_gate.u_gate"]
  set enable [eco4_gate ${prefix}_enable sg13g2_or2_1 [list A [list pin $gate GATE] B $entry_boundary]]
  eco_rewire $gate GATE $enable

  # Saturated negation of Q
  # Bit j of -Q is q(j) xor (any lower bit set). The lower-bit ORs form a prefix over nibbles, four
  # gates deep, since a ripple of fifteen gates missed the cycle by 2.8 ns. -(-32768) saturates.
  set quadrature {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend quadrature [eco4_tap [eco4_pin "$source\[[expr {16 + $bit}]\]" Q] 3 ${prefix}_q$bit]
  }
  set partial(0) {}
  for {set nibble 0} {$nibble < 4} {incr nibble} {
    set first [expr {4 * $nibble}]
    set below($first) [lindex $quadrature $first]
    set below([expr {$first + 1}]) [eco4_gate ${prefix}_below[expr {$first + 1}] sg13g2_or2_1 [list \
      A [lindex $quadrature $first] B [lindex $quadrature [expr {$first + 1}]]]]
    set below([expr {$first + 2}]) [eco4_gate ${prefix}_below[expr {$first + 2}] sg13g2_or2_1 [list \
      A $below([expr {$first + 1}]) B [lindex $quadrature [expr {$first + 2}]]]]
    if {$nibble < 3} {
      set nibble_any($nibble) [eco4_gate ${prefix}_nibble$nibble sg13g2_or2_1 [list \
        A $below([expr {$first + 2}]) B [lindex $quadrature [expr {$first + 3}]]]]
    }
  }
  set lower(1) $nibble_any(0)
  set lower(2) [eco4_gate ${prefix}_lower2 sg13g2_or2_1 [list A $nibble_any(0) B $nibble_any(1)]]
  set lower(3) [eco4_gate ${prefix}_lower3 sg13g2_or3_1 [list A $nibble_any(0) B $nibble_any(1) C $nibble_any(2)]]
  set any_below [list {}]
  for {set bit 1} {$bit < 16} {incr bit} {
    set nibble [expr {$bit / 4}]
    set within [expr {$bit % 4}]
    if {$within == 0} {
      lappend any_below $lower($nibble)
    } elseif {$nibble == 0} {
      lappend any_below $below([expr {$bit - 1}])
    } else {
      lappend any_below [eco4_gate ${prefix}_any$bit sg13g2_or2_1 [list A $lower($nibble) B $below([expr {$bit - 1}])]]
    }
  }
  set negated [list [lindex $quadrature 0]]
  for {set bit 1} {$bit < 16} {incr bit} {
    lappend negated [eco4_gate ${prefix}_negated$bit sg13g2_xor2_1 [list A [lindex $quadrature $bit] B [lindex $any_below $bit]]]
  }
  set overflow [eco4_copies ${prefix}_overflow_copy \
    [eco4_gate ${prefix}_overflow sg13g2_nor2b_1 [list A [lindex $any_below 15] B_N [lindex $quadrature 15]]] 2]
  set copy {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend copy [eco4_tap [eco4_pin "$source\[$bit\]" Q] 1 ${prefix}_i$bit]
  }
  for {set bit 0} {$bit < 15} {incr bit} {
    lappend copy [eco4_gate ${prefix}_saturated$bit sg13g2_or2_1 [list \
      A [lindex $negated $bit] B [lindex $overflow [expr {$bit / 8}]]]]
  }
  lappend copy [eco4_gate ${prefix}_saturated15 sg13g2_nor2b_1 [list A [lindex $overflow 1] B_N [lindex $negated 15]]]

  # Data inputs: the copy at the boundary, else the lane writes as before
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [eco4_register "$entry.value\[$bit\]"]
    set data [eco4_gate ${prefix}_data$bit sg13g2_mux2_1 [list \
      S [lindex $selects [expr {$bit / 8}]] A0 [list pin $flop D] A1 [lindex $copy $bit]]]
    eco_rewire $flop D $data
  }
}

# Fanout of every touched net
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [eco4_sinks $net] > 8 && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    error "eco4: net $name has [eco4_sinks $net] loads after the change"
  }
}

# Constant pins that the change takes off the shared ties and puts on its own
set listing [open $build_dir/eco4_tie_changes.txt w]
foreach pin $tie_pins_removed {
  puts $listing "removed $pin"
}
dict for {master count} $tie_pool {
  for {set tie 0} {$tie * 8 < $count} {incr tie} {
    set inst [eco_find_inst $sequencer.eco4_$master$tie]
    set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        puts $listing "added [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      }
    }
  }
}
close $listing

# Cells by group
dict for {name count} $eco4_group_cells {
  puts "eco4: group $name, $count cells"
}
