# Status and control words at a late reset, swept with delays

STATUS_SWEEP_JOBS := 8
STATUS_SWEEP_LEADS := -1000:38950:50
STATUS_SWEEP_PHASES := 16
STATUS_SWEEP_CORNERS := slow fast
STATUS_SWEEP_DIR := $(GLS_DIR)/b0/status_sweep

# Revision A2 as release 1.5 builds it
A2_SWEEP_DIR := $(GLS_DIR)/a2/status_sweep
A2_NETLIST := $(R15_DIR)/build/a2/flow/final.v
A2_SDF := $(R15_DIR)/build/gls/a2/sdf
A2_EXEMPT := $(R15_DIR)/gls/exempt.txt
A2_SDF_FILES := $(foreach corner,$(GLS_CORNERS),$(A2_SDF)/exu_$(corner)_sim.sdf $(A2_SDF)/exu_$(corner)_ports.txt)

# The leads at which release 1.5's timing of A2's SDF has the cleared strobe
# reach some bits of ring_status_q before the edge and others after it: every
# bit loads below the first figure and holds from the second
A2_BAND_slow := 2598:3968
A2_BAND_fast := 992:1546

$(A2_NETLIST) $(A2_SDF_FILES): | r15-src
	$(MAKE) -C $(R15_DIR) a2-sdf

# B0 is swept on the copy without SCD checks, A2 on release 1.5's SDF
SWEEP_SDF_B0 := func
SWEEP_SDF_A2 := sim

# One corner's sweep: $(1) revision, $(2) corner, $(3) netlist, $(4) SDF
# folder, $(5) harness folder, $(6) exemption list, $(7) further options
status_sweep = python3 gls/status_sweep.py --revision $(1) --corner $(2) --netlist $(3) \
  --sdf $(4)/exu_$(GLS_VIEW_$(2))_$(SWEEP_SDF_$(1)).sdf --ports $(4)/exu_$(GLS_VIEW_$(2))_ports.txt \
  --exempt $(6) --harness $(5)/harness/exempt_harness.sv --tables $(5)/harness \
  --jobs $(STATUS_SWEEP_JOBS) --simulate "$(GLS_SIM)" --out $(5)/$(2) $(7)

# Both corners run, and the target fails if either fails
b0-status-sweep: sdf gls/status_sweep.py gls/status_sweep_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(STATUS_SWEEP_DIR),exu_status_sweep_tb,$(GLS_NETLIST),gls/exempt.txt)
	@failed=0; \
	$(foreach corner,$(STATUS_SWEEP_CORNERS),start=$$(date +%s); \
	  $(call status_sweep,B0,$(corner),$(GLS_NETLIST),$(GLS_SDF),$(STATUS_SWEEP_DIR),gls/exempt.txt,\
	    --leads=$(STATUS_SWEEP_LEADS) --phases $(STATUS_SWEEP_PHASES)) \
	  || failed=$$((failed + 1)); \
	  echo "status-sweep: B0 $(corner) in $$(( $$(date +%s) - start )) s"; ) \
	cat $(foreach corner,$(STATUS_SWEEP_CORNERS),$(STATUS_SWEEP_DIR)/$(corner)/summary.txt) > $(STATUS_SWEEP_DIR)/summary.txt; \
	echo "status-sweep: tables in $(STATUS_SWEEP_DIR)/*/status_sweep.tsv"; \
	test $$failed -eq 0

# The same sweep on A2, which must still show its band at both corners
a2-status-sweep: $(A2_NETLIST) $(A2_SDF_FILES) gls/status_sweep.py gls/status_sweep_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(A2_SWEEP_DIR),exu_status_sweep_tb,$(A2_NETLIST),$(A2_EXEMPT))
	@shown=0; \
	$(foreach corner,$(STATUS_SWEEP_CORNERS),start=$$(date +%s); \
	  $(call status_sweep,A2,$(corner),$(A2_NETLIST),$(A2_SDF),$(A2_SWEEP_DIR),$(A2_EXEMPT),\
	    --leads=$(STATUS_SWEEP_LEADS) --phases $(STATUS_SWEEP_PHASES) --expect-band $(A2_BAND_$(corner))) \
	  && shown=$$((shown + 1)); \
	  echo "status-sweep: A2 $(corner) in $$(( $$(date +%s) - start )) s"; ) \
	cat $(foreach corner,$(STATUS_SWEEP_CORNERS),$(A2_SWEEP_DIR)/$(corner)/summary.txt) > $(A2_SWEEP_DIR)/summary.txt; \
	if [ $$shown -eq $(words $(STATUS_SWEEP_CORNERS)) ]; then \
	  echo "a2-status-sweep: PASS, A2 still loads bad words inside its band at each corner ($(STATUS_SWEEP_CORNERS)), so the sweep sees the fault that B0 removes"; \
	else echo "a2-status-sweep: FAIL, A2's band was not shown at every corner"; exit 1; fi

# Bad input: the strobe held low, so that every point is void
b0-status-sweep-void: sdf gls/status_sweep.py gls/status_sweep_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(GLS_DIR)/bad_sweep_void,exu_status_sweep_tb,$(GLS_NETLIST),gls/exempt.txt)
	$(call status_sweep,B0,slow,$(GLS_NETLIST),$(GLS_SDF),$(GLS_DIR)/bad_sweep_void,gls/exempt.txt,\
	  --leads=0:1000:50 --phases 8 --partial --strobe-low)

# Bad input: the wire into the strobe's clear made 4 ns later in a copy of
# the fast SDF, so that the word in flight loads at leads of 4.5 ns and more
LATE_CLEAR_DIR := $(GLS_DIR)/bad_sweep_late_clear
b0-status-sweep-late-clear: sdf gls/status_sweep.py gls/status_sweep_tb.sv gls/status_fault.py $(GLS_HARNESS)
	$(call gls_harness,$(LATE_CLEAR_DIR),exu_status_sweep_tb,$(GLS_NETLIST),gls/exempt.txt)
	python3 gls/status_fault.py late-clear --netlist $(GLS_NETLIST) --sdf $(call gls_sdf,fast) --ns 4 \
	  --out $(LATE_CLEAR_DIR)/exu_fast_1p32V_m40C_func.sdf
	cp $(call gls_ports,fast) $(LATE_CLEAR_DIR)/
	$(call status_sweep,B0,fast,$(GLS_NETLIST),$(LATE_CLEAR_DIR),$(LATE_CLEAR_DIR),gls/exempt.txt,\
	  --leads=3000:6000:50 --phases 8 --partial)

.PHONY: b0-status-sweep a2-status-sweep b0-status-sweep-void b0-status-sweep-late-clear

# Control word at a ring reset, swept around the core_clk edge E1 that acts on
# it, with the core running (RUN=1 CLEAR=1) and halted (RUN=1 START=0x155).
# The leads reach past the edge before E1, where B0's control synchronizer
# decides whether the word is taken.
CONTROL_SWEEP_JOBS := 8
CONTROL_SWEEP_LEADS := -1000:12000:50
CONTROL_SWEEP_PHASES := 8
CONTROL_SWEEP_CORNERS := slow fast
CONTROL_SWEEP_DIR := $(GLS_DIR)/b0/control_sweep
A2_CONTROL_SWEEP_DIR := $(GLS_DIR)/a2/control_sweep

# One corner's sweep: $(1) revision, $(2) corner, $(3) netlist, $(4) SDF
# folder, $(5) harness folder, $(6) exemption list, $(7) further options
control_sweep = python3 gls/control_sweep.py --revision $(1) --corner $(2) --netlist $(3) \
  --sdf $(4)/exu_$(GLS_VIEW_$(2))_$(SWEEP_SDF_$(1)).sdf --ports $(4)/exu_$(GLS_VIEW_$(2))_ports.txt \
  --exempt $(6) --harness $(5)/harness/exempt_harness.sv --tables $(5)/harness \
  --leads=$(CONTROL_SWEEP_LEADS) --phases $(CONTROL_SWEEP_PHASES) \
  --jobs $(CONTROL_SWEEP_JOBS) --simulate "$(GLS_SIM)" --out $(5)/$(2) $(7)

# Both corners run, and the target fails if either fails
b0-control-sweep: sdf gls/control_sweep.py gls/control_sweep_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(CONTROL_SWEEP_DIR),exu_control_sweep_tb,$(GLS_NETLIST),gls/exempt.txt)
	@failed=0; \
	$(foreach corner,$(CONTROL_SWEEP_CORNERS),start=$$(date +%s); \
	  $(call control_sweep,B0,$(corner),$(GLS_NETLIST),$(GLS_SDF),$(CONTROL_SWEEP_DIR),gls/exempt.txt) \
	  || failed=$$((failed + 1)); \
	  echo "control-sweep: B0 $(corner) in $$(( $$(date +%s) - start )) s"; ) \
	cat $(foreach corner,$(CONTROL_SWEEP_CORNERS),$(CONTROL_SWEEP_DIR)/$(corner)/summary.txt) \
	  > $(CONTROL_SWEEP_DIR)/summary.txt; \
	echo "control-sweep: tables in $(CONTROL_SWEEP_DIR)/*/control_sweep.tsv"; \
	test $$failed -eq 0

# The same sweep on A2, whose link reset clears the core end at once and
# must still show bad points at both corners
a2-control-sweep: $(A2_NETLIST) $(A2_SDF_FILES) gls/control_sweep.py gls/control_sweep_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(A2_CONTROL_SWEEP_DIR),exu_control_sweep_tb,$(A2_NETLIST),$(A2_EXEMPT))
	@shown=0; \
	$(foreach corner,$(CONTROL_SWEEP_CORNERS),start=$$(date +%s); \
	  $(call control_sweep,A2,$(corner),$(A2_NETLIST),$(A2_SDF),$(A2_CONTROL_SWEEP_DIR),$(A2_EXEMPT),--expect-bad) \
	  && shown=$$((shown + 1)); \
	  echo "control-sweep: A2 $(corner) in $$(( $$(date +%s) - start )) s"; ) \
	cat $(foreach corner,$(CONTROL_SWEEP_CORNERS),$(A2_CONTROL_SWEEP_DIR)/$(corner)/summary.txt) \
	  > $(A2_CONTROL_SWEEP_DIR)/summary.txt; \
	if [ $$shown -eq $(words $(CONTROL_SWEEP_CORNERS)) ]; then \
	  echo "a2-control-sweep: PASS, A2 still acts on a control word that its link reset has cleared in part, at each corner ($(CONTROL_SWEEP_CORNERS)), so the sweep sees the fault that B0 removes"; \
	else echo "a2-control-sweep: FAIL, A2 did not show bad points at every corner"; exit 1; fi

.PHONY: b0-control-sweep a2-control-sweep
