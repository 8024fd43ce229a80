# Layout settings of chest2 that differ from the released levels

# Pins
# Release 2.0 is a drop-in for release 1.4.1, so its pins stand where release 1.4.1's do.
set pin_table chest2/pins.tsv

# Wire model of the stages
set wire_model signoff

# Data slew that repair aims at
# The stages estimate and extract wires as sign-off does, so the aim sits just under the
# constraints' 1.5 ns.
set repair_slew_limit 1.45

# Clock tree
# A tree net is repeated only where the estimate already reads more than the constraints'
# clock-path limit of 0.24 ns from a sg13g2_buf_16: at 0.19 ns a trunk net of two loads was
# repeated whole (run chest2-m), one level more for every register, and it read 177 ps
# extracted without the repeaters (run chest2-n).
set clock_entry_repeater sg13g2_buf_16
set roots_beside_gates 1
set clock_split_slew 0.24

# Crossings
# The shift mode times hold on the crossings between the clocks, so the repairs after the
# tree cover them.
set crossing_hold_repair 1

# Placement
set share_ties 1
# Scan enable changes only between shift and capture, and the shift mode times it at
# 40 ns, so the leaves of its tree drive their 8 pins from the smallest buffer.
set scan_enable_lower {sg13g2_buf_1 sg13g2_buf_4}

# Global route
# On the trial layout (run chest2-c) the worst setup slack read +0.40 ns on the global
# routes after repair and +0.57 ns on sign-off's extraction after routing, so the routes
# gain about 0.17 ns. A margin of 0.20 ns aims at 0.37 ns after routing, above the 0.35 ns
# that sign-off must read.
set global_route_setup_margin 0.20
# The second round repairs the hold that the first round's clock detours break. Its setup
# repair put 1,046 buffers on the lanes' broadcast nets for 55 endpoints under the margin
# (run chest2-o), so it only sizes cells.
set global_route_second_buffering 0

# Detailed route
# The repair's extraction serves both corners. With the kit's rules at nominal capacitance it
# read setup at slow up to 0.232 ns above sign-off on the 100 worst ends, and with sign-off's
# slow factor of 1.12 up to 0.089 ns below, because the router reads about 3.5% more wire
# capacitance than sign-off's extraction does. A factor of 1.08 put those ends within 45 ps
# and the 100 worst hold ends at fast within 36 ps, 13 ps more than at nominal (run
# release-2.0-candidate-4). Setup is repaired to 0.45 ns, 0.10 ns over the 0.35 ns that
# sign-off must read. Hold is repaired to 0.09 ns, because 0.08 ns at nominal left +0.075 ns.
set route_repair_capacitance 1.08
set route_setup_margin 0.45
set route_hold_margin 0.09
