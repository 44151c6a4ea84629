include = ["signoff/exu.limits.toml", "signoff/exu_common.toml"]
design = "design.json"

# Workload power at typical, in func122 with the workload and window of
# [power], the revision B0 budget
[[goal]]
figure = "power_mw"
max = 24.0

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
