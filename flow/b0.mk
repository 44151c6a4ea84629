# Revision B0's boundary against revision A2

A2_LEF ?= $(BUILD)/r15/build/a2/flow/exu.lef
A2_PINS := tests/cases/a2_pins.txt

# Compare B0's abstract, pin by pin and with its outline, with A2's
# The abstract is no prerequisite, so that this target never runs the
# layout. A missing one fails here.
pins-check: checks/pins_compare.py $(A2_PINS)
	python3 checks/pins_compare.py --lef $(VIEW_LEF) --reference $(A2_PINS)

# Write A2's pin list from the abstract of a release-1.5 build of A2
a2-pins: checks/pins_compare.py
	python3 checks/pins_compare.py --lef $(A2_LEF) --write $(A2_PINS)

.PHONY: pins-check a2-pins
