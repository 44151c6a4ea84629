# exu: limits from the block implementation specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the estimate of about 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "func122"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Faster speed grade: 122.88 MHz, 2,560 cycles per 48 kHz sample
[[timing.clock]]
name = ["core_clk"]
modes = ["func122"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Uncertainty of any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Functional port budgets by interface, the same at both speed grades
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "func122"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "func122"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "func122"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

# Scan ports in every mode, a quarter of their clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: two multiply-accumulates per cycle, 4,800 per 48 kHz sample
[[goal]]
figure = "bench_macs_per_sample"
min = 4800

# Outline from RTL freeze: 47% utilization of the rows before spare cells, at
# the standard-cell area of the first signed-off layout
[[goal]]
figure = "die_area_um2"
max = 2367000

# Corners: slow (1.08 V, 125 C), typical and fast, each timed with the
# standard-cell Liberty of the process kit itself, the revision that
# synthesis, layout and the hand-off views read
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
