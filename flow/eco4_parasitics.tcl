# Parasitics of ECO 4's stages

set ::eco4_extract_script [file join [file dirname [file normalize [info script]]] eco4_extract.tcl]

# Give the cut layers the technology LEF's resistance again
# The platform's wire script, which read_timing sources, sets them to a tenth of it. Call
# this after read_timing, so that repair on the stage's own extraction sees sign-off's vias.
proc restore_via_resistance {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Extract a layout as sign-off does
# OpenROAD extracts the DEF with sign-off's rules, via resistance and corner factors, and
# writes nominal.spef, slow.spef and fast.spef. Without a DEF the layout in memory is
# written to one first.
proc write_signoff_parasitics {spef_dir {def ""}} {
  file mkdir $spef_dir
  if {$def eq ""} {
    set def $spef_dir/layout.def
    write_def $def
  }
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set ::env(DEF) $def
  set ::env(SPEF_DIR) $spef_dir
  if {[catch {exec $openroad -no_splash -no_init -threads 1 -exit $::eco4_extract_script \
      > $spef_dir/extract.log 2>@1} message]} {
    error "eco4: extraction failed, see $spef_dir/extract.log"
  }
}

# Time the layout on sign-off's extraction of it
# Each corner's SPEF is read for its own corner.
proc read_signoff_parasitics {spef_dir {def ""}} {
  write_signoff_parasitics $spef_dir $def
  read_spef -corner slow $spef_dir/slow.spef
  read_spef -corner fast $spef_dir/fast.spef
  puts "eco4: read sign-off's extraction from $spef_dir"
}
