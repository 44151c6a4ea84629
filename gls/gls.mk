# Gate-level simulation with delays

GLS_DIR := $(BUILD)/gls
GLS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
GLS_LAYOUT := $(GLS_DIR)/b0/layout
GLS_LAYOUT_FILES := final.def final.v
GLS_SDF := $(GLS_DIR)/b0/sdf
GLS_NETLIST := $(GLS_LAYOUT)/final.v
SDF_THREADS := 4
SDF_SCRIPT ?= flow/sdf.tcl

# Copy of the final layout
# Every run reads a copy of the layout in a folder of its own, so that a
# rebuild of the layout while the runs go on cannot change their input.
# make gls takes the copy once at its start.
gls-layout:
	@for file in $(GLS_LAYOUT_FILES); do \
	  test -s $(FLOW_DIR)/$$file || { echo "gls-layout: FAIL, no $(FLOW_DIR)/$$file, run make layout"; exit 1; }; \
	done
	@mkdir -p $(GLS_LAYOUT)
	@for file in $(GLS_LAYOUT_FILES); do \
	  if cmp -s $(FLOW_DIR)/$$file $(GLS_LAYOUT)/$$file; then echo "gls-layout: $$file unchanged"; \
	  else cp -p $(FLOW_DIR)/$$file $(GLS_LAYOUT)/$$file; echo "gls-layout: copied $(FLOW_DIR)/$$file"; fi; \
	done
	@cd $(GLS_LAYOUT) && sha256sum $(GLS_LAYOUT_FILES) > layout.sha256 && cut -c1-16,65- layout.sha256

$(addprefix $(GLS_LAYOUT)/,$(GLS_LAYOUT_FILES)):
	@echo "gls: no $@, make gls-layout copies it from $(FLOW_DIR)"
	@exit 1

.PHONY: gls-layout

# SDF views
# The wires are extracted once, then each corner is written in a session of
# its own, and a copy whose SRAM checks carry the kit model's conditions is
# what the simulation reads.
$(GLS_SDF)/exu.spef: $(GLS_LAYOUT)/final.def $(SDF_SCRIPT) flow/config.tcl
	mkdir -p $(@D)
	SDF_STEP=extract SDF_DIR=$(@D) FLOW_DIR=$(GLS_LAYOUT) SDF_THREADS=$(SDF_THREADS) \
	  $(OPENROAD) -no_splash -exit $(SDF_SCRIPT) > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }
	@grep '^sdf:' $(@D)/extract.log

$(foreach corner,$(GLS_CORNERS),$(GLS_SDF)/exu_$(corner).sdf): $(GLS_SDF)/exu_%.sdf: \
  $(GLS_SDF)/exu.spef $(SDF_SCRIPT) flow/config.tcl $(SDC_FILES)
	SDF_STEP=$* SDF_DIR=$(@D) FLOW_DIR=$(GLS_LAYOUT) SDF_THREADS=$(SDF_THREADS) \
	  $(OPENROAD) -no_splash -exit $(SDF_SCRIPT) > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@grep '^sdf:' $(@D)/$*.log

$(foreach corner,$(GLS_CORNERS),$(GLS_SDF)/exu_$(corner)_sim.sdf): %_sim.sdf: %.sdf gls/sram_sdf.py
	python3 gls/sram_sdf.py --sdf $< --out $@ > $*_sim.log 2>&1 || { tail -5 $*_sim.log; exit 1; }
	@tail -1 $*_sim.log

# Runs with scan_en held at 0 read a copy without the scan flops' SCD checks.
# The chip's flop then takes D whatever SCD does, while the kit's model checks
# SCD in every mode and would turn the flop unknown where a reset clears its
# scan source next to an edge. Scan runs keep those checks.
$(foreach corner,$(GLS_CORNERS),$(GLS_SDF)/exu_$(corner)_func.sdf): %_func.sdf: %_sim.sdf gls/scan_data_sdf.py
	python3 gls/scan_data_sdf.py --sdf $< --out $@ > $*_func.log 2>&1 || { tail -5 $*_func.log; exit 1; }
	@tail -2 $*_func.log | head -1

sdf: $(foreach corner,$(GLS_CORNERS),$(GLS_SDF)/exu_$(corner).sdf $(GLS_SDF)/exu_$(corner)_sim.sdf \
  $(GLS_SDF)/exu_$(corner)_func.sdf)

# SDF against timing without margins, on the worst setup path at slow and
# the worst hold path at fast
sdf-compare: sdf gls/sdf_compare.py
	@for corner in $(GLS_CORNERS); do \
	  python3 gls/sdf_compare.py --report $(GLS_SDF)/exu_$${corner}_path.rpt \
	    --sdf $(GLS_SDF)/exu_$${corner}.sdf --out $(GLS_SDF)/exu_$${corner}_compare.tsv || exit 1; \
	done

# Drive and read points of the bench at each corner
gls-points: sdf gls/points.py
	@for corner in $(GLS_CORNERS); do \
	  python3 gls/points.py --ports $(GLS_SDF)/exu_$${corner}_ports.txt || exit 1; \
	done

.PHONY: sdf sdf-compare gls-points

# Annotated runs at func122's period, with the ring at 40 ns
GLS_VIEW_slow := slow_1p08V_125C
GLS_VIEW_fast := fast_1p32V_m40C
GLS_JOBS := 4
GLS_PENDING := tb/pending
GLS_HARNESS := gls/exempt.py gls/exempt.txt gls/resets.py gls/judge.py
gls_sdf = $(GLS_SDF)/exu_$(GLS_VIEW_$(1))_func.sdf
gls_scan_sdf = $(GLS_SDF)/exu_$(GLS_VIEW_$(1))_sim.sdf
gls_ports = $(GLS_SDF)/exu_$(GLS_VIEW_$(1))_ports.txt

# The exemption and reset harness for a bench top other than exu_tb:
# $(1) folder, $(2) bench top, $(3) netlist, $(4) exemption list
define gls_harness
	rm -rf $(1)
	mkdir -p $(1)/harness
	python3 gls/exempt.py $(3) --check $(4) --harness $(1)/harness/exempt_tb.sv > $(1)/harness/exempt.log
	python3 gls/resets.py $(3) --out $(1)/harness > $(1)/harness/resets.log
	sed 's/\<exu_tb\.dut\./$(2).dut./g' $(1)/harness/exempt_tb.sv > $(1)/harness/exempt_harness.sv
	sed 's/\<exu_tb\.dut\./$(2).dut./g' $(1)/harness/resets_monitor.sv > $(1)/harness/resets_harness.sv
endef

# Bench entries of one corner: $(1) corner, $(2) folder, $(3) further options
gls_bench = python3 gls/bench_gls.py --revision b0 --corner $(1) --netlist $(GLS_NETLIST) \
  --sdf $(call gls_sdf,$(1)) --ports $(call gls_ports,$(1)) --design $(DESIGN) --simulate "$(GLS_SIM)" \
  --pending $(GLS_PENDING) --out $(2) --jobs $(GLS_JOBS) $(3)

# The entries that check what crosses between the clocks run again at four
# more seeds. Each offset is added to the entry's +seed and to its
# +then_seed, which is set also where no test follows and the bench then
# ignores it. A listed miss is judged as at the entry's own seed, except that
# a run at another seed may also pass.
#
#   entry                    why it runs again
#   ring, reset_core,        updates, captures and resets of either side are
#   reset_ring, reset_both   placed against the other clock
#   branch                   followed by a1_flags, which sends clears through
#                            the ring at fixed core cycles and reads status
#                            across resets
#
# The other entries start each program through the ring and poll for its
# halt. The bench aligns its model to the first output word, so the cycle in
# which a word arrives is not checked (latency, conflicts with a1_round, alu,
# loops, streams, workload). The axi entry holds its IMEM burst until the run
# it asks for has arrived.
GLS_SEED_ENTRIES := branch ring reset_core reset_ring reset_both
GLS_SEED_OFFSETS := 100 200 300 400

# $(1) corner
define gls_run_rules
gls-bench-$(1): sdf bench-src gls/bench_gls.py gls/points.py gls/x_monitor.sv gls/crossing_monitor.sv gls/misses.tsv \
  $(GLS_PENDING) $(GLS_HARNESS)
	$(call gls_bench,$(1),$(GLS_DIR)/b0/bench_$(1))

gls-seeds-$(1): sdf bench-src gls/bench_gls.py gls/points.py gls/x_monitor.sv gls/crossing_monitor.sv gls/misses.tsv \
  $(GLS_PENDING) $(GLS_HARNESS)
	$(call gls_bench,$(1),$(GLS_DIR)/b0/seeds_$(1),$(addprefix --only ,$(GLS_SEED_ENTRIES)) \
	  $(addprefix --seed-offset ,$(GLS_SEED_OFFSETS)))

gls-scan-$(1): sdf gls/scan_gls.py gls/sdf_delays.py gls/sdf_paths.tcl checks/scan_shift.py checks/scan_shift_tb.sv \
  $(GLS_HARNESS)
	$(call gls_harness,$(GLS_DIR)/b0/scan_$(1),exu_scan_shift_tb,$(GLS_NETLIST),gls/exempt.txt)
	python3 gls/scan_gls.py --netlist $(GLS_NETLIST) --sdf $(call gls_scan_sdf,$(1)) \
	  --timing-sdf $(GLS_SDF)/exu_$(GLS_VIEW_$(1)).sdf --corner $(1) --out $(GLS_DIR)/b0/scan_$(1) \
	  --threads $(GLS_THREADS) --harness $(GLS_DIR)/b0/scan_$(1)/harness/exempt_harness.sv \
	  --harness $(GLS_DIR)/b0/scan_$(1)/harness/resets_harness.sv
	python3 gls/judge.py $(GLS_DIR)/b0/scan_$(1)/sim --exempt gls/exempt.txt --tables $(GLS_DIR)/b0/scan_$(1)/harness \
	  --period core_clk=40 --period ring_clk=40 --no-x-monitor

.PHONY: gls-bench-$(1) gls-seeds-$(1) gls-scan-$(1)
endef

$(foreach corner,slow fast,$(eval $(call gls_run_rules,$(corner))))

# The four-state reset check at its own 8.68 ns, slow corner
gls-reset-x: sdf checks/reset_x_tb.sv $(GLS_HARNESS)
	$(call gls_harness,$(GLS_DIR)/b0/reset_x,exu_reset_x_tb,$(GLS_NETLIST),gls/exempt.txt)
	$(GLS_SIM) --netlist $(GLS_NETLIST) --sdf $(call gls_sdf,slow) --corner slow \
	  --top exu_reset_x_tb --scope exu_reset_x_tb.dut --source checks/reset_x_tb.sv \
	  --top exu_gls_exempt --source $(GLS_DIR)/b0/reset_x/harness/exempt_harness.sv \
	  --top exu_gls_resets --source $(GLS_DIR)/b0/reset_x/harness/resets_harness.sv \
	  --verdict '^RESET-X (?P<verdict>PASS|FAIL)\b' --out $(GLS_DIR)/b0/reset_x/sim
	python3 gls/judge.py $(GLS_DIR)/b0/reset_x/sim --exempt gls/exempt.txt --tables $(GLS_DIR)/b0/reset_x/harness \
	  --period core_clk=8.68 --period ring_clk=40 --no-x-monitor

.PHONY: gls-reset-x

# Clock offsets at the crossings of every bench run, own seeds and others
GLS_BENCH_FOLDERS = $(foreach corner,slow fast,$(GLS_DIR)/b0/bench_$(corner) $(GLS_DIR)/b0/seeds_$(corner))

gls-crossings: gls/crossing_offsets.py
	python3 gls/crossing_offsets.py $(GLS_BENCH_FOLDERS) --out $(GLS_DIR)/crossings.tsv

.PHONY: gls-crossings

# Bad inputs, each expected to fail
# A period below the delay of a fetch path that the bench exercises, taken
# from the SDF without derate or uncertainty; zero delay passes there
gls-bad-setup: sdf gls/setup_fault.py gls/sdf_delays.py gls/sdf_paths.tcl gls/setup_watch.sv
	python3 gls/setup_fault.py --netlist $(GLS_NETLIST) --sdf $(GLS_SDF)/exu_slow_1p08V_125C.sdf \
	  --sim-sdf $(call gls_sdf,slow) --out $(GLS_DIR)/bad_setup --threads $(GLS_THREADS)

# The clock of one scan flop later than its hold margin in the fast SDF
gls-bad-hold: sdf gls/hold_fault.py gls/scan_gls.py
	mkdir -p $(GLS_DIR)/bad_hold
	python3 gls/hold_fault.py --netlist $(GLS_NETLIST) --sdf $(call gls_scan_sdf,fast) \
	  --out $(GLS_DIR)/bad_hold/exu_fast_1p32V_m40C_late_clock.sdf
	python3 gls/scan_gls.py --netlist $(GLS_NETLIST) --sdf $(GLS_DIR)/bad_hold/exu_fast_1p32V_m40C_late_clock.sdf \
	  --corner fast --out $(GLS_DIR)/bad_hold/scan --threads $(GLS_THREADS)

# One instance's entry deleted from the SDF
GLS_DROPPED := u_ring.u_status_ack_sync.meta$$_DFF_PP0_
gls-bad-annotation: sdf bench-src gls/sdf_drop.py gls/sdf_cover.py
	mkdir -p $(GLS_DIR)/bad_annotation
	python3 gls/sdf_drop.py --sdf $(call gls_sdf,slow) --instance '$(GLS_DROPPED)' \
	  --out $(GLS_DIR)/bad_annotation/exu_slow_1p08V_125C_sim.sdf
	cover=0; run=0; \
	  python3 gls/sdf_cover.py --netlist $(GLS_NETLIST) --sdf $(GLS_DIR)/bad_annotation/exu_slow_1p08V_125C_sim.sdf \
	    || cover=$$?; \
	  $(GLS_SIM) --netlist $(GLS_NETLIST) --sdf $(GLS_DIR)/bad_annotation/exu_slow_1p08V_125C_sim.sdf --corner slow \
	    --source $(BENCH_SRC)/tb/exu_isa_pkg.sv --source $(BENCH_SRC)/tb/exu_model_pkg.sv \
	    --source $(BENCH_SRC)/tb/exu_tb.sv --incdir $(BENCH_SRC)/tb \
	    --plusarg "+test=latency +seed=1 +period_ns=8.138 +drive_ns=$$(python3 gls/points.py --drive \
	      --ports $(call gls_ports,slow))" --out $(GLS_DIR)/bad_annotation/sim \
	    || run=$$?; \
	  test $$cover -eq 0 -a $$run -eq 0

# An extra-seed run that the bench's watchdog stops before its test ends
gls-bad-seeds: sdf bench-src gls/bench_gls.py gls/crossing_monitor.sv $(GLS_HARNESS)
	$(call gls_bench,slow,$(GLS_DIR)/bad_seeds,--only ring --seed-offset 100 --plusarg +watchdog_us=40) \
	  --jobs 1

# A ring run at slow with one offset line cut short, and without its log
GLS_CROSSING_SOURCE = $(GLS_DIR)/b0/bench_slow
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

# The status clock gate's enable checked against a setup of 39.9 ns in a copy
# of the slow SDF, so that it fires at every change of the strobe in the ring
# run. The gate's notifier is held, and the judge must still refuse each
# violation that no clear of the strobe explains.
GLS_GATE_SETUP_NS := 39.9
gls-bad-status-gate: sdf bench-src gls/status_fault.py gls/bench_gls.py $(GLS_HARNESS)
	mkdir -p $(GLS_DIR)/bad_status_gate
	python3 gls/status_fault.py gate-setup --netlist $(GLS_NETLIST) --sdf $(call gls_sdf,slow) --ns $(GLS_GATE_SETUP_NS) \
	  --out $(GLS_DIR)/bad_status_gate/exu_slow_1p08V_125C_sim.sdf
	$(call gls_bench,slow,$(GLS_DIR)/bad_status_gate/bench,--only ring) \
	  --sdf $(GLS_DIR)/bad_status_gate/exu_slow_1p08V_125C_sim.sdf --jobs 1 \
	  || { grep -m3 'status clock gate' $(GLS_DIR)/bad_status_gate/bench/ring/judge.txt; exit 1; }

.PHONY: gls-bad-setup gls-bad-hold gls-bad-annotation gls-bad-seeds gls-bad-crossings-line gls-bad-crossings-log \
  gls-bad-status-gate

# Every annotated run, the bad inputs and the status and control sweeps
# A step expected to fail must fail with its own message, or make gls fails.
GLS_STEPS := sdf-compare gls-points gls-bench-slow gls-bench-fast gls-seeds-slow gls-seeds-fast \
  gls-scan-slow gls-scan-fast gls-reset-x b0-status-sweep a2-status-sweep b0-control-sweep a2-control-sweep \
  gls-crossings
GLS_FAILS := gls-bad-setup gls-bad-hold gls-bad-annotation gls-bad-seeds gls-bad-crossings-line gls-bad-crossings-log \
  gls-bad-status-gate b0-status-sweep-void b0-status-sweep-late-clear
GLS_SIGN_gls-bad-setup := ^setup-fault: FAIL, BENCH FAIL at
GLS_SIGN_gls-bad-hold := ^scan-gls: run: bench verdict FAIL
GLS_SIGN_gls-bad-annotation := ^gls_sim: annotation fault: .*instances not annotated
GLS_SIGN_gls-bad-seeds := ^gls-bench: b0 slow ring-seed108 +FAIL in
GLS_SIGN_gls-bad-crossings-line := ^crossings: FAIL, .*ring/sim.log line [0-9]+: unparsed line: GLS-CROSS status [0-9]+
GLS_SIGN_gls-bad-crossings-log := ^crossings: FAIL, no log .*ring/sim.log
GLS_SIGN_gls-bad-status-gate := fail: violation .* u_ring.u_status_gate.u_cell setup .*: a check of the status clock gate with no clear
GLS_SIGN_b0-status-sweep-void := ^STATUS-SWEEP FAIL \(B0 slow: .*void points, more than
GLS_SIGN_b0-status-sweep-late-clear := ^STATUS-SWEEP FAIL \(B0 fast: [0-9]+ bad points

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
	@$(MAKE) --no-print-directory gls-layout 2>&1 | tee $(GLS_DIR)/logs/gls-layout.log
	@passed=0; failed=0; \
	for step in $(GLS_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(GLS_DIR)/logs/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "gls: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  grep -h 'listed miss\|^STATUS-SWEEP\|^CONTROL-SWEEP' $(GLS_DIR)/logs/$$step.log \
	    | sed 's/^gls-bench: /gls:   /; s/^STATUS/gls:   STATUS/; s/^CONTROL/gls:   CONTROL/' || true; \
	done; \
	$(foreach step,$(GLS_FAILS),$(call gls_fail_step,$(step))) \
	python3 gls/violations.py $(GLS_DIR)/b0 --out $(GLS_DIR)/violations.tsv \
	  > $(GLS_DIR)/logs/violations.log || failed=$$((failed + 1)); \
	tail -1 $(GLS_DIR)/logs/violations.log; \
	echo "gls: $$passed passed, $$failed failed, logs in $(GLS_DIR)/logs"; \
	test $$failed -eq 0

.PHONY: gls
