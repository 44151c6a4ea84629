# Layout XOR of revision A1, and the spare map of A1 and A2

A1_LAYOUT_DIR ?= $(or $(A1_FLOW_DIR),$(BUILD)/a1/flow)
XOR_DIR ?= $(BUILD)/a1/xor
XOR_BEFORE ?= $(FLOW_DIR)/final.gds
XOR_AFTER ?= $(A1_LAYOUT_DIR)/final.gds
XOR_THREADS := 2
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
XOR_RUN = $(KLAYOUT_PYTHON) checks/gds_xor.py --top $(TOP) --threads $(XOR_THREADS)

# Every layer outside the routing stack must match revision A0
xor:
	mkdir -p $(XOR_DIR)
	$(XOR_RUN) $(XOR_BEFORE) $(XOR_AFTER) --report $(XOR_DIR)/xor.rpt 2>&1 | tee $(XOR_DIR)/xor.log

# The XOR must catch one spare cell moved by a site
xor-fault:
	mkdir -p $(XOR_DIR)/fault
	$(KLAYOUT_PYTHON) checks/faults/move_spare.py $(XOR_AFTER) $(A1_LAYOUT_DIR)/final.def $(XOR_DIR)/fault/final.gds
	status=0; \
	$(XOR_RUN) $(XOR_BEFORE) $(XOR_DIR)/fault/final.gds --report $(XOR_DIR)/fault/xor.rpt \
	  > $(XOR_DIR)/fault/xor.log 2>&1 || status=$$?; \
	cat $(XOR_DIR)/fault/xor.log; \
	if [ $$status -eq 1 ] && grep -q '^XOR FAIL: Activ.drawing (1/0)' $(XOR_DIR)/fault/xor.log; then \
	  echo "xor-fault: PASS, the moved spare cell was caught"; \
	else \
	  echo "xor-fault: FAIL, the XOR ended with $$status and did not report the moved cell"; exit 1; \
	fi

# Spare-cell table, page and picture, committed with this rule as their generator
A2_LAYOUT_DIR ?= $(or $(A2_FLOW_DIR),$(BUILD)/a2/flow)
SPARE_MAP_DIR ?= doc
SPARE_MAP_GDS ?= $(A2_LAYOUT_DIR)/final.gds
spare-map:
	$(KLAYOUT_PYTHON) flow/spare_map.py --a0-def $(FLOW_DIR)/final.def \
	  --a1-def $(A1_LAYOUT_DIR)/final.def --a1-report $(A1_LAYOUT_DIR)/eco_spares.rpt \
	  --a2-def $(A2_LAYOUT_DIR)/final.def --a2-report $(A2_LAYOUT_DIR)/eco_spares.rpt \
	  --gds $(SPARE_MAP_GDS) --csv $(SPARE_MAP_DIR)/spare_cells.csv \
	  --rst $(SPARE_MAP_DIR)/spare_cells.rst --png $(SPARE_MAP_DIR)/spare_cells.png

.PHONY: xor xor-fault spare-map
