# Revision A1 layout, a metal-only change of the routed A0 database

A1_FLOW_DIR := $(BUILD)/a1/flow
A1_START := $(FLOW_DIR)/6_final.odb
A1_CHANGES := flow/eco_round.tcl flow/eco_flags.tcl
A1_SCRIPTS := flow/eco_spares.tcl $(A1_CHANGES)

# Spares, routing of the changed nets, netlist and parasitics
# The script stops before it writes anything if a spare is out of reach, the
# router leaves a violation, or any cell was added, moved or resized.
$(A1_FLOW_DIR)/6_final.odb: $(A1_START) $(FLOW_COMMON) flow/corners.tcl flow/adjustments.tcl flow/canyons.tcl \
  $(A1_SCRIPTS)
	mkdir -p $(A1_FLOW_DIR)
	ECO_START=$(A1_START) ECO_CHANGES="$(A1_CHANGES)" ECO_THREADS=$(THREADS) FLOW_DIR=$(A1_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR_RUN) flow/eco_spares.tcl 2>&1 | tee $(A1_FLOW_DIR)/eco.log
$(A1_FLOW_DIR)/final.def $(A1_FLOW_DIR)/final.v $(A1_FLOW_DIR)/final.spef: $(A1_FLOW_DIR)/6_final.odb ;

# Merged GDS, then density fill, as for revision A0
$(A1_FLOW_DIR)/final_nofill.gds: $(A1_FLOW_DIR)/final.def flow/stream_gds.py
	klayout -b -r flow/stream_gds.py -rd top=$(TOP) -rd def_file=$< -rd gds_file=$@ \
	  -rd macros="$(MACROS)" > $(A1_FLOW_DIR)/stream.log 2>&1 || { tail -5 $(A1_FLOW_DIR)/stream.log; exit 1; }
	@grep '^stream:' $(A1_FLOW_DIR)/stream.log

$(A1_FLOW_DIR)/final.gds: $(A1_FLOW_DIR)/final_nofill.gds flow/fill.py flow/config.tcl
	klayout -b -r flow/fill.py -rd gds_in=$< -rd gds_out=$@ -rd config=flow/config.tcl \
	  > $(A1_FLOW_DIR)/fill.log 2>&1 || { tail -5 $(A1_FLOW_DIR)/fill.log; exit 1; }
	@grep '^fill:' $(A1_FLOW_DIR)/fill.log

a1-layout: $(A1_FLOW_DIR)/final.gds $(A1_FLOW_DIR)/final.spef
	@grep -h '^eco: took\|^eco: [0-9]* routing\|^eco: [0-9]* cells' $(A1_FLOW_DIR)/eco.log

clean-a1-layout:
	rm -rf $(A1_FLOW_DIR)


# Synthesis of the A1 RTL, the reference of the sign-off equivalence
# The rule stands only outside the synthesis of the A1 RTL itself, where
# tools/tools.mk gives this netlist its own rule.
A1_SYNTH_DIR := $(A1_DIR)/synth

ifneq ($(SYNTH_DIR),$(A1_SYNTH_DIR))
$(A1_SYNTH_DIR)/exu_synth.v: $(A1_DESIGN) tools/synth.tcl $(SDC_FILES)
	$(MAKE) --no-print-directory synth DESIGN=$(A1_DESIGN) SYNTH_DIR=$(A1_SYNTH_DIR)
endif

a1-synth: $(A1_SYNTH_DIR)/exu_synth.v

# Equivalence of the A1 layout netlist with the A1 RTL
# The netlist is proved from a copy, so that the proof's own make, which reads
# the A1 sources as its design, never reaches the layout rules of A0.
A1_EQUIV_NETLIST := $(A1_DIR)/equiv/final.v

a1-equiv: $(A1_FLOW_DIR)/final.v $(A1_SYNTH_DIR)/exu_synth.v
	mkdir -p $(dir $(A1_EQUIV_NETLIST))
	cp $(A1_FLOW_DIR)/final.v $(A1_EQUIV_NETLIST)
	$(MAKE) --no-print-directory equiv DESIGN=$(A1_DESIGN) SYNTH_DIR=$(A1_SYNTH_DIR) \
	  EQUIV_NETLIST=$(A1_EQUIV_NETLIST) EQUIV_RUN_NAME=equiv_a1

.PHONY: a1-layout clean-a1-layout a1-synth a1-equiv

# Worst paths through the changed logic at the slow corner, in the mode
# that PATHS_MODE names
PATHS_MODE ?= func122
PATHS_FLOW ?= $(A1_FLOW_DIR)
PATHS_DIR ?= $(BUILD)/a1/paths

a1-paths: flow/eco_paths.tcl
	mkdir -p $(PATHS_DIR)
	FLOW_DIR=$(PATHS_FLOW) PATHS_SDC=constraints/$(PATHS_MODE).sdc PATHS_REPORT=$(PATHS_DIR)/$(PATHS_MODE).rpt \
	  $(PNR_RUN) flow/eco_paths.tcl 2>&1 | tee $(PATHS_DIR)/$(PATHS_MODE).log
	python3 flow/eco_stages.py $(PATHS_DIR)/$(PATHS_MODE).rpt | tee $(PATHS_DIR)/$(PATHS_MODE).txt

.PHONY: a1-paths


# Revision A2 layout, a metal-only change of the routed A1 database
A2_FLOW_DIR := $(BUILD)/a2/flow
A2_START := $(A1_FLOW_DIR)/6_final.odb
A2_CHANGES := flow/eco_strobe.tcl
A2_SCRIPTS := flow/eco_spares.tcl $(A2_CHANGES)

$(A2_FLOW_DIR)/6_final.odb: $(A2_START) $(FLOW_COMMON) flow/corners.tcl flow/adjustments.tcl flow/canyons.tcl \
  $(A2_SCRIPTS)
	mkdir -p $(A2_FLOW_DIR)
	ECO_START=$(A2_START) ECO_CHANGES="$(A2_CHANGES)" ECO_THREADS=$(THREADS) FLOW_DIR=$(A2_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR_RUN) flow/eco_spares.tcl 2>&1 | tee $(A2_FLOW_DIR)/eco.log
$(A2_FLOW_DIR)/final.def $(A2_FLOW_DIR)/final.v $(A2_FLOW_DIR)/final.spef $(A2_FLOW_DIR)/eco_reset_sinks.txt: \
  $(A2_FLOW_DIR)/6_final.odb ;

$(A2_FLOW_DIR)/final_nofill.gds: $(A2_FLOW_DIR)/final.def flow/stream_gds.py
	klayout -b -r flow/stream_gds.py -rd top=$(TOP) -rd def_file=$< -rd gds_file=$@ \
	  -rd macros="$(MACROS)" > $(A2_FLOW_DIR)/stream.log 2>&1 || { tail -5 $(A2_FLOW_DIR)/stream.log; exit 1; }
	@grep '^stream:' $(A2_FLOW_DIR)/stream.log

$(A2_FLOW_DIR)/final.gds: $(A2_FLOW_DIR)/final_nofill.gds flow/fill.py flow/config.tcl
	klayout -b -r flow/fill.py -rd gds_in=$< -rd gds_out=$@ -rd config=flow/config.tcl \
	  > $(A2_FLOW_DIR)/fill.log 2>&1 || { tail -5 $(A2_FLOW_DIR)/fill.log; exit 1; }
	@grep '^fill:' $(A2_FLOW_DIR)/fill.log

a2-layout: $(A2_FLOW_DIR)/final.gds $(A2_FLOW_DIR)/final.spef
	@grep -h '^eco: took\|^eco: [0-9]* routing\|^eco: [0-9]* cells\|scan chain' $(A2_FLOW_DIR)/eco.log

clean-a2-layout:
	rm -rf $(A2_FLOW_DIR)

# Synthesis of the A2 RTL, and the equivalence of A2's layout netlist with it
A2_SYNTH_DIR := $(A2_DIR)/synth
A2_EQUIV_NETLIST := $(A2_DIR)/equiv/final.v

ifneq ($(SYNTH_DIR),$(A2_SYNTH_DIR))
$(A2_SYNTH_DIR)/exu_synth.v: $(A2_DESIGN) tools/synth.tcl $(SDC_FILES)
	$(MAKE) --no-print-directory synth DESIGN=$(A2_DESIGN) SYNTH_DIR=$(A2_SYNTH_DIR)
endif

a2-synth: $(A2_SYNTH_DIR)/exu_synth.v

a2-equiv: $(A2_FLOW_DIR)/final.v $(A2_SYNTH_DIR)/exu_synth.v
	mkdir -p $(dir $(A2_EQUIV_NETLIST))
	cp $(A2_FLOW_DIR)/final.v $(A2_EQUIV_NETLIST)
	$(MAKE) --no-print-directory equiv DESIGN=$(A2_DESIGN) SYNTH_DIR=$(A2_SYNTH_DIR) \
	  EQUIV_NETLIST=$(A2_EQUIV_NETLIST) EQUIV_RUN_NAME=equiv_a2

.PHONY: a2-layout clean-a2-layout a2-synth a2-equiv

# Layout XOR of A2 against A0, and A2's own checks on its final netlist
a2-xor:
	$(MAKE) --no-print-directory xor XOR_DIR=$(A2_DIR)/xor XOR_AFTER=$(A2_FLOW_DIR)/final.gds

A2_CHECKS_DIR := $(A2_DIR)/checks

a2-scan-check: $(A2_FLOW_DIR)/final.v
	$(MAKE) --no-print-directory scan-check PLACED_NETLIST=$< CHECKS_DIR=$(A2_CHECKS_DIR)

a2-reset-check-netlist: $(A2_FLOW_DIR)/final.v
	$(MAKE) --no-print-directory reset-check-netlist PLACED_NETLIST=$< CHECKS_DIR=$(A2_CHECKS_DIR)

a2-reset-arrival: $(A2_FLOW_DIR)/final.spef $(A2_FLOW_DIR)/eco_reset_sinks.txt
	$(MAKE) --no-print-directory reset-arrival RESET_ARRIVAL_FLOW=$(A2_FLOW_DIR) \
	  RESET_ARRIVAL_DIR=$(A2_CHECKS_DIR)/reset_arrival RESET_EXTRA_SINKS=$(A2_FLOW_DIR)/eco_reset_sinks.txt

.PHONY: a2-xor a2-scan-check a2-reset-check-netlist a2-reset-arrival

# The status strobe's paths at slow and at fast, one session a corner
A2_PATHS_DIR := $(A2_DIR)/paths
A2_PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

a2-paths: flow/strobe_paths.tcl $(A2_FLOW_DIR)/final.spef $(A2_FLOW_DIR)/eco_reset_sinks.txt
	mkdir -p $(A2_PATHS_DIR)
	for corner in $(A2_PATHS_CORNERS); do \
	  FLOW_DIR=$(A2_FLOW_DIR) PATHS_CORNER=$$corner PATHS_SDC=constraints/func.sdc \
	    PATHS_REPORT=$(A2_PATHS_DIR)/$$corner.rpt $(PNR_RUN) flow/strobe_paths.tcl > $(A2_PATHS_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(A2_PATHS_DIR)/$$corner.log; exit 1; }; \
	  grep '^strobe-paths:' $(A2_PATHS_DIR)/$$corner.log; \
	done

.PHONY: a2-paths
