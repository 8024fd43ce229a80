# Shared ties of the placed design

source [file join [file dirname [file normalize [info script]]] .. eco3 dump.tcl]

# Put each tie beside its pin
# The placer and the legalizer leave some ties of crowded channels farther from their pins
# than the reach below.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      lassign [pin_place $load] x y
      $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      incr moved
      break
    }
  }
}
detailed_placement
puts "place: put $moved ties beside their pins"

# List the constant pins and group them
# The floorplan gives each constant pin a tie of its own, and the global placement puts
# each tie beside its pin. The groups hold at most 8 pins of one kind and one fence, an
# SRAM's pins stay in its channel, and the reach follows from the density of constant
# pins in the register rows.
write_tie_pins $build_dir/3_tie_pins.tsv
exec python3 [file join [file dirname [file normalize [info script]]] .. eco3 tie_groups.py] \
  --pins $build_dir/3_tie_pins.tsv --groups $build_dir/3_tie_groups.tsv >@ stdout

# Move each group's pins onto the tie that it keeps
# A tie left with no pin goes with its net. The SRAMs' tie nets are dont_touch, which is
# lifted while their pins change nets. Each shared tie and its net are then held
# dont_touch, because the repairs would otherwise split a tie that drives several pins
# again. A group with no tie in reach gets a new one beside its first pin.
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "ties: [$inst getName] has no output"
}

set kept 0
set added 0
set removed 0
set groups [open $build_dir/3_tie_groups.tsv]
gets $groups
gets $groups
while {[gets $groups line] >= 0} {
  lassign [split $line \t] tie_name kind fence pins farthest new members
  if {$new} {
    set master [expr {$kind eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] shared_tie_$added]
    set tie_net [odb::dbNet_create $block shared_tie_${added}_net]
    [tie_output $tie] connect $tie_net
    if {$fence ne "-"} {
      [$block findGroup $fence] addInst $tie
    }
    incr added
  } else {
    set tie [$block findInst $tie_name]
    set tie_net [[tie_output $tie] getNet]
  }
  $tie_net setDoNotTouch 0
  foreach member [split $members " "] {
    set slash [string last / $member]
    set iterm [[$block findInst [string range $member 0 [expr {$slash - 1}]]] findITerm [string range $member [expr {$slash + 1}] end]]
    set old_net [$iterm getNet]
    if {$old_net eq $tie_net} continue
    $old_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie_net
    if {[llength [$old_net getITerms]] == 1} {
      set idle [[lindex [$old_net getITerms] 0] getInst]
      $idle setDoNotTouch 0
      odb::dbInst_destroy $idle
      odb::dbNet_destroy $old_net
      incr removed
    }
  }
  $tie_net setDoNotTouch 1
  $tie setDoNotTouch 1
  if {$new} {
    lassign [pin_place $iterm] x y
    $tie setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $tie setPlacementStatus PLACED
  }
  incr kept
}
close $groups
puts "place: $kept shared ties serve the constant pins, $added of them new, $removed ties removed"
