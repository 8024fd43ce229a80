# Layout settings of chest2 that differ from the released levels

# Wire model of the stages
set wire_model signoff

# Data slew that repair aims at
# The stages estimate and extract wires as sign-off does, so the aim sits just under the
# constraints' 1.5 ns.
set repair_slew_limit 1.45

# Clock tree
set feedthrough_for_repair 0
set clock_entry_repeater sg13g2_buf_16

# Placement
set share_ties 1
