# Tie cells against their fanout and reach

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] dump.tcl]

set layout $::env(LAYOUT_DB)
set groups_table $::env(TIE_GROUPS)
set pins_table $::env(TIE_PINS)

# Read the stated reach and the count of constant pins before the change
set table [open $groups_table]
set header [gets $table]
close $table
if {![regexp {^# reach_um ([0-9.]+)$} $header -> reach]} {
  puts "FAIL ties: $groups_table does not state the reach"
  exit 1
}
set table [open $pins_table]
set expected -1
while {[gets $table line] >= 0} {
  incr expected
}
close $table

# Read the layout
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_db $layout
puts "ties: $layout, reach $reach um, $expected constant pins before the change"

# Measure each tie's loads and its farthest pin
set ties 0
set pins 0
set worst_fanout 0
set worst_distance 0.0
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  incr ties
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    puts "ties: [$inst getName] drives no net"
    incr faults
    continue
  }
  lassign [pin_place $output] tie_x tie_y
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    incr loads
    lassign [pin_place $iterm] x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    set worst_distance [expr {max($worst_distance, $distance)}]
    if {$distance > $reach} {
      puts [format "ties: %s is %.1f um from %s/%s" [$inst getName] $distance [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      incr faults
    }
  }
  incr pins $loads
  set worst_fanout [expr {max($worst_fanout, $loads)}]
  if {$loads > 8 || $loads == 0} {
    puts "ties: [$inst getName] drives $loads pins"
    incr faults
  }
}
if {$pins != $expected} {
  puts "ties: the ties drive $pins pins, against $expected before the change"
  incr faults
}
set verdict [expr {$faults == 0 ? "PASS" : "FAIL"}]
puts [format "%s ties: %d tie cells drive %d pins, at most %d each, farthest pin %.1f um against a reach of %s um, %d faults" \
  $verdict $ties $pins $worst_fanout $worst_distance $reach $faults]
if {$faults} {
  exit 1
}
