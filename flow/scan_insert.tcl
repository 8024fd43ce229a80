# Scan flop swap

source [file join [file dirname [info script]] stage.tcl]

open_stage 2_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port $scan_enable_port has no net"
}

# Swap every flop for its scan twin
# The twin is made under the old name, so its pins take the old nets and it joins
# the old group. SCD stays open until the chains are stitched after placement.
set swapped 0
set left_plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: swapped $swapped flops for scan twins"

# Confirm that no plain flop is left
set plain [dict keys $scan_twins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $plain} {
    incr left_plain
  }
}
if {$left_plain} {
  error "scan: $left_plain flops still have no scan twin"
}
report_design_area

save_stage 2_scan
