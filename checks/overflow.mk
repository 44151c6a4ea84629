# Global-route overflow at the placement and routing stages
#
# The global-route stage (placement) and the routing stage (its first global
# route, the update after its repairs and the update after the antenna
# repair) must end with no overflow, without the congestion allowance. The
# stages write their overflow with flow/overflow.tcl; the clock tree stage's
# global route, which only feeds its repairs, is shown and not judged.

OVERFLOW_JUDGED := placement,route_first,route_update,route_antennas
OVERFLOW_SHOWN := clock_tree
OVERFLOW_REPORTS = $(FLOW_DIR)/groute_overflow.rpt $(FLOW_DIR)/cts_overflow.rpt $(FLOW_DIR)/route_overflow.rpt

overflow-check: checks/overflow_check.py $(FLOW_DIR)/4_groute.odb $(FLOW_DIR)/6_route.odb
	python3 checks/overflow_check.py --judge $(OVERFLOW_JUDGED) --show $(OVERFLOW_SHOWN) $(OVERFLOW_REPORTS)

# Release 2.2's layout, where the check must fail
# The released run lays out the netlist of this checkout's synthesis with the
# layout scripts of release 2.2's commit, to which checks/overflow_released.patch
# adds only the measurement (and the routing stage's stop on measured
# overflow). It is valid only where the RTL, the synthesis and the
# constraints are those of that commit, which the recipe checks first. The
# routing stage stops after its first global route, as it must on overflow.
OVERFLOW_RELEASED_COMMIT := 0c71909
OVERFLOW_RELEASED_DIR := $(BUILD)/overflow_released
OVERFLOW_RELEASED_SOURCES := rtl tools/synth.tcl constraints design.json
OVERFLOW_RELEASED_STAGES := floorplan gplace place groute cts route
OVERFLOW_RELEASED_FAILED := OVERFLOW FAIL: route_first leaves [1-9][0-9]* tracks\{0,1\} of overflow

$(OVERFLOW_RELEASED_DIR)/copied: checks/overflow_released.patch flow/overflow.tcl
	git diff --quiet $(OVERFLOW_RELEASED_COMMIT) -- $(OVERFLOW_RELEASED_SOURCES) || \
	  { echo "overflow-check-released: RTL, synthesis or constraints differ from $(OVERFLOW_RELEASED_COMMIT)"; exit 1; }
	rm -rf $(OVERFLOW_RELEASED_DIR)
	mkdir -p $(OVERFLOW_RELEASED_DIR)
	git archive $(OVERFLOW_RELEASED_COMMIT) flow constraints tests/cases/a2_pins.txt | tar -x -C $(OVERFLOW_RELEASED_DIR)
	cp flow/overflow.tcl $(OVERFLOW_RELEASED_DIR)/flow/
	patch -d $(OVERFLOW_RELEASED_DIR) -p1 --no-backup-if-mismatch < checks/overflow_released.patch
	touch $@

overflow-check-released: $(OVERFLOW_RELEASED_DIR)/copied $(SYNTH_NETLIST) checks/overflow_check.py
	@echo "overflow-check-released: the layout scripts of $(OVERFLOW_RELEASED_COMMIT), where the check must fail"
	rm -rf $(OVERFLOW_RELEASED_DIR)/flow_out
	mkdir -p $(OVERFLOW_RELEASED_DIR)/flow_out
	cd $(OVERFLOW_RELEASED_DIR) && for stage in $(OVERFLOW_RELEASED_STAGES); do \
	  FLOW_DIR=flow_out FLOW_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=constraints/flow.sdc \
	    $(PNR_RUN) flow/$$stage.tcl > flow_out/$$stage.log 2>&1 || { echo "overflow-check-released: $$stage stopped"; break; }; \
	done
	python3 checks/overflow_check.py --judge $(OVERFLOW_JUDGED) --show $(OVERFLOW_SHOWN) \
	  $(addprefix $(OVERFLOW_RELEASED_DIR)/flow_out/,groute_overflow.rpt cts_overflow.rpt route_overflow.rpt) \
	  > $(OVERFLOW_RELEASED_DIR)/check.log 2>&1 || true
	@cat $(OVERFLOW_RELEASED_DIR)/check.log
	@if grep '^$(OVERFLOW_RELEASED_FAILED)' $(OVERFLOW_RELEASED_DIR)/check.log; then \
	  echo "overflow-check-released: PASS, the check failed on the layout of $(OVERFLOW_RELEASED_COMMIT)"; \
	else \
	  echo "overflow-check-released: FAIL, the check did not fail on the layout of $(OVERFLOW_RELEASED_COMMIT)"; exit 1; \
	fi

# Write the patch from the difference of this checkout's stage scripts to the
# commit's, which must be the measurement alone
overflow-released-patch:
	{ echo "Written by make overflow-released-patch: the overflow measurement added to the"; \
	  echo "global routes of the layout scripts of $(OVERFLOW_RELEASED_COMMIT)."; \
	  git diff $(OVERFLOW_RELEASED_COMMIT) -- flow/groute.tcl flow/cts.tcl flow/route.tcl; } > checks/overflow_released.patch

.PHONY: overflow-check overflow-check-released overflow-released-patch
