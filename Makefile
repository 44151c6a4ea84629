# Aalborg-EXU build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := exu
DESIGN := design.json
BUILD := build
THREADS := 4
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/exu_synth.v

# Equivalence, on the synthesized netlist unless another is named
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

# Early sign-off, on the synthesized netlist unless a layout is named
EARLY_INPUT ?= $(SYNTH_NETLIST)
EARLY_DIR := $(BUILD)/signoff/early

# Layout
FLOW_DIR := $(BUILD)/flow
FLOW_SDC := constraints/flow.sdc
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC)
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(SDC_FILES)
OPENROAD ?= openroad

.PHONY: all synth early clean-synth

all: synth

synth: $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run signoff/exu.toml -j $(THREADS) --early $(EARLY_INPUT) --out $(EARLY_DIR)

clean-synth:
	rm -rf $(SYNTH_DIR)

# Floorplan, pins, grid and scan flops
$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
  flow/canyons.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl tests/cases/a2_pins.txt
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

# Global placement, spare cells and scan chains
$(FLOW_DIR)/3_1_gplace.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/gplace.tcl flow/ties.tcl \
  flow/spares.tcl flow/scan_stitch.tcl
	$(FLOW_ENV) $(PNR_RUN) flow/gplace.tcl 2>&1 | tee $(FLOW_DIR)/gplace.log

# Repair, detailed placement and timing
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_gplace.odb $(FLOW_COMMON) flow/place.tcl
	$(FLOW_ENV) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

# Global route
$(FLOW_DIR)/4_groute.odb: $(FLOW_DIR)/3_place.odb $(FLOW_COMMON) flow/groute.tcl flow/adjustments.tcl \
  flow/canyons.tcl flow/overflow.tcl
	$(FLOW_ENV) $(PNR_RUN) flow/groute.tcl 2>&1 | tee $(FLOW_DIR)/groute.log

# Layout and congestion pictures, drawn in a window that is never shown
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/4_groute.odb flow/config.tcl flow/pictures.tcl
	rm -f $(FLOW_DIR)/placed.png $(FLOW_DIR)/placed_congestion.png
	FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$(FLOW_DIR)/placed.def QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -gui -no_splash -threads 6 flow/pictures.tcl 2>&1 | tee $(FLOW_DIR)/pictures.log
	test -f $(FLOW_DIR)/placed.png -a -f $(FLOW_DIR)/placed_congestion.png

floorplan: $(FLOW_DIR)/2_floorplan.odb
gplace: $(FLOW_DIR)/3_1_gplace.odb
place: $(FLOW_DIR)/3_place.odb
groute: $(FLOW_DIR)/4_groute.odb $(FLOW_DIR)/placed.png
	@grep -A9 'Final congestion report' $(FLOW_DIR)/groute.log
	python3 flow/canyon_demand.py --log $(FLOW_DIR)/floorplan.log --guide $(FLOW_DIR)/placed.guide

# Floorplan and scan targets, on the placed design
layout-check: $(FLOW_DIR)/3_place.odb checks/layout_targets.tcl flow/canyons.tcl
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/placed.def CHECK_LEGAL=1 \
	  $(OPENROAD) -no_splash -threads 6 -exit checks/layout_targets.tcl 2>&1 | tee $(FLOW_DIR)/check.log

# The same targets after global placement only, for CI
layout-ci: $(FLOW_DIR)/3_1_gplace.odb checks/layout_targets.tcl flow/canyons.tcl
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/3_1_gplace.def CHECK_LEGAL=0 \
	  $(OPENROAD) -no_splash -threads 6 -exit checks/layout_targets.tcl 2>&1 | tee $(FLOW_DIR)/check_gplace.log

clean-flow:
	rm -rf $(FLOW_DIR)

.PHONY: floorplan gplace place groute layout-check layout-ci clean-flow

# Continuous integration
CI_DIR := $(BUILD)/signoff/ci
CI_CHECKS := lock,design,bench,coverage,mutants

ci-signoff:
	signoff run signoff/exu.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)

# The placed netlist and DEF come with the database
$(FLOW_DIR)/3_1_gplace.v $(FLOW_DIR)/3_1_gplace.def: $(FLOW_DIR)/3_1_gplace.odb ;

ci-equiv: $(FLOW_DIR)/3_1_gplace.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/3_1_gplace.v

ci-early: $(FLOW_DIR)/3_1_gplace.odb
	$(MAKE) --no-print-directory early EARLY_INPUT=$(FLOW_DIR)/3_1_gplace.def

CI_STEPS := ci-signoff layout-ci ci-equiv ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-signoff ci-equiv ci-early

# Clock trees, and setup and hold repair at both corners
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/3_place.odb $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl \
  flow/adjustments.tcl flow/canyons.tcl flow/overflow.tcl
	$(FLOW_ENV) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log

# Global and detailed route
# The deadline ends a detailed route that cannot close, and the stage fails.
ROUTE_DEADLINE_S ?= 10800
ROUTE_ALLOW_CONGESTION ?= 0
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb $(FLOW_COMMON) flow/corners.tcl flow/route.tcl \
  flow/adjustments.tcl flow/canyons.tcl flow/overflow.tcl
	$(FLOW_ENV) ROUTE_ALLOW_CONGESTION=$(ROUTE_ALLOW_CONGESTION) \
	  timeout $(ROUTE_DEADLINE_S) $(PNR_RUN) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log
$(FLOW_DIR)/routed.def: $(FLOW_DIR)/6_route.odb ;

# Fill, final DEF and netlist
$(FLOW_DIR)/final.def: $(FLOW_DIR)/6_route.odb $(FLOW_COMMON) flow/finish.tcl
	$(FLOW_ENV) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log
$(FLOW_DIR)/final.v $(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.def ;

# Parasitics and timing of the final layout
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/6_final.odb $(FLOW_COMMON) flow/corners.tcl flow/extract.tcl
	$(FLOW_ENV) $(PNR_RUN) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/extract.log

# Merged GDS, then density fill
$(FLOW_DIR)/final_nofill.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	klayout -b -r flow/stream_gds.py -rd top=$(TOP) -rd def_file=$< -rd gds_file=$@ \
	  -rd macros="$(MACROS)" > $(FLOW_DIR)/stream.log 2>&1 || { tail -5 $(FLOW_DIR)/stream.log; exit 1; }
	@grep '^stream:' $(FLOW_DIR)/stream.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_nofill.gds flow/fill.py flow/config.tcl
	klayout -b -r flow/fill.py -rd gds_in=$< -rd gds_out=$@ -rd config=flow/config.tcl \
	  > $(FLOW_DIR)/fill.log 2>&1 || { tail -5 $(FLOW_DIR)/fill.log; exit 1; }
	@grep '^fill:' $(FLOW_DIR)/fill.log

# Picture of the routed layout
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/final_picture.tcl
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 6 -exit flow/final_picture.tcl 2>&1 | tee $(FLOW_DIR)/final_picture.log

# Overview picture for the README, committed with this rule as its generator
doc/layout.png: $(FLOW_DIR)/final.def flow/final_picture.tcl
	FLOW_DIR=$(FLOW_DIR) OVERVIEW_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads 6 -exit flow/final_picture.tcl 2>&1 | tee $(FLOW_DIR)/overview_picture.log

# Congestion picture of the placement's global route for the README, made
# by flow/pictures.tcl in make groute
doc/congestion.png: $(FLOW_DIR)/placed.png
	cp $(FLOW_DIR)/placed_congestion.png $@

# Abstract and timing models for the top level, one session a corner
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LEF := $(FLOW_DIR)/$(TOP).lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/$(TOP)_$(corner).lib)

$(VIEW_LEF): $(FLOW_DIR)/6_final.odb flow/config.tcl flow/views.tcl
	rm -f $@
	FLOW_DIR=$(FLOW_DIR) VIEW=lef VIEW_THREADS=$(THREADS) \
	  $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_lef.log
	test -s $@

$(VIEW_LIBS): $(FLOW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/6_final.odb flow/config.tcl flow/views.tcl $(SDC_FILES)
	rm -f $@
	FLOW_DIR=$(FLOW_DIR) VIEW=$* VIEW_THREADS=$(THREADS) \
	  $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log
	test -s $@

cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
finish: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
views: $(VIEW_LEF) $(VIEW_LIBS)
layout: gds $(FLOW_DIR)/final.spef views

.PHONY: cts route finish gds views layout

# Own checks
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 2
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addsuffix .v,$(MACROS)))
CLOCK_GATE_MODEL := tb/sg13g2_slgcp_1.v

# Placed netlist, written from the DEF where the layout left none
PLACED_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/placed.v) $(FLOW_DIR)/placed.def)
CHECK_NETLIST := $(CHECKS_DIR)/$(subst .,_,$(notdir $(PLACED_NETLIST))).v

$(CHECK_NETLIST): $(PLACED_NETLIST) checks/def_netlist.tcl
	mkdir -p $(CHECKS_DIR)
	$(if $(filter %.def,$<),CHECK_DEF=$< CHECK_NETLIST=$@ \
	  $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/def_netlist.tcl,cp $< $@)

# Scan shift through every chain
scan-check: $(CHECK_NETLIST) checks/scan_shift.py checks/scan_shift_tb.sv $(CLOCK_GATE_MODEL)
	mkdir -p $(CHECKS_DIR)/scan
	python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan \
	  --jobs $(CHECK_THREADS) 2>&1 | tee $(CHECKS_DIR)/scan/check.log

OWN_CHECKS := scan-check reset-check reset-check-netlist layout-check reset-arrival skew-window \
  skew-window-bad-sync skew-window-bad-enable status-reset status-reset-bad-sync imem-reads imem-reads-bad \
  control-window control-window-bad control-window-released core-reset-ring-stopped \
  core-reset-ring-stopped-released tieoffs pins-check overflow-check overflow-check-released

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$check FAIL"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: scan-check reset-check reset-check-netlist own-checks

# Whole sign-off from the RTL to GDS
# Every step runs even after one fails, and the target fails at the end. The
# final netlist is also proved equal to its RTL with the equivalence check,
# whose proof, unlike sign-off's rtl check, rests on no random cycles.
SIGNOFF_DIR := $(BUILD)/signoff/exu
SIGNOFF_THREADS := 8
SIGNOFF_STEPS := signoff-exu equiv-final own-checks

signoff-exu: power-sources-check bench-src
	signoff run signoff/exu.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS)

equiv-final: $(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/final.v EQUIV_RUN_NAME=equiv_final

signoff: layout bench-src
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAIL"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff signoff-exu equiv-final

# The layout's results against another build of them, byte for byte
COMPARE_FILES := synth/exu_synth.v flow/final.def flow/final.gds flow/final.v flow/final.spef flow/exu.lef

compare:
	@if [ -z "$(COMPARE_BUILD)" ]; then echo "compare: FAIL, COMPARE_BUILD names no build"; exit 1; fi
	@failed=0; \
	for file in $(COMPARE_FILES); do \
	  if cmp -s $(BUILD)/$$file $(COMPARE_BUILD)/$$file; then \
	    echo "compare: same     $$(sha256sum $(BUILD)/$$file | cut -c1-16)  $$file"; \
	  else \
	    echo "compare: DIFFERS  $$file"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "compare: FAIL, $$failed files differ from $(COMPARE_BUILD)"; exit 1; fi; \
	echo "compare: PASS, $(words $(COMPARE_FILES)) files equal those of $(COMPARE_BUILD)"

.PHONY: compare

# The bench reads the patched sources that design.json names
bench ci-signoff: bench-src

# Power by group from the sign-off run's power instances, and clock gating
# by unit from the final netlist
POWER_GROUPS_OUT := $(BUILD)/power_groups.rst

power-groups: checks/power_groups.py
	python3 checks/power_groups.py --instances $(SIGNOFF_DIR)/power/instances.tsv --netlist $(FLOW_DIR)/final.v \
	  --name B0 --out $(POWER_GROUPS_OUT)

.PHONY: power-groups

include tb/bench.mk
include eco/eco.mk
include handoff.mk
include tools/tools.mk
include tools/gls.mk
include checks/skew_window.mk
include checks/own_tests.mk
include checks/control_window.mk
include checks/core_reset_ring_stopped.mk
include checks/overflow.mk
include gls/gls.mk
include gls/reset_window.mk
include flow/tieoffs.mk
include flow/b0.mk
include checks/bench_matrix.mk
