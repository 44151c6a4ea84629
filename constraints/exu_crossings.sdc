# exu clock-domain crossings and reset inputs

# Every bound below is 8.68 ns in every mode and at both speed grades: one
# core_clk period of the 115.2 MHz grade, and 0.54 ns more than one period
# of the 122.88 MHz grade. It is safe at both, because a word or a toggle
# that arrives within it is settled before the receiving side acts on it.
# That side acts at least two edges of its own clock after it captures the
# toggle: the core loads the control word on the edge after the second
# synchronizer stage, 17.36 ns after the first capture at 115.2 MHz and
# 16.28 ns at 122.88 MHz, and the ring loads the status word alike, 80 ns
# after at ring_clk's 40 ns.
set crossing_bound 8.68

# Toggle synchronizers
# Bound the path into the first stage of every exu_sync and drop its hold
# check, because the toggle comes from the other clock at any phase.
set sync_inputs [get_pins -hierarchical *_sync.meta*/D]
set_max_delay -ignore_clock_latency $crossing_bound -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Control word, ring_clk to core_clk
# Bound the held control word into the core and drop its hold check. It is
# loaded with its toggle and stays still until the core acknowledges it.
set control_words [get_cells -hierarchical *.control_hold_*]
set_max_delay -ignore_clock_latency $crossing_bound -from $control_words -to [get_clocks core_clk]
set_false_path -hold -from $control_words -to [get_clocks core_clk]

# Status word, core_clk to ring_clk
# Bound the held status word into the ring and drop its hold check. It is
# loaded with its toggle and stays still until the ring acknowledges it.
set status_words [get_cells -hierarchical *.status_hold_*]
set_max_delay -ignore_clock_latency $crossing_bound -from $status_words -to [get_clocks ring_clk]
set_false_path -hold -from $status_words -to [get_clocks ring_clk]

# Reset inputs
# Bound both resets and drop their hold checks, because each is asserted at
# any time and released through exu_reset_sync in the clock that it resets.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
set_false_path -hold -from $reset_ports
