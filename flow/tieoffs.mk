# Tie cells and the buffers behind them, at every saved stage of each revision

TIEOFFS_DIR := $(BUILD)/tieoffs
TIEOFFS_THREADS := 2
TIEOFFS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Stages as revision, stage, DEF and the file that holds the stage
# Stage databases without a DEF of their own are written out as DEF by the
# layout tool, because OpenROAD does not read its databases. The global route
# stage (4_groute.odb) is a side branch that adds no cells and feeds no later
# stage, so it is left out.
TIEOFFS_STAGES := \
  --stage a0 synth $(TIEOFFS_DIR)/def/a0_synth.def $(SYNTH_NETLIST) \
  --stage a0 floorplan $(TIEOFFS_DIR)/def/a0_floorplan.def $(FLOW_DIR)/2_floorplan.odb \
  --stage a0 gplace $(FLOW_DIR)/3_1_gplace.def $(FLOW_DIR)/3_1_gplace.def \
  --stage a0 place $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.def \
  --stage a0 cts $(TIEOFFS_DIR)/def/a0_cts.def $(FLOW_DIR)/5_cts.odb \
  --stage a0 route_repair $(TIEOFFS_DIR)/def/a0_route_repair.def $(FLOW_DIR)/6_1_groute.odb \
  --stage a0 route $(FLOW_DIR)/routed.def $(FLOW_DIR)/routed.def \
  --stage a0 final $(FLOW_DIR)/final.def $(FLOW_DIR)/final.def \
  --stage a1 synth $(TIEOFFS_DIR)/def/a1_synth.def $(A1_SYNTH_DIR)/exu_synth.v \
  --stage a1 eco $(A1_FLOW_DIR)/final.def $(A1_FLOW_DIR)/final.def \
  --stage a2 synth $(TIEOFFS_DIR)/def/a2_synth.def $(A2_SYNTH_DIR)/exu_synth.v \
  --stage a2 eco $(A2_FLOW_DIR)/final.def $(A2_FLOW_DIR)/final.def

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
	$(call tieoffs_export,a0_synth,$(SYNTH_NETLIST),$(OPENROAD) -no_splash -exit)
	$(call tieoffs_export,a0_floorplan,$(FLOW_DIR)/2_floorplan.odb,$(PNR_RUN))
	$(call tieoffs_export,a0_cts,$(FLOW_DIR)/5_cts.odb,$(PNR_RUN))
	$(call tieoffs_export,a0_route_repair,$(FLOW_DIR)/6_1_groute.odb,$(PNR_RUN))
	$(call tieoffs_export,a1_synth,$(A1_SYNTH_DIR)/exu_synth.v,$(OPENROAD) -no_splash -exit)
	$(call tieoffs_export,a2_synth,$(A2_SYNTH_DIR)/exu_synth.v,$(OPENROAD) -no_splash -exit)
	python3 flow/tieoffs.py $(addprefix --lef ,$(TIEOFFS_LEFS)) $(TIEOFFS_STAGES) \
	  --script floorplan flow/floorplan.tcl --script gplace flow/gplace.tcl --script place flow/place.tcl \
	  --script cts flow/cts.tcl --script route_repair flow/route.tcl --script route flow/route.tcl \
	  --script final flow/finish.tcl \
	  --tsv $(TIEOFFS_DIR)/tieoffs.tsv --summary $(TIEOFFS_DIR)/summary.txt

.PHONY: tieoffs
