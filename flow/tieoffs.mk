# Tie cells and the buffers behind them, at every saved stage of the layout

TIEOFFS_DIR := $(BUILD)/tieoffs
TIEOFFS_THREADS := 2
TIEOFFS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Allow no buffer or inverter behind a tie cell outside the spare clusters
TIEOFFS_MAX_BUFFERS := 0

# Stages as revision, stage, DEF and the file that holds the stage
# Stage databases without a DEF of their own are written out as DEF by the
# layout tool, because OpenROAD does not read its databases. The global route
# stage (4_groute.odb) is a side branch that adds no cells and feeds no later
# stage, so it is left out.
TIEOFFS_STAGES := \
  --stage b0 synth $(TIEOFFS_DIR)/def/synth.def $(SYNTH_NETLIST) \
  --stage b0 floorplan $(TIEOFFS_DIR)/def/floorplan.def $(FLOW_DIR)/2_floorplan.odb \
  --stage b0 gplace $(FLOW_DIR)/3_1_gplace.def $(FLOW_DIR)/3_1_gplace.def \
  --stage b0 place $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.def \
  --stage b0 cts $(TIEOFFS_DIR)/def/cts.def $(FLOW_DIR)/5_cts.odb \
  --stage b0 route_repair $(TIEOFFS_DIR)/def/route_repair.def $(FLOW_DIR)/6_1_groute.odb \
  --stage b0 route $(FLOW_DIR)/routed.def $(FLOW_DIR)/routed.def \
  --stage b0 final $(FLOW_DIR)/final.def $(FLOW_DIR)/final.def

# Write one DEF: $(1) names it, $(2) is its database or netlist, $(3) the tool
# The stage files are no prerequisites, so that this target never runs a
# stage. A missing one fails here.
define tieoffs_export
	@test -f $(2) || { echo "tieoffs: FAIL, $(2) is missing"; exit 1; }
	@echo "tieoffs: writing $(TIEOFFS_DIR)/def/$(1).def from $(2)"
	@TIEOFFS_INPUT=$(2) TIEOFFS_DEF=$(TIEOFFS_DIR)/def/$(1).def $(3) -threads $(TIEOFFS_THREADS) flow/tieoffs_def.tcl \
	  > $(TIEOFFS_DIR)/def/$(1).log 2>&1 || { tail -5 $(TIEOFFS_DIR)/def/$(1).log; exit 1; }
	@test -s $(TIEOFFS_DIR)/def/$(1).def
endef

tieoffs: flow/tieoffs.py flow/tieoffs_def.tcl
	@mkdir -p $(TIEOFFS_DIR)/def
	$(call tieoffs_export,synth,$(SYNTH_NETLIST),$(OPENROAD) -no_splash -exit)
	$(call tieoffs_export,floorplan,$(FLOW_DIR)/2_floorplan.odb,$(PNR_RUN))
	$(call tieoffs_export,cts,$(FLOW_DIR)/5_cts.odb,$(PNR_RUN))
	$(call tieoffs_export,route_repair,$(FLOW_DIR)/6_1_groute.odb,$(PNR_RUN))
	python3 flow/tieoffs.py $(addprefix --lef ,$(TIEOFFS_LEFS)) $(TIEOFFS_STAGES) \
	  --script floorplan flow/floorplan.tcl --script gplace flow/gplace.tcl --script place flow/place.tcl \
	  --script cts flow/cts.tcl --script route_repair flow/route.tcl --script route flow/route.tcl \
	  --script final flow/finish.tcl --max-buffers $(TIEOFFS_MAX_BUFFERS) \
	  --tsv $(TIEOFFS_DIR)/tieoffs.tsv --summary $(TIEOFFS_DIR)/summary.txt

.PHONY: tieoffs
