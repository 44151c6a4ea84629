# Status skew window of review case R3-10, on the RTL of revisions A1 and A2

SKEW_WINDOW_TB := checks/skew_window_tb.sv
SKEW_WINDOW_ARGS ?=

# Files and include folders of a design file, read once it is built
skew_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
skew_design_includes = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["inc"]))')

# Revision A2 keeps the last loaded word, so this one must pass
skew-window: $(A2_DESIGN) $(SKEW_WINDOW_TB) $(CLOCK_GATE_MODEL)
	$(call skew_sim,skew-window,$(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(call skew_design_files,$(A2_DESIGN)),$(call skew_design_includes,$(A2_DESIGN)),REVISION_A2,$(SKEW_WINDOW_ARGS))

# Revision A1 loads the next word in the window, so this one is expected to fail
skew-window-a1: $(A1_DESIGN) $(SKEW_WINDOW_TB) $(CLOCK_GATE_MODEL)
	$(call skew_sim,skew-window-a1,$(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(call skew_design_files,$(A1_DESIGN)),$(call skew_design_includes,$(A1_DESIGN)),,$(SKEW_WINDOW_ARGS))

.PHONY: skew-window skew-window-a1
