# Testbench sources: the bench of release 1.5 with the revision A1 and A2
# patches, which design.json names

BENCH_SRC := build/bench_src
BENCH_PATCHES := a1_model.patch a1_bench.patch a2_model.patch a2_bench.patch
BENCH_PATCH_FILES := $(addprefix eco/,$(BENCH_PATCHES))
BENCH_JOBS := 4

$(BENCH_SRC)/tb/exu_tb.sv: $(shell find tb -type f) $(BENCH_PATCH_FILES)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	for name in $(BENCH_PATCHES); do \
	  echo "bench-src: applying eco/$$name"; \
	  patch -p1 -d $(BENCH_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/$$name; \
	done

bench-src: $(BENCH_SRC)/tb/exu_tb.sv

# Every bench run, started from the repository root as sign-off does
bench-b0: bench-src
	python3 $(BENCH_SRC)/tb/run_bench.py --design design.json --jobs $(BENCH_JOBS) --out build/bench

.PHONY: bench-src bench-b0

# Release 1.5, from which revisions A0, A1 and A2 are rebuilt, unpacked from
# its commit into a folder of its own with a build folder inside it
R15_COMMIT := 42e7687
R15_DIR := $(BUILD)/r15

$(R15_DIR)/Makefile:
	rm -rf $(R15_DIR)
	mkdir -p $(R15_DIR)
	git archive $(R15_COMMIT) | tar -x -C $(R15_DIR)
	mkdir -p $(R15_DIR)/build

r15-src: $(R15_DIR)/Makefile

.PHONY: r15-src
