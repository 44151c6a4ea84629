# Status load at a late core reset, revision A2

RESET_WINDOW_DIR ?= $(GLS_DIR)/a2/reset_window
RESET_WINDOW_JOBS := 6
RESET_PATHS_THREADS := 3
RESET_WINDOW_PHASES := 64
RESET_WINDOW_LEADS_slow := 1500:5500:25
RESET_WINDOW_LEADS_fast := 300:2500:25
RESET_WINDOW_CORNERS := slow fast

# Lead times from core_rst_n at each corner, with and without sign-off's
# margins, on the SDF views' extraction
$(RESET_WINDOW_DIR)/paths/status_reset_paths_%.tsv: $(GLS_DIR)/a2/sdf/exu.spef gls/status_reset_paths.tcl flow/config.tcl \
  $(SDC_FILES)
	mkdir -p $(@D)
	RESET_PATHS_CORNER=$* RESET_PATHS_DIR=$(@D) RESET_PATHS_SPEF=$< RESET_PATHS_THREADS=$(RESET_PATHS_THREADS) \
	  FLOW_DIR=$(A2_FLOW_DIR) $(OPENROAD) -no_splash -exit gls/status_reset_paths.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; exit 1; }
	@grep -q '^reset-paths: wrote' $(@D)/$*.log || { echo "reset-paths: no path table in $(@D)/$*.log"; exit 1; }

a2-reset-window-timing: $(foreach corner,$(GLS_CORNERS),$(RESET_WINDOW_DIR)/paths/status_reset_paths_$(corner).tsv) \
  gls/reset_window.py
	python3 gls/reset_window.py timing --paths $(RESET_WINDOW_DIR)/paths --out $(RESET_WINDOW_DIR)

# One corner's sweep of the reset's lead and the clocks' phase: $(1) corner,
# $(2) folder, $(3) leads, $(4) folder of the harness, $(5) SDF, $(6) further options
reset_window_sdf = $(GLS_DIR)/a2/sdf/exu_$(GLS_VIEW_$(1))_sim.sdf
reset_window_sweep = python3 gls/reset_window.py sweep --corner $(1) --netlist $(A2_FLOW_DIR)/final.v --sdf $(5) \
  --drive-ns $$(python3 gls/points.py --drive --ports $(GLS_DIR)/a2/sdf/exu_$(GLS_VIEW_$(1))_ports.txt) \
  --leads $(3) --phases $(RESET_WINDOW_PHASES) --points-per-run 120 --jobs $(RESET_WINDOW_JOBS) --watchdog-us 300 \
  --harness $(4)/harness/exempt_harness.sv --simulate "$(GLS_SIM)" --out $(2) $(6)

# Both corners run, and the target fails if either fails
a2-reset-window: a2-reset-window-timing a2-sdf gls/reset_window.py gls/reset_window_tb.sv gls/status_sweep.py \
  $(GLS_HARNESS)
	$(call gls_harness,a2,$(RESET_WINDOW_DIR)/bench,exu_reset_window_tb)
	@failed=0; \
	$(foreach corner,$(RESET_WINDOW_CORNERS),start=$$(date +%s); \
	  $(call reset_window_sweep,$(corner),$(RESET_WINDOW_DIR)/$(corner),$(RESET_WINDOW_LEADS_$(corner)),\
	    $(RESET_WINDOW_DIR)/bench,$(call reset_window_sdf,$(corner))) \
	  || failed=$$((failed + 1)); \
	  echo "reset-window: $(corner) sweep in $$(( $$(date +%s) - start )) s"; ) \
	cat $(RESET_WINDOW_DIR)/window.txt $(foreach corner,$(RESET_WINDOW_CORNERS),$(RESET_WINDOW_DIR)/$(corner)/summary.txt) \
	  > $(RESET_WINDOW_DIR)/summary.txt; \
	echo "reset-window: summary in $(RESET_WINDOW_DIR)/summary.txt, tables in $(RESET_WINDOW_DIR)/*/reset_window.tsv"; \
	test $$failed -eq 0

# Bad input: the strobe held low, so that every point is void
a2-reset-window-bad: a2-sdf gls/reset_window.py gls/reset_window_tb.sv gls/status_sweep.py $(GLS_HARNESS)
	$(call gls_harness,a2,$(RESET_WINDOW_DIR)/bad,exu_reset_window_tb)
	$(call reset_window_sweep,slow,$(RESET_WINDOW_DIR)/bad/slow,3000:3100:50,$(RESET_WINDOW_DIR)/bad,\
	  $(call reset_window_sdf,slow),--strobe-low)

# Sensitivity: the strobe's clear made 1 ns later in a copy of the fast SDF
# opens a window, and the sweep must see a reloaded word in it
a2-reset-window-late-strobe: a2-sdf gls/reset_window.py gls/reset_window_tb.sv gls/status_sweep.py $(GLS_HARNESS)
	$(call gls_harness,a2,$(RESET_WINDOW_DIR)/late_strobe,exu_reset_window_tb)
	python3 gls/reset_window.py late-strobe --netlist $(A2_FLOW_DIR)/final.v --sdf $(call reset_window_sdf,fast) \
	  --delay-ns 1.0 --out $(RESET_WINDOW_DIR)/late_strobe/exu_fast_1p32V_m40C_sim.sdf
	$(call reset_window_sweep,fast,$(RESET_WINDOW_DIR)/late_strobe/fast,1500:3000:25,$(RESET_WINDOW_DIR)/late_strobe,\
	  $(RESET_WINDOW_DIR)/late_strobe/exu_fast_1p32V_m40C_sim.sdf,--expect-reload)

.PHONY: a2-reset-window a2-reset-window-timing a2-reset-window-bad a2-reset-window-late-strobe
