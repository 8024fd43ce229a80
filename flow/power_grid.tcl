# Power grid

source [file join [file dirname [info script]] stage.tcl]

open_stage 2_scan
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Metal5 straps run across the upright Metal4 supply pins. The offsets from the SRAM's
# edge put VDD straps over both the VDD! pins (lower third) and the VDDARRAY! pins, in
# either orientation.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin has a net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "power: [$inst getName] [[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open} {
  error "power: $open supply pins are unconnected"
}
puts "power: every supply pin is connected"

save_stage 2_pdn
