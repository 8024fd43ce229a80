# Layout settings

# Design and build folder
set design_name chest
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/chest"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set thread_count 4

# Kit views
# The platform's views are the ones that sign-off reads the layout with. Its technology
# LEF differs from the kit's in the TopMetal1 pitch and the names of the via rules.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Wire model of the stages
# The platform's wire script (platform) or sign-off's cut resistance and corner factors of
# capacitance (signoff).
set wire_model platform
set corner_capacitance {slow 1.12 fast 0.88}

# Data slew that repair aims at
# Sign-off's slow extraction read 1.57 ns on a net that the flow had kept under the
# constraints' 1.5 ns (run r7a), so repair aims 0.2 ns lower.
set repair_slew_limit 1.3

# Floorplan outline
# The outline follows the latest synthesis of the full design until the RTL is frozen,
# and the floorplan stage prints the rows and sites that its netlist would need.
# Standard cells take A_cells = 753,058 um2 as OpenROAD counts them (LANES = 2), and the
# eight SRAMs take 8 x 784.48 x 118.78 = 745,444 um2. At 52% the core needs
# (A_cells + 745,444) / 0.52 = 2,881,735 um2. With a die of exactly 4:1 and the margins
# below, 4 h^2 + (8 margin_y - 2 margin_x) h = 2,881,735 gives a core height
# h = 843.1 um, rounded to 223 rows of 3.78 um (842.94 um). The core is then 7,118
# sites of 0.48 um wide (3,416.64 um), the die 3,432.00 um by 858.06 um, and the
# starting utilization 52.0%.
set site_name CoreSite
set core_rows 223
set core_sites 7118
set core_margin_x 7.68
set core_margin_y 7.56
set target_utilization 0.52
set die_aspect 4.0

# Routing tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5

# SRAM columns
# Each column holds two facing pairs. The lower SRAM of a pair is mirrored (MX) so its
# pins face up, the upper one stands R0 with its pins down, and a channel lies between.
set corr_bank_pattern {*corr*}
set weight_bank_pattern {*weight*}
set west_strip 200.0
# Of the west strip only a window beside the west pins stays open for cells.
set west_window_width 100.0
set channel_height 100.0
set feedthrough_height 30.0
set macro_halo_x 10.0
set macro_halo_y 3.78

# Pins
set south_pins {fft_*}
set north_pins {det_*}
set clock_pin core_clk
set west_pin_span 320.0
# A table of each pin's layer and box, which then replaces the pin placement (none: "")
set pin_table ""
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# Scan
# Scan twins keep every pin of the plain flop and add SCD and SCE.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set core_chain_count 8
set core_chain_clock core_clk
set ring_chain_clock ring_clk
set ring_chain_index 8
# The synchronizer wrappers name their first register stage1.
set sync_first_stages {*.stage1*}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# Clock tree
# The tree puts its buffers into the correlation column's feedthrough row, and the repairs
# after it may too (1) or find the row closed again (0). A named repeater is put on the
# clock port's net.
set feedthrough_for_repair 1
set clock_entry_repeater ""
# Tree nets whose loads still see more than this slew from the largest driver get
# repeaters (0: none), in ns on the placement estimate
set clock_split_slew 0
# A gated tree's root buffer stays where the tree builder put it (0) or moves beside its gate (1)
set roots_beside_gates 0

# Hold on the crossings between the clocks
# The repairs after the tree may leave them to their functional exceptions (0), or also
# repair their hold (1), which the shift mode times.
set crossing_hold_repair 0

# Placement
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set place_density 0.60
set timing_driven 1
set tie_separation 2.0
# Buffers of the two lowest levels of the scan-enable tree
set scan_enable_lower {sg13g2_buf_4 sg13g2_buf_8}
# Ties stay one per pin (0), or the placement stage shares them among nearby pins (1)
set share_ties 0
set core_reset_stage {u_core_reset.stage2*}

# Global route
# Setup margin of the repair on the global routes
set global_route_setup_margin 0.35
# The second repair round may buffer for setup (1) or only size cells (0)
set global_route_second_buffering 1

# Detailed route
# Margins of the repair on the router's extraction
set route_setup_margin 0.65
set route_hold_margin 0.05
# Capacitance factor of the repair's extraction, which serves both corners (1: the kit's rules)
set route_repair_capacitance 1
# Reserves of 0.65 on Metal2 and 0.5 on Metal3 left 364 tracks into the mouth of a
# weight channel that 985 nets must enter, so the pin layers keep 0.3. Metal4 and
# Metal5 hold no cell pins and keep 0.15, which widens the channel mouths on Metal5.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Settings of a level that differ from these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
