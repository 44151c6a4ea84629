# Own tests of revision B0

OWN_TESTS_DIR := $(BUILD)/tests_own
FAULTS_DIR := $(BUILD)/tests_faults
OWN_TEST_WALL_S := 300
ISA_PACKAGE := tb/exu_isa_pkg.sv

IMEM_READS_TB := checks/imem_reads_tb.sv
STATUS_RESET_TB := checks/status_reset_tb.sv

# Copy rtl/ and apply one fault patch to the copy
$(FAULTS_DIR)/%/applied: checks/faults/%.patch $(RTL_FILES)
	rm -rf $(FAULTS_DIR)/$*
	mkdir -p $(FAULTS_DIR)/$*
	cp -r rtl $(FAULTS_DIR)/$*/
	patch -p1 -d $(FAULTS_DIR)/$* --batch --forward --fuzz=0 --no-backup-if-mismatch < $<
	touch $@

.PRECIOUS: $(FAULTS_DIR)/%/applied

# Design files of a faulted copy
fault_files = $(patsubst rtl/%,$(FAULTS_DIR)/$(1)/rtl/%,$(RTL_FILES))

# Fail where tools/tools.mk gives no simulation command
no_check_sim = echo "$(1): FAIL, tools/tools.mk defines no check_sim"; exit 1

# Run one check: $(1) names the run, $(2) gives the top, $(3) the files and
# $(4) the line that the run must print. A run without that line fails.
define own_test
	@echo "$(1): $(2) in zero-delay simulation"
	@mkdir -p $(OWN_TESTS_DIR)
	@$(if $(value check_sim),true,$(call no_check_sim,$(1)))
	@if timeout $(OWN_TEST_WALL_S) $(call check_sim,$(2),$(3)) > $(OWN_TESTS_DIR)/$(1).log 2>&1 \
	    && grep -q '^$(4)' $(OWN_TESTS_DIR)/$(1).log; then \
	  grep '^$(4)' $(OWN_TESTS_DIR)/$(1).log; \
	  echo "$(1): PASS"; \
	else \
	  grep -E '^[A-Z-]+ (FAIL|VOID)' $(OWN_TESTS_DIR)/$(1).log || true; \
	  echo "$(1): FAIL, see $(OWN_TESTS_DIR)/$(1).log"; exit 1; \
	fi
endef

# The same check on a faulted copy, where it must print its FAIL line
define own_test_bad
	@echo "$(1): $(2) on rtl/ with checks/faults/$(5).patch, where it must fail"
	@mkdir -p $(OWN_TESTS_DIR)
	@$(if $(value check_sim),true,$(call no_check_sim,$(1)))
	@timeout $(OWN_TEST_WALL_S) $(call check_sim,$(2),$(3)) > $(OWN_TESTS_DIR)/$(1).log 2>&1 || true
	@if grep '^$(4)' $(OWN_TESTS_DIR)/$(1).log; then \
	  echo "$(1): PASS, the check failed on checks/faults/$(5).patch"; \
	else \
	  echo "$(1): FAIL, the check did not fail on checks/faults/$(5).patch, see $(OWN_TESTS_DIR)/$(1).log"; exit 1; \
	fi
endef

OWN_TEST_MODELS = $(SRAM_MODELS) $(CLOCK_GATE_MODEL)

# IMEM reads at each start and address change, review case R9-2
imem-reads: $(IMEM_READS_TB) $(ISA_PACKAGE) $(RTL_FILES) $(CLOCK_GATE_MODEL) $(DESIGN)
	$(call own_test,imem-reads,exu_imem_reads_tb,$(OWN_TEST_MODELS) $(RTL_FILES) $(ISA_PACKAGE) $(IMEM_READS_TB),IMEM-READS PASS)

imem-reads-bad: $(FAULTS_DIR)/imem_read_on_change/applied $(IMEM_READS_TB) $(ISA_PACKAGE) $(CLOCK_GATE_MODEL)
	$(call own_test_bad,imem-reads-bad,exu_imem_reads_tb,$(OWN_TEST_MODELS) $(call fault_files,imem_read_on_change) $(ISA_PACKAGE) $(IMEM_READS_TB),IMEM-READS FAIL,imem_read_on_change)

# Status word at core and ring resets, review case R9-1
status-reset: $(STATUS_RESET_TB) $(ISA_PACKAGE) $(RTL_FILES) $(CLOCK_GATE_MODEL) $(DESIGN)
	$(call own_test,status-reset,exu_status_reset_tb,$(OWN_TEST_MODELS) $(RTL_FILES) $(ISA_PACKAGE) $(STATUS_RESET_TB),STATUS-RESET PASS)

status-reset-bad-sync: $(FAULTS_DIR)/status_sync_link_reset/applied $(STATUS_RESET_TB) $(ISA_PACKAGE) $(CLOCK_GATE_MODEL)
	$(call own_test_bad,status-reset-bad-sync,exu_status_reset_tb,$(OWN_TEST_MODELS) $(call fault_files,status_sync_link_reset) $(ISA_PACKAGE) $(STATUS_RESET_TB),STATUS-RESET FAIL,status_sync_link_reset)

status-reset-bad-enable: $(FAULTS_DIR)/status_bit_enable/applied $(STATUS_RESET_TB) $(ISA_PACKAGE) $(CLOCK_GATE_MODEL)
	$(call own_test_bad,status-reset-bad-enable,exu_status_reset_tb,$(OWN_TEST_MODELS) $(call fault_files,status_bit_enable) $(ISA_PACKAGE) $(STATUS_RESET_TB),STATUS-RESET FAIL,status_bit_enable)

# Skew window on the two status faults
skew-window-bad-sync: $(FAULTS_DIR)/status_sync_link_reset/applied $(SKEW_WINDOW_TB) $(CLOCK_GATE_MODEL)
	$(call own_test_bad,skew-window-bad-sync,exu_skew_window_tb,$(OWN_TEST_MODELS) $(call fault_files,status_sync_link_reset) $(SKEW_WINDOW_TB),SKEW-WINDOW FAIL,status_sync_link_reset)

skew-window-bad-enable: $(FAULTS_DIR)/status_bit_enable/applied $(SKEW_WINDOW_TB) $(CLOCK_GATE_MODEL)
	$(call own_test_bad,skew-window-bad-enable,exu_skew_window_tb,$(OWN_TEST_MODELS) $(call fault_files,status_bit_enable) $(SKEW_WINDOW_TB),SKEW-WINDOW FAIL,status_bit_enable)

.PHONY: imem-reads imem-reads-bad status-reset status-reset-bad-sync status-reset-bad-enable \
  skew-window-bad-sync skew-window-bad-enable
