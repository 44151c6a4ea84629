# Control word at a ring reset

CONTROL_WINDOW_TB := checks/control_window_tb.sv
CONTROL_WINDOW_TOP := exu_control_window_tb
CONTROL_WINDOW_DIR := $(BUILD)/tests_control_window
RELEASED_COMMIT := 6e1ded5
RELEASED_DIR := $(CONTROL_WINDOW_DIR)/released

# The bad runs must fail on judged points, not on a fault model that found
# nothing to attach to, so their line names failed points and no void one.
CONTROL_WINDOW_FAILED := CONTROL-WINDOW FAIL ([1-9][0-9]* failed and 0 void

control-window: $(CONTROL_WINDOW_TB) $(ISA_PACKAGE) $(RTL_FILES) $(CLOCK_GATE_MODEL) $(DESIGN)
	$(call own_test,control-window,$(CONTROL_WINDOW_TOP),$(OWN_TEST_MODELS) $(RTL_FILES) $(ISA_PACKAGE) $(CONTROL_WINDOW_TB),CONTROL-WINDOW PASS)

control-window-bad: $(FAULTS_DIR)/control_link_async/applied $(CONTROL_WINDOW_TB) $(ISA_PACKAGE) $(CLOCK_GATE_MODEL)
	$(call own_test_bad,control-window-bad,$(CONTROL_WINDOW_TOP),$(OWN_TEST_MODELS) $(call fault_files,control_link_async) $(ISA_PACKAGE) $(CONTROL_WINDOW_TB),$(CONTROL_WINDOW_FAILED),control_link_async)

# Copy the released RTL from its commit
$(RELEASED_DIR)/copied:
	rm -rf $(RELEASED_DIR)
	mkdir -p $(RELEASED_DIR)/rtl
	for file in $(RTL_FILES); do git show $(RELEASED_COMMIT):$$file > $(RELEASED_DIR)/$$file; done
	touch $@

# The released RTL, where the check must fail
control-window-released: $(RELEASED_DIR)/copied $(CONTROL_WINDOW_TB) $(ISA_PACKAGE) $(CLOCK_GATE_MODEL)
	@echo "control-window-released: $(CONTROL_WINDOW_TOP) on the RTL of $(RELEASED_COMMIT), where it must fail"
	@mkdir -p $(OWN_TESTS_DIR)
	@$(if $(value check_sim),true,$(call no_check_sim,control-window-released))
	@timeout $(OWN_TEST_WALL_S) $(call check_sim,$(CONTROL_WINDOW_TOP),$(OWN_TEST_MODELS) \
	  $(addprefix $(RELEASED_DIR)/,$(RTL_FILES)) $(ISA_PACKAGE) $(CONTROL_WINDOW_TB)) \
	  > $(OWN_TESTS_DIR)/control-window-released.log 2>&1 || true
	@if grep '^$(CONTROL_WINDOW_FAILED)' $(OWN_TESTS_DIR)/control-window-released.log; then \
	  echo "control-window-released: PASS, the check failed on the RTL of $(RELEASED_COMMIT)"; \
	else \
	  echo "control-window-released: FAIL, the check did not fail on the RTL of $(RELEASED_COMMIT), see $(OWN_TESTS_DIR)/control-window-released.log"; exit 1; \
	fi

.PHONY: control-window control-window-bad control-window-released
