# Revision A1 sources and testbench

A1_DIR := build/a1
A1_SRC := $(A1_DIR)/src
A1_DESIGN := $(A1_DIR)/design.json
A1_BENCH_JOBS := 3

# Patches in the order they apply
A1_PATCHES := a1_rtl.patch a1_model.patch a1_bench.patch
A1_PATCH_FILES := $(addprefix eco/,$(A1_PATCHES))
A1_FROZEN := $(shell find rtl tb -type f) design.json

$(A1_PATCH_FILES):
	@echo "a1-src: $@ is missing" >&2
	@exit 1

# Copy the frozen sources afresh and patch the copy
$(A1_DESIGN): $(A1_FROZEN) $(A1_PATCH_FILES) eco/a1_design.py
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r rtl tb design.json $(A1_SRC)/
	for name in $(A1_PATCHES); do \
	  echo "a1-src: applying eco/$$name"; \
	  patch -p1 -d $(A1_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/$$name; \
	done
	python3 eco/a1_design.py --design design.json --src $(A1_SRC) --out $@

a1-src: $(A1_DESIGN)

# Every run of the A1 bench, started from the repository root as sign-off does
a1-bench: $(A1_DESIGN)
	python3 $(A1_SRC)/tb/run_bench.py --design $(A1_DESIGN) --jobs $(A1_BENCH_JOBS) --out $(A1_DIR)/bench

.PHONY: a1-src a1-bench

# Revision A2 sources and testbench, A1's patched further
A2_DIR := build/a2
A2_SRC := $(A2_DIR)/src
A2_DESIGN := $(A2_DIR)/design.json
A2_PATCHES := $(A1_PATCHES) a2_rtl.patch a2_model.patch a2_bench.patch
A2_PATCH_FILES := $(addprefix eco/,$(A2_PATCHES))

$(filter-out $(A1_PATCH_FILES),$(A2_PATCH_FILES)):
	@echo "a2-src: $@ is missing" >&2
	@exit 1

$(A2_DESIGN): $(A1_FROZEN) $(A2_PATCH_FILES) eco/a1_design.py eco/a2_design.py
	rm -rf $(A2_SRC)
	mkdir -p $(A2_SRC)
	cp -r rtl tb design.json $(A2_SRC)/
	for name in $(A2_PATCHES); do \
	  echo "a2-src: applying eco/$$name"; \
	  patch -p1 -d $(A2_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/$$name; \
	done
	python3 eco/a1_design.py --design design.json --src $(A2_SRC) --out $(A2_DIR)/design_a1_runs.json
	python3 eco/a2_design.py --design $(A2_DIR)/design_a1_runs.json --out $@

a2-src: $(A2_DESIGN)

a2-bench: $(A2_DESIGN)
	python3 $(A2_SRC)/tb/run_bench.py --design $(A2_DESIGN) --jobs $(A1_BENCH_JOBS) --out $(A2_DIR)/bench

.PHONY: a2-src a2-bench
