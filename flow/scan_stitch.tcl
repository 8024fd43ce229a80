# Scan chain stitching

source [file join [file dirname [info script]] stage.tcl]

open_stage 3_global
set block [ord::get_db_block]

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through, so the gated branches of
# core_clk count as core_clk.
set clock_of {}
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $::clock_of $name]} {
    return [dict get $::clock_of $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs [[$input getMTerm] getName] $input
      }
    }
    if {[dict exists $inputs CLK]} {
      set root [clock_root [[dict get $inputs CLK] getNet]]
    } elseif {[llength $inputs] == 2} {
      set root [clock_root [[lindex $inputs 1] getNet]]
    }
  }
  dict set ::clock_of $name $root
  return $root
}

# Sort the scan flops by clock
set scan_masters [dict values $scan_twins]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq $core_chain_clock} {
    lappend core_flops $inst
  } elseif {$clock eq $ring_chain_clock} {
    lappend ring_flops $inst
  } else {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
}
puts "scan: [llength $core_flops] $core_chain_clock flops, [llength $ring_flops] $ring_chain_clock flops"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a band of flops out east along its lower half and back west along its upper half
proc loop_order {flops} {
  set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set outward [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  return [lmap entry [concat $outward $homeward] {lindex $entry 0}]
}

# Move a synchronizer's first stage away from the end of a chain
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    if {![string match $::sync_first_stages $name]} break
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Remove the buffers and ties that drove a scan output in the RTL
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} continue
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] && \
        ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Stitch one chain from its scan input to its scan output
proc stitch {index chain} {
  set scan_in [$::block findBTerm "scan_in\[$index\]"]
  set scan_out [$::block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [q_net $flop]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  set first [[lindex $chain 0] getName]
  set last [[lindex $chain end] getName]
  puts "scan: chain $index has [llength $chain] flops, $first to $last"
  return [list $index [llength $chain] $first $last]
}

# Cut the core flops into bands from south to north
set core_flops [lmap entry [lsort -integer -index 2 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set count [llength $core_flops]
set bands {}
for {set band 0} {$band < $core_chain_count} {incr band} {
  set first [expr {$band * $count / $core_chain_count}]
  set last [expr {($band + 1) * $count / $core_chain_count - 1}]
  lappend bands [lrange $core_flops $first $last]
}

# Give the lowest band the lowest scan input on the west edge
set core_inputs {}
for {set index 0} {$index < $core_chain_count} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend core_inputs [list $index [$box yMin]]
}
set core_inputs [lsort -integer -index 1 $core_inputs]

set report [open $build_dir/3_scan_chains.txt w]
puts $report "chain clock flops first last"
foreach input $core_inputs band $bands {
  set index [lindex $input 0]
  lassign [stitch $index [fix_chain_end [loop_order $band]]] index length first last
  puts $report "$index $core_chain_clock $length $first $last"
}
lassign [stitch $ring_chain_index [fix_chain_end [loop_order $ring_flops]]] index length first last
puts $report "$index $ring_chain_clock $length $first $last"
close $report

save_stage 3_scan 1
