# Bench entries on the RTL at zero delay, at the drive points and periods of
# the simulation with delays

BENCH_MATRIX_DIR := $(BUILD)/bench_matrix
BENCH_MATRIX_JOBS := 4

# Every entry at four drive points and four seeds, then the branch entry at
# seeds 100 to 160 at the slow corner's drive point
bench-matrix: bench checks/bench_matrix.py
	@mkdir -p $(BENCH_MATRIX_DIR); failed=0; \
	python3 checks/bench_matrix.py --design $(DESIGN) --bench $(BENCH_OUT)/obj/bench --out $(BENCH_MATRIX_DIR)/entries \
	  --jobs $(BENCH_MATRIX_JOBS) > $(BENCH_MATRIX_DIR)/entries.log 2>&1 || failed=$$((failed + 1)); \
	grep '^bench-matrix: drive\|^bench-matrix: FAIL\|passed,' $(BENCH_MATRIX_DIR)/entries.log; \
	python3 checks/bench_matrix.py --design $(DESIGN) --bench $(BENCH_OUT)/obj/bench --out $(BENCH_MATRIX_DIR)/branch \
	  --drives 5.79 --branch-seeds 100:160 --jobs $(BENCH_MATRIX_JOBS) > $(BENCH_MATRIX_DIR)/branch.log 2>&1 \
	  || failed=$$((failed + 1)); \
	grep 'passed,\|FAIL' $(BENCH_MATRIX_DIR)/branch.log; \
	echo "bench-matrix: tables in $(BENCH_MATRIX_DIR)/*.log"; \
	test $$failed -eq 0

.PHONY: bench-matrix

