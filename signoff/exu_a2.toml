include = ["signoff/exu.limits.toml", "signoff/exu_common.toml"]
name = "exu-a2"
design = "$a2_dir/design.json"

# Folder of revision A2's sources and layout, which make a2-src and
# make a2-layout fill
[vars]
a2_dir = "build/a2"

[files]
synth = "$a2_dir/synth/exu_synth.v"
def = "$a2_dir/flow/final.def"
gds = "$a2_dir/flow/final.gds"

# Metal-only change of revision A1
# A2 rewires further spares of the ring's clusters in their places, so the
# layout keeps A1's cells, places, pins, outline, ports and clock tree, which
# are A0's. The new flops' clock pins were on ring_clk leaves from the start.
[frozen]
start = "build/a1/flow/final.def"
keep = ["base_layers", "placement", "pins", "outline", "ports", "clock_tree"]
reason = "revision A2 rewires spare flops and inverters of the ring's spare clusters in their places for a registered status strobe, on top of revision A1"

# Own checks
[[fault]]
name = "moved_spare"
build = "python3 checks/faults/move_spare.py build/a2/flow/final.gds build/a2/flow/final.def build/a2/flow/final.gds"
command = "make a2-xor"
says = "XOR FAIL: Activ.drawing (1/0)"
needs = ["build/flow/final.gds", "build/a2/flow/final.gds", "build/a2/flow/final.def"]
