# Tables of constant pins and repair cells

# Return a pin's place in um
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Return the fence that a cell belongs to, or -
proc fence_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return "-"
  }
  return [[$group getRegion] getName]
}

# Print a slack, or none where no path is timed
proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.3f $slack]
}

# Write every pin that a tie cell drives
# One row for each pin: its cell, pin, place and fence, the tie's kind and the tie
# cell with its place. An SRAM pin also names its macro.
proc write_tie_pins {file} {
  set out [open $file w]
  puts $out [join {tie kind tie_x tie_y tie_fence cell pin x y fence macro} \t]
  set ties 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set kind [expr {$master eq "sg13g2_tiehi" ? "hi" : "lo"}]
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      error "eco3: tie [$inst getName] drives no net"
    }
    lassign [pin_place $output] tie_x tie_y
    incr ties
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      set cell [$iterm getInst]
      set macro [expr {[[$cell getMaster] isBlock] ? [$cell getName] : "-"}]
      lassign [pin_place $iterm] x y
      puts $out [join [list [$inst getName] $kind $tie_x $tie_y [fence_of $inst] \
        [$cell getName] [[$iterm getMTerm] getName] $x $y [fence_of $cell] $macro] \t]
      incr pins
    }
  }
  close $out
  puts "eco3: $ties tie cells drive $pins pins, listed in $file"
}

# Write the repair cells with their nets and slacks
# Cells under dont_touch, the reset trees' among them, are left out.
# Slack is read on the timer's present parasitics: setup at the worst corner on the
# cell's input and on its driver's output, hold on the cell's output. Each net row
# gives the pins with their places and masters, the driver first.
proc write_repair_cells {file patterns} {
  set out [open $file w]
  set nets [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched || [$inst isDoNotTouch]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend input $iterm }
      if {[$iterm isOutputSignal]} { lappend output $iterm }
    }
    if {[llength $input] != 1 || [llength $output] != 1 || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    set driver_slack none
    set driver_master -
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver_slack [slack_text [get_property [sta::db_to_sta_pin $other] slack_max]]
        set driver_master [[[$other getInst] getMaster] getName]
      }
    }
    if {[llength [[$input getNet] getBTerms]]} {
      set driver_master port
    }
    set input_pin [sta::db_to_sta_pin $input]
    set output_pin [sta::db_to_sta_pin $output]
    puts $out [join [list cell $name [[$inst getMaster] getName] [[$input getNet] getName] [[$output getNet] getName] \
      [slack_text [get_property $input_pin slack_max]] $driver_slack $driver_master \
      [slack_text [get_property $output_pin slack_min]] [slack_text [get_property $input_pin slack_min]]] \t]
    dict set nets [[$input getNet] getName] [$input getNet]
    dict set nets [[$output getNet] getName] [$output getNet]
    incr cells
  }
  dict for {name net} $nets {
    set pins {}
    set drivers {}
    foreach iterm [$net getITerms] {
      lassign [pin_place $iterm] x y
      set entry "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y@[[[$iterm getInst] getMaster] getName]"
      if {[$iterm isOutputSignal]} { lappend drivers $entry } else { lappend pins $entry }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set entry "port:[$bterm getName]@[expr {[$box xMin] / 1000.0}],[expr {[$box yMin] / 1000.0}]@port"
      if {[$bterm getIoType] eq "INPUT"} { lappend drivers $entry } else { lappend pins $entry }
    }
    puts $out [join [list net $name [join $drivers " "] [join $pins " "]] \t]
  }
  close $out
  puts "eco3: $cells repair cells and [dict size $nets] nets listed in $file"
}
