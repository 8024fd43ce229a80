# Crossings between core_clk and ring_clk

# Bound every crossing by one functional core period, in shift too
set crossing_delay 7.14

# Find the register data pins of one clock that a start point reaches
proc captured_by {starts clock} {
  set captures {}
  foreach pin [all_registers -clock $clock -data_pins] {
    lappend captures [get_full_name $pin]
  }
  set ends {}
  foreach pin [get_fanout -from $starts -endpoints_only] {
    if {[get_full_name $pin] in $captures} {
      lappend ends $pin
    }
  }
  return $ends
}

foreach {from_clock to_clock} {ring_clk core_clk core_clk ring_clk} {
  set toggles {}
  set words {}
  foreach pin [captured_by [all_registers -clock $from_clock -output_pins] $to_clock] {
    if {[string match *stage1* [get_full_name $pin]]} {
      lappend toggles $pin
    } else {
      lappend words $pin
    }
  }

  if {[llength $toggles]} {
    # Toggles into two-flop synchronizers are asynchronous, so bound them instead of timing them
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $from_clock] -to $toggles
    # Asynchronous toggles have no hold relation to the capturing clock
    set_false_path -hold -from [get_clocks $from_clock] -to $toggles
  }

  if {[llength $words]} {
    # Held words stay stable until their synchronized toggle enables the capture, so the bound only limits their skew
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $from_clock] -to $words
    # Held words are captured cycles after they settle, so they have no hold relation to the capturing clock
    set_false_path -hold -from [get_clocks $from_clock] -to $words
  }
}
