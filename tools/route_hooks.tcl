# Router's own steps of the route stage

# Mend the markers that the detailed route left, and return how many remain
proc mend_route {} {
  finish_route
}

# Give the detailed route a time limit in seconds
proc route_time_limit {seconds} {
  list -droute_time_limit $seconds
}

# Repair setup and hold on extracted wires
# Each round routes the touched nets again and is kept only if it gained.
proc repair_on_extracted_wires {rules setup_margin hold_margin} {
  repair_routed_timing \
    -rounds 3 \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -top_routing_layer Metal5]
}

# Extract the routed wires and hand them to the timer at once
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
