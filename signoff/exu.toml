include = ["signoff/exu.limits.toml", "signoff/exu_common.toml"]
design = "design.json"

[files]
synth = "build/synth/exu_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Own checks
[[fault]]
name = "unreset_bvalid"
patch = "checks/faults/unreset_bvalid.patch"
command = "make reset-check"
says = "RESET-X FAIL"

[[fault]]
name = "cut_scan_link"
build = "python3 checks/faults/cut_scan_link.py build/flow/placed.def build/flow/placed.v"
command = "make scan-check"
says = "chain 3 FAIL, pattern never seen"
needs = ["build/flow/placed.def"]
