# Status skew window at a core reset, review cases R3-10 and R9-1

SKEW_WINDOW_TB := checks/skew_window_tb.sv
SKEW_WINDOW_ARGS ?=

skew-window: SKEW_CHECK_DIR = $(BUILD)/tests_skew_window
skew-window: $(SKEW_WINDOW_TB) $(RTL_FILES) $(CLOCK_GATE_MODEL) $(DESIGN)
	$(call skew_sim,skew-window,$(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(RTL_FILES),$(RTL_INCLUDES),,$(SKEW_WINDOW_ARGS))

.PHONY: skew-window
