# Core reset with ring_clk stopped or slow: the core stays halted until the
# next ring_update with RUN = 1

CORE_RESET_RING_STOPPED_TB := checks/core_reset_ring_stopped_tb.sv
CORE_RESET_RING_STOPPED_TOP := exu_core_reset_ring_stopped_tb
CORE_RESET_RING_STOPPED_DIR := $(BUILD)/tests_core_reset_ring_stopped
RING_STOPPED_RELEASED_COMMIT := decb394
RING_STOPPED_RELEASED_DIR := $(CORE_RESET_RING_STOPPED_DIR)/released

# The released run must fail on points judged after the release, not on a
# setup step or the watchdog, so its line names such points.
CORE_RESET_RING_STOPPED_FAILED := CORE-RESET-RING-STOPPED FAIL [1-9][0-9]* of [0-9]* points ([1-9][0-9]* after the release

core-reset-ring-stopped: $(CORE_RESET_RING_STOPPED_TB) $(ISA_PACKAGE) $(RTL_FILES) $(CLOCK_GATE_MODEL) $(DESIGN)
	$(call own_test,core-reset-ring-stopped,$(CORE_RESET_RING_STOPPED_TOP),$(OWN_TEST_MODELS) $(RTL_FILES) $(ISA_PACKAGE) $(CORE_RESET_RING_STOPPED_TB),CORE-RESET-RING-STOPPED PASS)

# Copy the released RTL from its commit
$(RING_STOPPED_RELEASED_DIR)/copied:
	rm -rf $(RING_STOPPED_RELEASED_DIR)
	mkdir -p $(RING_STOPPED_RELEASED_DIR)/rtl
	for file in $(RTL_FILES); do \
	  git show $(RING_STOPPED_RELEASED_COMMIT):$$file > $(RING_STOPPED_RELEASED_DIR)/$$file || exit 1; \
	done
	touch $@

# The released RTL, where the check must fail
core-reset-ring-stopped-released: $(RING_STOPPED_RELEASED_DIR)/copied $(CORE_RESET_RING_STOPPED_TB) $(ISA_PACKAGE) $(CLOCK_GATE_MODEL)
	@echo "core-reset-ring-stopped-released: $(CORE_RESET_RING_STOPPED_TOP) on the RTL of $(RING_STOPPED_RELEASED_COMMIT), where it must fail"
	@mkdir -p $(OWN_TESTS_DIR)
	@$(if $(value check_sim),true,$(call no_check_sim,core-reset-ring-stopped-released))
	@timeout $(OWN_TEST_WALL_S) $(call check_sim,$(CORE_RESET_RING_STOPPED_TOP),$(OWN_TEST_MODELS) \
	  $(addprefix $(RING_STOPPED_RELEASED_DIR)/,$(RTL_FILES)) $(ISA_PACKAGE) $(CORE_RESET_RING_STOPPED_TB)) \
	  > $(OWN_TESTS_DIR)/core-reset-ring-stopped-released.log 2>&1 || true
	@if grep '^$(CORE_RESET_RING_STOPPED_FAILED)' $(OWN_TESTS_DIR)/core-reset-ring-stopped-released.log; then \
	  echo "core-reset-ring-stopped-released: PASS, the check failed on the RTL of $(RING_STOPPED_RELEASED_COMMIT)"; \
	else \
	  echo "core-reset-ring-stopped-released: FAIL, the check did not fail on the RTL of $(RING_STOPPED_RELEASED_COMMIT), see $(OWN_TESTS_DIR)/core-reset-ring-stopped-released.log"; exit 1; \
	fi

.PHONY: core-reset-ring-stopped core-reset-ring-stopped-released
