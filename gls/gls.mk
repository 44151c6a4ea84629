# Gate-level simulation with delays

GLS_DIR := $(BUILD)/gls
GLS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
GLS_REVISIONS := a0 a1 a2
GLS_FLOW_a0 := $(FLOW_DIR)
GLS_FLOW_a1 := $(A1_FLOW_DIR)
GLS_FLOW_a2 := $(A2_FLOW_DIR)
SDF_THREADS := 4

# SDF views: the wires extracted once, then one corner a session, and a copy
# whose SRAM checks carry the kit model's conditions for simulation
# $(1) names the revision
define gls_sdf_rules
$(GLS_DIR)/$(1)/sdf/exu.spef: $(GLS_FLOW_$(1))/final.def flow/sdf.tcl flow/config.tcl
	mkdir -p $$(@D)
	SDF_STEP=extract SDF_DIR=$$(@D) FLOW_DIR=$(GLS_FLOW_$(1)) SDF_THREADS=$(SDF_THREADS) \
	  $(OPENROAD) -no_splash -exit flow/sdf.tcl > $$(@D)/extract.log 2>&1 || { tail -5 $$(@D)/extract.log; exit 1; }
	@grep '^sdf:' $$(@D)/extract.log

$(foreach corner,$(GLS_CORNERS),$(GLS_DIR)/$(1)/sdf/exu_$(corner).sdf): $(GLS_DIR)/$(1)/sdf/exu_%.sdf: \
  $(GLS_DIR)/$(1)/sdf/exu.spef flow/sdf.tcl flow/config.tcl $(SDC_FILES)
	SDF_STEP=$$* SDF_DIR=$$(@D) FLOW_DIR=$(GLS_FLOW_$(1)) SDF_THREADS=$(SDF_THREADS) \
	  $(OPENROAD) -no_splash -exit flow/sdf.tcl > $$(@D)/$$*.log 2>&1 || { tail -5 $$(@D)/$$*.log; exit 1; }
	@grep '^sdf:' $$(@D)/$$*.log

$(foreach corner,$(GLS_CORNERS),$(GLS_DIR)/$(1)/sdf/exu_$(corner)_sim.sdf): %_sim.sdf: %.sdf gls/sram_sdf.py
	python3 gls/sram_sdf.py --sdf $$< --out $$@ > $$*_sim.log 2>&1 || { tail -5 $$*_sim.log; exit 1; }
	@tail -1 $$*_sim.log

$(1)-sdf: $(foreach corner,$(GLS_CORNERS),$(GLS_DIR)/$(1)/sdf/exu_$(corner).sdf $(GLS_DIR)/$(1)/sdf/exu_$(corner)_sim.sdf)
endef

$(foreach revision,$(GLS_REVISIONS),$(eval $(call gls_sdf_rules,$(revision))))

sdf: $(addsuffix -sdf,$(GLS_REVISIONS))

# SDF against timing without margins, on A2's worst setup path at slow and
# worst hold path at fast
sdf-compare: a2-sdf gls/sdf_compare.py
	@for corner in $(GLS_CORNERS); do \
	  python3 gls/sdf_compare.py --report $(GLS_DIR)/a2/sdf/exu_$${corner}_path.rpt \
	    --sdf $(GLS_DIR)/a2/sdf/exu_$${corner}.sdf --out $(GLS_DIR)/a2/sdf/exu_$${corner}_compare.tsv || exit 1; \
	done

# Drive and read points of the bench at each corner
gls-points: sdf gls/points.py
	@for revision in $(GLS_REVISIONS); do for corner in $(GLS_CORNERS); do \
	  echo "gls-points: $$revision"; \
	  python3 gls/points.py --ports $(GLS_DIR)/$$revision/sdf/exu_$${corner}_ports.txt || exit 1; \
	done; done

.PHONY: sdf sdf-compare gls-points $(addsuffix -sdf,$(GLS_REVISIONS))

# Annotated runs at func122's period, with the ring at 40 ns
GLS_VIEW_slow := slow_1p08V_125C
GLS_VIEW_fast := fast_1p32V_m40C
GLS_DESIGN_a0 := $(DESIGN)
GLS_DESIGN_a1 := $(A1_DESIGN)
GLS_DESIGN_a2 := $(A2_DESIGN)
GLS_JOBS := 3
GLS_HARNESS := gls/exempt.py gls/exempt.txt gls/resets.py gls/judge.py

# The exemption and reset harness of a revision for a bench top other than
# exu_tb: $(1) revision, $(2) folder, $(3) bench top
define gls_harness
	rm -rf $(2)
	mkdir -p $(2)/harness
	python3 gls/exempt.py $(GLS_FLOW_$(1))/final.v --check gls/exempt.txt --harness $(2)/harness/exempt_tb.sv \
	  > $(2)/harness/exempt.log
	python3 gls/resets.py $(GLS_FLOW_$(1))/final.v --out $(2)/harness > $(2)/harness/resets.log
	sed 's/\<exu_tb\.dut\./$(3).dut./g' $(2)/harness/exempt_tb.sv > $(2)/harness/exempt_harness.sv
	sed 's/\<exu_tb\.dut\./$(3).dut./g' $(2)/harness/resets_monitor.sv > $(2)/harness/resets_harness.sv
endef

# $(1) revision, $(2) corner
define gls_run_rules
$(1)-gls-bench-$(2): $(1)-sdf $(GLS_DESIGN_$(1)) gls/bench_gls.py gls/points.py gls/x_monitor.sv \
  gls/crossing_monitor.sv gls/misses.tsv signoff/pending $(GLS_HARNESS)
	python3 gls/bench_gls.py --revision $(1) --corner $(2) --netlist $(GLS_FLOW_$(1))/final.v \
	  --sdf $(GLS_DIR)/$(1)/sdf/exu_$(GLS_VIEW_$(2))_sim.sdf --ports $(GLS_DIR)/$(1)/sdf/exu_$(GLS_VIEW_$(2))_ports.txt \
	  --design $(GLS_DESIGN_$(1)) --simulate "$(GLS_SIM)" --out $(GLS_DIR)/$(1)/bench_$(2) --jobs $(GLS_JOBS)

$(1)-gls-scan-$(2): $(1)-sdf gls/scan_gls.py gls/sdf_delays.py gls/sdf_paths.tcl checks/scan_shift.py \
  checks/scan_shift_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(1),$(GLS_DIR)/$(1)/scan_$(2),exu_scan_shift_tb)
	python3 gls/scan_gls.py --netlist $(GLS_FLOW_$(1))/final.v --sdf $(GLS_DIR)/$(1)/sdf/exu_$(GLS_VIEW_$(2))_sim.sdf \
	  --timing-sdf $(GLS_DIR)/$(1)/sdf/exu_$(GLS_VIEW_$(2)).sdf --corner $(2) --out $(GLS_DIR)/$(1)/scan_$(2) \
	  --threads $(GLS_THREADS) --harness $(GLS_DIR)/$(1)/scan_$(2)/harness/exempt_harness.sv \
	  --harness $(GLS_DIR)/$(1)/scan_$(2)/harness/resets_harness.sv
	python3 gls/judge.py $(GLS_DIR)/$(1)/scan_$(2)/sim --exempt gls/exempt.txt --tables $(GLS_DIR)/$(1)/scan_$(2)/harness \
	  --period core_clk=40 --period ring_clk=40 --no-x-monitor

.PHONY: $(1)-gls-bench-$(2) $(1)-gls-scan-$(2)
endef

# The four-state reset check at its own 8.68 ns, slow corner: $(1) revision
define gls_reset_rules
$(1)-gls-reset-x: $(1)-sdf checks/reset_x_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(1),$(GLS_DIR)/$(1)/reset_x,exu_reset_x_tb)
	$(GLS_SIM) --netlist $(GLS_FLOW_$(1))/final.v --sdf $(GLS_DIR)/$(1)/sdf/exu_slow_1p08V_125C_sim.sdf --corner slow \
	  --top exu_reset_x_tb --scope exu_reset_x_tb.dut --source checks/reset_x_tb.sv \
	  --top exu_gls_exempt --source $(GLS_DIR)/$(1)/reset_x/harness/exempt_harness.sv \
	  --top exu_gls_resets --source $(GLS_DIR)/$(1)/reset_x/harness/resets_harness.sv \
	  --verdict '^RESET-X (?P<verdict>PASS|FAIL)\b' --out $(GLS_DIR)/$(1)/reset_x/sim
	python3 gls/judge.py $(GLS_DIR)/$(1)/reset_x/sim --exempt gls/exempt.txt --tables $(GLS_DIR)/$(1)/reset_x/harness \
	  --period core_clk=8.68 --period ring_clk=40 --no-x-monitor

.PHONY: $(1)-gls-reset-x
endef

$(foreach revision,$(GLS_REVISIONS),$(foreach corner,slow fast,$(eval $(call gls_run_rules,$(revision),$(corner)))))
$(foreach revision,$(GLS_REVISIONS),$(eval $(call gls_reset_rules,$(revision))))

# The entries that check what crosses between the clocks run again at four
# more seeds. Each offset is added to the entry's +seed and to its
# +then_seed, which is set also where no test follows and the bench then
# ignores it. A listed miss is judged as at the entry's own seed, except that
# a run at another seed may also pass.
#
#   entry                    why it runs again
#   ring, reset_core,        updates, captures and resets of either side are
#   reset_ring, reset_both   placed against the other clock
#   branch                   in A1 and A2 it is followed by a1_flags, which
#                            sends clears through the ring at fixed core
#                            cycles and reads status across resets (A0's
#                            branch runs too, so that one list serves all)
#
# The other entries start each program through the ring and poll for its
# halt. The bench aligns its model to the first output word, so the cycle in
# which a word arrives is not checked (latency, conflicts with a1_round, alu,
# loops, streams, workload). The axi entry holds its IMEM burst until the run
# it asks for has arrived.
GLS_SEED_ENTRIES := branch ring reset_core reset_ring reset_both
GLS_SEED_OFFSETS := 100 200 300 400

# $(1) revision, $(2) corner
define gls_seed_rules
$(1)-gls-seeds-$(2): $(1)-sdf $(GLS_DESIGN_$(1)) gls/bench_gls.py gls/points.py gls/x_monitor.sv \
  gls/crossing_monitor.sv gls/misses.tsv signoff/pending $(GLS_HARNESS)
	python3 gls/bench_gls.py --revision $(1) --corner $(2) --netlist $(GLS_FLOW_$(1))/final.v \
	  --sdf $(GLS_DIR)/$(1)/sdf/exu_$(GLS_VIEW_$(2))_sim.sdf --ports $(GLS_DIR)/$(1)/sdf/exu_$(GLS_VIEW_$(2))_ports.txt \
	  --design $(GLS_DESIGN_$(1)) --simulate "$(GLS_SIM)" --out $(GLS_DIR)/$(1)/seeds_$(2) --jobs $(GLS_JOBS) \
	  $(addprefix --only ,$(GLS_SEED_ENTRIES)) $(addprefix --seed-offset ,$(GLS_SEED_OFFSETS))

.PHONY: $(1)-gls-seeds-$(2)
endef

$(foreach revision,$(GLS_REVISIONS),$(foreach corner,slow fast,$(eval $(call gls_seed_rules,$(revision),$(corner)))))

# Clock offsets at the crossings of every bench run, own seeds and others
GLS_BENCH_FOLDERS = $(foreach revision,$(GLS_REVISIONS),$(foreach corner,slow fast,\
  $(GLS_DIR)/$(revision)/bench_$(corner) $(GLS_DIR)/$(revision)/seeds_$(corner)))

gls-crossings: gls/crossing_offsets.py
	python3 gls/crossing_offsets.py $(GLS_BENCH_FOLDERS) --out $(GLS_DIR)/crossings.tsv

.PHONY: gls-crossings

# Review case R3-10 with delays: the time at which core_rst_n falls swept
# across a ring_clk edge, slow corner. $(1) revision, $(2) its name
GLS_SWEEP_JOBS := 4
define gls_sweep_rules
$(1)-gls-sweep: $(1)-sdf gls/status_sweep.py gls/status_sweep_tb.sv
	python3 gls/status_sweep.py --revision $(2) --netlist $(GLS_FLOW_$(1))/final.v \
	  --sdf $(GLS_DIR)/$(1)/sdf/exu_slow_1p08V_125C_sim.sdf --out $(GLS_DIR)/$(1)/sweep --jobs $(GLS_SWEEP_JOBS) \
	  --simulate "$(GLS_SIM) --threads 1"

.PHONY: $(1)-gls-sweep
endef

$(eval $(call gls_sweep_rules,a1,A1))
$(eval $(call gls_sweep_rules,a2,A2))

# Bad inputs, each expected to fail
# A period below the delay of a fetch path that the bench exercises, taken
# from the SDF without derate or uncertainty; zero delay passes there
gls-bad-setup: a0-sdf gls/setup_fault.py gls/sdf_delays.py gls/sdf_paths.tcl gls/setup_watch.sv
	python3 gls/setup_fault.py --netlist $(FLOW_DIR)/final.v --sdf $(GLS_DIR)/a0/sdf/exu_slow_1p08V_125C.sdf \
	  --sim-sdf $(GLS_DIR)/a0/sdf/exu_slow_1p08V_125C_sim.sdf --out $(GLS_DIR)/bad_setup --threads $(GLS_THREADS)

# The clock of one scan flop later than its hold margin in the fast SDF
gls-bad-hold: a0-sdf gls/hold_fault.py gls/scan_gls.py
	mkdir -p $(GLS_DIR)/bad_hold
	python3 gls/hold_fault.py --netlist $(FLOW_DIR)/final.v --sdf $(GLS_DIR)/a0/sdf/exu_fast_1p32V_m40C_sim.sdf \
	  --out $(GLS_DIR)/bad_hold/exu_fast_1p32V_m40C_late_clock.sdf
	python3 gls/scan_gls.py --netlist $(FLOW_DIR)/final.v --sdf $(GLS_DIR)/bad_hold/exu_fast_1p32V_m40C_late_clock.sdf \
	  --corner fast --out $(GLS_DIR)/bad_hold/scan --threads $(GLS_THREADS)

# One instance's entry deleted from the SDF
GLS_DROPPED := u_ring.u_status_ack_sync.meta$$_DFF_PP0_
gls-bad-annotation: a0-sdf gls/sdf_drop.py gls/sdf_cover.py
	mkdir -p $(GLS_DIR)/bad_annotation
	python3 gls/sdf_drop.py --sdf $(GLS_DIR)/a0/sdf/exu_slow_1p08V_125C_sim.sdf --instance '$(GLS_DROPPED)' \
	  --out $(GLS_DIR)/bad_annotation/exu_slow_1p08V_125C_sim.sdf
	cover=0; run=0; \
	  python3 gls/sdf_cover.py --netlist $(FLOW_DIR)/final.v --sdf $(GLS_DIR)/bad_annotation/exu_slow_1p08V_125C_sim.sdf \
	    || cover=$$?; \
	  $(GLS_SIM) --netlist $(FLOW_DIR)/final.v --sdf $(GLS_DIR)/bad_annotation/exu_slow_1p08V_125C_sim.sdf --corner slow \
	    --source tb/exu_isa_pkg.sv --source tb/exu_model_pkg.sv --source tb/exu_tb.sv --incdir tb \
	    --plusarg "+test=latency +seed=1 +period_ns=8.138 +drive_ns=$$(python3 gls/points.py --drive \
	      --ports $(GLS_DIR)/a0/sdf/exu_slow_1p08V_125C_ports.txt)" --out $(GLS_DIR)/bad_annotation/sim \
	    || run=$$?; \
	  test $$cover -eq 0 -a $$run -eq 0

# An extra-seed run that the bench's watchdog stops before its test ends
gls-bad-seeds: a0-sdf gls/bench_gls.py gls/crossing_monitor.sv $(GLS_HARNESS)
	python3 gls/bench_gls.py --revision a0 --corner slow --netlist $(FLOW_DIR)/final.v \
	  --sdf $(GLS_DIR)/a0/sdf/exu_slow_1p08V_125C_sim.sdf --ports $(GLS_DIR)/a0/sdf/exu_slow_1p08V_125C_ports.txt \
	  --design $(GLS_DESIGN_a0) --simulate "$(GLS_SIM)" --out $(GLS_DIR)/bad_seeds --jobs 1 \
	  --only ring --seed-offset 100 --plusarg +watchdog_us=40

# A0's ring run at slow with one offset line cut short, and without its log
GLS_CROSSING_SOURCE = $(GLS_DIR)/a0/bench_slow
gls-bad-crossings-line: gls/crossing_offsets.py
	rm -rf $(GLS_DIR)/bad_crossings_line
	mkdir -p $(GLS_DIR)/bad_crossings_line/ring
	cp $(GLS_CROSSING_SOURCE)/summary.json $(GLS_DIR)/bad_crossings_line/
	sed '0,/^GLS-CROSS status /s/^\(GLS-CROSS status [0-9]*\) .*/\1/' $(GLS_CROSSING_SOURCE)/ring/sim.log \
	  > $(GLS_DIR)/bad_crossings_line/ring/sim.log
	python3 gls/crossing_offsets.py $(GLS_DIR)/bad_crossings_line --entry ring \
	  --out $(GLS_DIR)/bad_crossings_line/crossings.tsv

gls-bad-crossings-log: gls/crossing_offsets.py
	rm -rf $(GLS_DIR)/bad_crossings_log
	mkdir -p $(GLS_DIR)/bad_crossings_log
	cp $(GLS_CROSSING_SOURCE)/summary.json $(GLS_DIR)/bad_crossings_log/
	python3 gls/crossing_offsets.py $(GLS_DIR)/bad_crossings_log --entry ring \
	  --out $(GLS_DIR)/bad_crossings_log/crossings.tsv

.PHONY: gls-bad-setup gls-bad-hold gls-bad-annotation gls-bad-seeds gls-bad-crossings-line gls-bad-crossings-log

# Every annotated run, the bad inputs and the status sweeps
# A step expected to fail must fail with its own message, or make gls fails.
GLS_STEPS := sdf-compare $(foreach revision,$(GLS_REVISIONS),$(revision)-gls-bench-slow $(revision)-gls-bench-fast \
  $(revision)-gls-seeds-slow $(revision)-gls-seeds-fast \
  $(revision)-gls-scan-slow $(revision)-gls-scan-fast $(revision)-gls-reset-x) a2-gls-sweep \
  a2-reset-window a2-reset-window-late-strobe gls-crossings
GLS_FAILS := gls-bad-setup gls-bad-hold gls-bad-annotation gls-bad-seeds gls-bad-crossings-line gls-bad-crossings-log \
  a2-reset-window-bad
GLS_SIGN_gls-bad-setup := ^setup-fault: FAIL, BENCH FAIL at
GLS_SIGN_gls-bad-hold := ^scan-gls: run: bench verdict FAIL
GLS_SIGN_gls-bad-annotation := ^gls_sim: annotation fault: .*instances not annotated
GLS_SIGN_gls-bad-seeds := ^gls-bench: a0 slow ring-seed108 +FAIL in
GLS_SIGN_gls-bad-crossings-line := ^crossings: FAIL, .*ring/sim.log line [0-9]+: unparsed line: GLS-CROSS status [0-9]+
GLS_SIGN_gls-bad-crossings-log := ^crossings: FAIL, no log .*ring/sim.log
GLS_SIGN_a2-reset-window-bad := ^RESET-WINDOW FAIL \(slow: [0-9]+ void points\)

# $(1) names a step that is expected to fail
define gls_fail_step
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(1) > $(GLS_DIR)/logs/$(1).log 2>&1; then \
	  failed=$$((failed + 1)); verdict="FAIL, it passed and was expected to fail"; \
	elif grep -Eq '$(GLS_SIGN_$(1))' $(GLS_DIR)/logs/$(1).log; then \
	  passed=$$((passed + 1)); verdict="failed as expected"; \
	else failed=$$((failed + 1)); verdict="FAIL, it failed for another reason"; fi; \
	echo "gls: $(1) $$verdict in $$(( $$(date +%s) - start )) s"; \

endef

gls:
	@mkdir -p $(GLS_DIR)/logs
	@passed=0; failed=0; \
	for step in $(GLS_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(GLS_DIR)/logs/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "gls: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  grep -h 'listed miss' $(GLS_DIR)/logs/$$step.log | sed 's/^gls-bench: /gls:   /' || true; \
	done; \
	$(foreach step,$(GLS_FAILS),$(call gls_fail_step,$(step))) \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory a1-gls-sweep > $(GLS_DIR)/logs/a1-gls-sweep.log 2>&1; then \
	  failed=$$((failed + 1)); verdict="FAIL, A1 kept W at every offset"; \
	elif grep -q '^STATUS-SWEEP FAIL (revision A1: R3-10 shown' $(GLS_DIR)/logs/a1-gls-sweep.log; then \
	  passed=$$((passed + 1)); verdict="failed as expected, R3-10 shown"; \
	elif grep -q '^STATUS-SWEEP VOID (revision A1: the enable never moved' $(GLS_DIR)/logs/a1-gls-sweep.log; then \
	  passed=$$((passed + 1)); \
	  verdict="VOID: the enable of ring_status_q never moved at the edge, so this run cannot show R3-10 in A1, which keeps its zero-delay evidence (make skew-window-a1) and stays listed for A0 and A1"; \
	else failed=$$((failed + 1)); verdict="FAIL, see $(GLS_DIR)/logs/a1-gls-sweep.log"; fi; \
	echo "gls: a1-gls-sweep $$verdict in $$(( $$(date +%s) - start )) s"; \
	python3 gls/violations.py $(addprefix $(GLS_DIR)/,$(GLS_REVISIONS)) --out $(GLS_DIR)/violations.tsv \
	  > $(GLS_DIR)/logs/violations.log || failed=$$((failed + 1)); \
	tail -1 $(GLS_DIR)/logs/violations.log; \
	echo "gls: $$passed passed, $$failed failed, logs in $(GLS_DIR)/logs"; \
	test $$failed -eq 0

.PHONY: gls
