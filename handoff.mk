# Hand-off views, feed points and reset arrival

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS := 3
HANDOFF_MODES := func func122 shift
SPARE_MAP := doc/spare_cells.csv

# HANDOFF_UNSIGNED=1 hands off a revision whose sign-off failed, marked as
# not signed off in its summary
HANDOFF_UNSIGNED ?=
HANDOFF_OPTIONS := $(if $(HANDOFF_UNSIGNED),--unsigned)

# SDF views at slow and fast, as timing writes them and with the SRAM checks
# mapped for the kit's model, and the flops whose timing checks are off
HANDOFF_SDF := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(BUILD)/gls/b0/sdf/exu_$(corner).sdf \
  $(BUILD)/gls/b0/sdf/exu_$(corner)_sim.sdf) gls/exempt.txt

# Spare-cell map of the layout in FLOW_DIR, with its page and picture
# The layout is read as it stands and is not a prerequisite, so that a stale
# layout is never rebuilt from here.
spare-map: flow/spare_map.py
	python3 flow/spare_map.py --flow-dir $(FLOW_DIR) --revision B0 \
	  --csv $(SPARE_MAP) --rst doc/spare_cells.rst --png doc/spare_cells.png

.PHONY: spare-map

# Hand-off folder
# The folder is filled in a staging folder and moved into place only when
# every input is present and every step has passed. The layout, views and
# sign-off report are taken as built, never rebuilt from here: make layout,
# make sdf and make signoff come first.
handoff: flow/handoff.py flow/write_sdc.tcl
	@echo "handoff: revision B0 from $(FLOW_DIR)"
	python3 flow/handoff.py --revision B0 --flow-dir $(FLOW_DIR) --signoff-dir $(SIGNOFF_DIR) \
	  --spare-map $(SPARE_MAP) $(addprefix --extra ,$(HANDOFF_SDF)) $(HANDOFF_OPTIONS)
	rm -rf $(HANDOFF_DIR)/B0.stage $(HANDOFF_DIR)/logs/B0
	mkdir -p $(HANDOFF_DIR)/B0.stage $(HANDOFF_DIR)/logs/B0
	@for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF_DIR)/B0.stage/$(TOP)_$$mode.sdc; \
	  log=$(HANDOFF_DIR)/logs/B0/write_sdc_$$mode.log; \
	  echo "handoff: writing $$sdc"; \
	  FLOW_DIR=$(FLOW_DIR) SDC_IN=constraints/$$mode.sdc SDC_OUT=$$sdc SDC_THREADS=$(HANDOFF_THREADS) \
	    $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/write_sdc.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "handoff: FAIL, see $$log"; exit 1; }; \
	  FLOW_DIR=$(FLOW_DIR) SDC_IN=$$sdc SDC_THREADS=$(HANDOFF_THREADS) \
	    $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/write_sdc.tcl > $$log.reread 2>&1 \
	    || { tail -5 $$log.reread; echo "handoff: FAIL, see $$log.reread"; exit 1; }; \
	  written=$$(grep '^write_sdc: worst' $$log || true); \
	  reread=$$(grep '^write_sdc: worst' $$log.reread || true); \
	  if [ $$(echo "$$written" | grep -c .) -ne 2 ] || [ "$$written" != "$$reread" ]; then \
	    echo "handoff: FAIL, $$sdc does not time as constraints/$$mode.sdc does"; \
	    echo "$$written"; echo "$$reread"; exit 1; fi; \
	  echo "$$written" | sed "s/^write_sdc:/handoff: $(TOP)_$$mode.sdc read back,/"; \
	done
	python3 flow/handoff.py --revision B0 --flow-dir $(FLOW_DIR) --signoff-dir $(SIGNOFF_DIR) \
	  --spare-map $(SPARE_MAP) $(addprefix --extra ,$(HANDOFF_SDF)) $(HANDOFF_OPTIONS) --stage $(HANDOFF_DIR)/B0.stage
	rm -rf $(HANDOFF_DIR)/B0
	mv $(HANDOFF_DIR)/B0.stage $(HANDOFF_DIR)/B0
	@echo "handoff: revision B0 in $(HANDOFF_DIR)/B0"

# IR feed points of the sign-off configuration, from the final DEF
# The DEF is read as it stands. It is not a prerequisite, so that a stale
# layout is never rebuilt from here.
POWER_DEF ?= $(FLOW_DIR)/final.def
POWER_TOML ?= signoff/exu_common.toml

power-sources:
	python3 flow/power_sources.py --def $(POWER_DEF) --toml $(POWER_TOML)

power-sources-check:
	python3 flow/power_sources.py --check --def $(POWER_DEF) --toml $(POWER_TOML)

# Reset arrival at the clear pins, design review rows R2-1 and R2-2
# One session a corner and mode, on revision A0 unless RESET_ARRIVAL_FLOW
# names another layout folder. The bound is one period of the mode's clock;
# RESET_SPREAD_BOUND_NS replaces it.
RESET_ARRIVAL_DIR := $(CHECKS_DIR)/reset_arrival
RESET_ARRIVAL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
RESET_ARRIVAL_MODES := func func122
RESET_ARRIVAL_FLOW ?= $(FLOW_DIR)
RESET_EXTRA_SINKS ?=

reset-arrival: checks/reset_arrival.tcl
	mkdir -p $(RESET_ARRIVAL_DIR)
	@failed=0; \
	for mode in $(RESET_ARRIVAL_MODES); do \
	for corner in $(RESET_ARRIVAL_CORNERS); do \
	  if ! FLOW_DIR=$(RESET_ARRIVAL_FLOW) RESET_CORNER=$$corner RESET_MODE=$$mode RESET_EXTRA_SINKS=$(RESET_EXTRA_SINKS) \
	      RESET_REPORT=$(RESET_ARRIVAL_DIR)/$${mode}_$$corner.rpt \
	      RESET_THREADS=$(HANDOFF_THREADS) $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit \
	      checks/reset_arrival.tcl > $(RESET_ARRIVAL_DIR)/$${mode}_$$corner.log 2>&1; then \
	    failed=$$((failed + 1)); fi; \
	  grep -E '^(reset-arrival|RESET-ARRIVAL)' $(RESET_ARRIVAL_DIR)/$${mode}_$$corner.log \
	    || { tail -5 $(RESET_ARRIVAL_DIR)/$${mode}_$$corner.log; failed=$$((failed + 1)); }; \
	done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset-arrival: FAIL, see $(RESET_ARRIVAL_DIR)"; exit 1; fi; \
	echo "reset-arrival: PASS in $(RESET_ARRIVAL_MODES) at $(RESET_ARRIVAL_CORNERS)"

.PHONY: handoff power-sources power-sources-check reset-arrival
