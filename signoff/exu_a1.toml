include = ["signoff/exu.limits.toml", "signoff/exu_common.toml"]
name = "exu-a1"
design = "$a1_dir/design.json"

# Folder of revision A1's sources and layout, which make a1-src and
# make a1-layout fill
[vars]
a1_dir = "build/a1"

[files]
synth = "$a1_dir/synth/exu_synth.v"
def = "$a1_dir/flow/final.def"
gds = "$a1_dir/flow/final.gds"

# Metal-only change of revision A0
# Spare cells are rewired in place and nothing below Metal1 moves, so the
# layout keeps A0's cells, places, pins, outline, ports and clock tree. The
# spares need no exception: rewiring them changes none of these, and an
# exception that matches no change fails.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "pins", "outline", "ports", "clock_tree"]
reason = "revision A1 rewires spare gates and flops of A0's spare clusters for round half to even and the saturation flags, in their places"

# Own checks
[[fault]]
name = "moved_spare"
build = "python3 checks/faults/move_spare.py build/a1/flow/final.gds build/a1/flow/final.def build/a1/flow/final.gds"
command = "make xor"
says = "XOR FAIL: Activ.drawing (1/0)"
needs = ["build/flow/final.gds", "build/a1/flow/final.gds", "build/a1/flow/final.def"]
