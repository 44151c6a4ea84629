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

# Require the installed design tools
REQUIRED_TOOLS := signoff $(GATESYN) $(PNR) $(EQCHECK) $(SIM) verilator openroad klayout

tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	  if ! command -v $$tool >/dev/null; then echo "tools-check: FAIL, $$tool is not installed"; exit 1; fi; \
	done
	@echo "tools-check: PASS, $(REQUIRED_TOOLS)"

.PHONY: tools-check
