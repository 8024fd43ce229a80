# Libraries of each hand-off corner

set corner_libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
  typ  [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]

proc corner_liberty_files {corner} {
  if {![dict exists $::corner_libraries $corner]} {
    error "handoff: no libraries for corner $corner"
  }
  lmap name [dict get $::corner_libraries $corner] { file join $::platform_dir lib $name.lib }
}
