# exu functional mode at the 122.88 MHz speed grade
# The same block as in func.sdc at a shorter core_clk period. The
# environment, the port budgets by interface and the crossings are those of
# the 115.2 MHz grade; only the clock and the scan budgets that follow it
# change. Sign-off and the hand-off read this file; synthesis and layout
# read flow.sdc, which sources func.sdc.
set core_period 8.138

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ring_clk
# The ring clock is asynchronous to core_clk. Its crossings are bounded in
# exu_crossings.sdc rather than cut by clock groups.
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Hold the scan pins off
# Functional use ties scan_en and scan_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/exu_environment.sdc

# AXI4 slave
port_budget $core_outside 3.9 [get_ports s_axi_*]

# AXI4-Stream input and output
port_budget $core_outside 4.7 [get_ports {s_axis_* m_axis_*}]

# Register ring
port_budget $ring_outside 14.0 [get_ports {ring_din* ring_shift ring_capture ring_update ring_dout*}]

# Scan chains 0 to 6
port_budget $core_outside [expr {0.25 * $core_period}] [get_ports $core_scan_ports]

# Scan chain 7
port_budget $ring_outside [expr {0.25 * 40.0}] [get_ports $ring_scan_ports]

# Scan enable and test mode, read in both domains
port_budget $core_outside [expr {0.25 * $core_period}] [get_ports {scan_en scan_mode}]
port_budget $ring_outside [expr {0.25 * 40.0}] [get_ports {scan_en scan_mode}] -add_delay

source constraints/exu_crossings.sdc
