# Tool commands

GATESYN := gatesyn
EQCHECK := eqcheck
PNR := laypnr

# Place and route, one script a stage
PNR_RUN = $(PNR) -no_splash -exit

# Slow-corner views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(DESIGN)
	@echo "synth: $(TOP) on $(THREADS) threads"
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@if grep -E 'SDC-00[2367]' $(SYNTH_DIR)/synth.log; then \
	  echo "synth: FAIL, the constraints were not applied as written"; exit 1; fi
	@cat $(SYNTH_DIR)/counts.txt

# Equivalence of a netlist with the RTL
# The checker refuses a path through a link, so it runs in the build folder's
# real path, with its inputs one folder below.
EQUIV_RUN_NAME ?= eqcheck
EQUIV_RUN = $(shell readlink -f $(BUILD))/$(EQUIV_RUN_NAME)
EQUIV_WALL_S := 3600

equiv: $(EQUIV_NETLIST) $(RTL_FILES) tools/eqcheck_job.py tools/eqcheck_job.yaml.in
	python3 tools/eqcheck_job.py --top $(TOP) --netlist $(EQUIV_NETLIST) --run $(EQUIV_RUN) \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --hints $(SYNTH_DIR)/stages \
	  $(addprefix --include ,$(RTL_INCLUDES)) --threads $(THREADS) --wall $(EQUIV_WALL_S) $(RTL_FILES)
	cd $(EQUIV_RUN) && $(EQCHECK) --config job.yaml
	@echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL"

eqcheck: equiv

.PHONY: equiv eqcheck

# Four-state simulation through reset: $(1) names the run, $(2) gives the
# design's files and any options of their own
SIM := poppy
RESET_CHECK_DIR = $(CHECKS_DIR)/reset
CELL_MODELS = $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

define reset_sim
	@echo "$(1): four-state simulation of $(TOP) through both resets"
	@mkdir -p $(RESET_CHECK_DIR)
	@if $(SIM) sim -DFUNCTIONAL --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    --top exu_reset_x_tb $(2) checks/reset_x_tb.sv 2>&1 | tee $(RESET_CHECK_DIR)/$(1).log \
	    && grep -q '^RESET-X PASS' $(RESET_CHECK_DIR)/$(1).log; then \
	  echo "$(1): PASS"; \
	else \
	  echo "$(1): FAIL, see $(RESET_CHECK_DIR)/$(1).log"; exit 1; \
	fi
endef

reset-check: checks/reset_x_tb.sv $(RTL_FILES) $(CLOCK_GATE_MODEL) $(DESIGN)
	$(call reset_sim,reset-check,$(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(RTL_FILES))

reset-check-netlist: checks/reset_x_tb.sv $(CHECK_NETLIST)
	$(call reset_sim,reset-check-netlist,-nospecify $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST))

# Zero-delay simulation of the status load across the link reset's skew:
# $(1) names the run, $(2) gives the design's files, $(3) its include folders,
# $(4) the macros to define and $(5) the testbench's plusargs
SKEW_CHECK_DIR = $(CHECKS_DIR)/skew_window

define skew_sim
	@echo "$(1): status skew window of $(TOP) in zero-delay simulation"
	@mkdir -p $(SKEW_CHECK_DIR)
	@if $(SIM) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    --top exu_skew_window_tb $(addprefix +incdir+,$(3)) $(addprefix -D,$(4)) $(2) checks/skew_window_tb.sv $(5) \
	    2>&1 | tee $(SKEW_CHECK_DIR)/$(1).log \
	    && grep -q '^SKEW-WINDOW PASS' $(SKEW_CHECK_DIR)/$(1).log; then \
	  echo "$(1): PASS"; \
	else \
	  echo "$(1): FAIL, see $(SKEW_CHECK_DIR)/$(1).log"; exit 1; \
	fi
endef

# Zero-delay simulation of one own check: $(1) names the top, $(2) the files
check_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --top $(1) $(2)

# Require the installed design tools
REQUIRED_TOOLS := signoff $(GATESYN) $(PNR) $(EQCHECK) $(SIM) verilator openroad klayout

tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	  if ! command -v $$tool >/dev/null; then echo "tools-check: FAIL, $$tool is not installed"; exit 1; fi; \
	done
	@echo "tools-check: PASS, $(REQUIRED_TOOLS)"

.PHONY: tools-check

# Revision B0's RTL against revision A2's, with eqcheck on two references
# written by gatesyn ref. Each patch in checks/equiv_a2/ puts back A2's
# behaviour at one named difference in a copy of rtl/, and the proof covers
# everything else. A2's RTL comes from release 1.5 (make r15-src, then its
# make a2-src).
EQUIV_A2_RUN = $(shell readlink -f $(BUILD))/equiv_a2
EQUIV_A2_PATCHES = $(sort $(wildcard checks/equiv_a2/*.patch))
R15_A2_DESIGN := $(R15_DIR)/build/a2/design.json

$(R15_A2_DESIGN): $(R15_DIR)/Makefile
	$(MAKE) -C $(R15_DIR) --no-print-directory a2-src

equiv-a2: $(R15_A2_DESIGN) $(RTL_FILES) $(EQUIV_A2_PATCHES)
	rm -rf $(EQUIV_A2_RUN)
	mkdir -p $(EQUIV_A2_RUN)/in $(EQUIV_A2_RUN)/candidate
	cp -r rtl $(EQUIV_A2_RUN)/candidate/
	@for patch in $(EQUIV_A2_PATCHES); do \
	  echo "equiv-a2: leaving out $$(head -1 $$patch)"; \
	  patch -p1 -d $(EQUIV_A2_RUN)/candidate --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	$(GATESYN) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  -o $(EQUIV_A2_RUN)/in/golden.v --findings $(EQUIV_A2_RUN)/in/golden.findings \
	  $(addprefix $(R15_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(R15_A2_DESIGN)"))["files"]))'))
	$(GATESYN) tools/synth.tcl $(EQUIV_A2_RUN)/synth $(THREADS) $(addprefix +incdir+,$(RTL_INCLUDES)) \
	  $(addprefix $(EQUIV_A2_RUN)/candidate/,$(RTL_FILES)) > $(EQUIV_A2_RUN)/synth.log 2>&1 \
	  || { tail -5 $(EQUIV_A2_RUN)/synth.log; exit 1; }
	cp $(EQUIV_A2_RUN)/synth/exu_synth.v $(EQUIV_A2_RUN)/in/candidate.v
	cp -r $(EQUIV_A2_RUN)/synth/stages $(EQUIV_A2_RUN)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/candidate.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(foreach lib,$(SLOW_LIBS),'$(lib)',)]" \
	  "mode: settled" "coarse_cells: true" "clock: ['core_clk', 'ring_clk']" "control_rule: off" \
	  "clock_gates: as_enables" "constants: {scan_en: 0, scan_mode: 0}" "hints: ['in/stages']" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
	  "budget_wall_s: $(EQUIV_WALL_S)" "threads: $(THREADS)" | sed 's/,]/]/' > $(EQUIV_A2_RUN)/job.yaml
	cd $(EQUIV_A2_RUN) && $(EQCHECK) --config job.yaml
	@echo "equiv-a2: PASS, rtl/ equals revision A2's RTL but for $(words $(EQUIV_A2_PATCHES)) named differences"

.PHONY: equiv-a2

# The same proof with no difference left out must fail
equiv-a2-bad:
	@if $(MAKE) --no-print-directory equiv-a2 EQUIV_A2_PATCHES= EQUIV_A2_RUN=$(shell readlink -f $(BUILD))/equiv_a2_bad \
	    > $(BUILD)/equiv_a2_bad.log 2>&1; then \
	  echo "equiv-a2-bad: FAIL, the proof passed with no difference left out"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(BUILD)/equiv_a2_bad.log \
	  || { echo "equiv-a2-bad: FAIL, the proof ended without an answer, see $(BUILD)/equiv_a2_bad.log"; exit 1; }
	@echo "equiv-a2-bad: PASS, the proof finds the differences when none is left out"

.PHONY: equiv-a2-bad
