# Bench entries on the RTL at zero delay, at the drive points and periods of
# the simulation with delays

BENCH_MATRIX_DIR := $(BUILD)/bench_matrix
BENCH_MATRIX_JOBS := 4
BENCH_MATRIX_a0 := $(DESIGN) $(BENCH_OUT)/obj/bench
BENCH_MATRIX_a1 := $(A1_DESIGN) $(A1_DIR)/bench/obj/bench
BENCH_MATRIX_a2 := $(A2_DESIGN) $(A2_DIR)/bench/obj/bench

# Every entry at four drive points and four seeds, then the branch entry at
# seeds 100 to 160 at the slow corner's drive point
bench-matrix: bench a1-bench a2-bench checks/bench_matrix.py
	@mkdir -p $(BENCH_MATRIX_DIR); failed=0; \
	for revision in a0 a1 a2; do \
	  case $$revision in a0) set -- $(BENCH_MATRIX_a0);; a1) set -- $(BENCH_MATRIX_a1);; a2) set -- $(BENCH_MATRIX_a2);; esac; \
	  echo "bench-matrix: revision $$revision"; \
	  python3 checks/bench_matrix.py --design $$1 --bench $$2 --out $(BENCH_MATRIX_DIR)/$$revision/entries \
	    --jobs $(BENCH_MATRIX_JOBS) > $(BENCH_MATRIX_DIR)/$$revision.entries.log 2>&1 || failed=$$((failed + 1)); \
	  grep '^bench-matrix: drive\|^bench-matrix: FAIL\|passed,' $(BENCH_MATRIX_DIR)/$$revision.entries.log; \
	  python3 checks/bench_matrix.py --design $$1 --bench $$2 --out $(BENCH_MATRIX_DIR)/$$revision/branch \
	    --drives 5.79 --branch-seeds 100:160 --jobs $(BENCH_MATRIX_JOBS) > $(BENCH_MATRIX_DIR)/$$revision.branch.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep 'passed,\|FAIL' $(BENCH_MATRIX_DIR)/$$revision.branch.log; \
	done; \
	echo "bench-matrix: tables in $(BENCH_MATRIX_DIR)/*.log"; \
	test $$failed -eq 0

.PHONY: bench-matrix
