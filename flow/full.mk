# release runs, included by the Makefile; every target also runs alone

RELEASE := $(BUILD)/release
TB_SOURCES = $(shell MAKEFLAGS= $(MAKE) -s -C tb --no-print-directory --eval 'print-tb-sources: ; @echo $$(tb_sources)' print-tb-sources)
SHORT_VECTORS := $(RELEASE)/tb/vectors/short
RUN_TIMEOUT ?= 7200

.PHONY: full-runs full-tb coverage netlist-smoke fourstate seeds-summary crossings

# vectors of the short case
$(SHORT_VECTORS)/plan.txt: tests/cases/short.json $(wildcard model/pusch/*.py) tb/case_plan.py
	$(MAKE) -C tb vectors case=short build=$(abspath $(RELEASE)/tb)

# 200 slots on four carriers in Verilator
full-tb:
	$(MAKE) -C tb full

# line coverage of the top-level testbench on the short case
COVERAGE := $(RELEASE)/coverage

$(COVERAGE)/obj/tb_top: $(RTL) $(RTL_INCLUDES) $(SIM_MODELS) $(TB_SOURCES) tb/verilator.vlt flow/coverage_main.cpp
	mkdir -p $(COVERAGE)
	verilator --cc --exe --build --timing --assert --coverage-line -Wall -Wno-fatal -O3 -j 2 \
	  -MAKEFLAGS OPT_FAST=-O2 --top-module tb_top -Irtl/common -Mdir $(COVERAGE)/obj -o tb_top \
	  tb/verilator.vlt $(SIM_MODELS) $(RTL) $(TB_SOURCES) flow/coverage_main.cpp \
	  > $(COVERAGE)/build.log 2>&1 || (tail -n 40 $(COVERAGE)/build.log; false)

coverage: $(COVERAGE)/obj/tb_top $(SHORT_VECTORS)/plan.txt
	rm -rf $(COVERAGE)/coverage.dat $(COVERAGE)/annotated
	status=0; \
	timeout $(RUN_TIMEOUT) $(COVERAGE)/obj/tb_top +vectors=$(abspath $(SHORT_VECTORS)) \
	  +coverage_file=$(COVERAGE)/coverage.dat > $(COVERAGE)/short.log 2>&1 || status=$$?; \
	tail -n 1 $(COVERAGE)/short.log | grep -E '^tb_top: [0-9]+ passed, 0 failed$$' \
	  || { tail -n 20 $(COVERAGE)/short.log; echo "coverage: FAIL: testbench run did not pass (exit $$status)"; status=1; }; \
	verilator_coverage --annotate-min 1 --annotate $(COVERAGE)/annotated \
	  --write-info $(COVERAGE)/coverage.info $(COVERAGE)/coverage.dat | tee $(COVERAGE)/summary.txt; \
	$(PYTHON) flow/coverage.py $(COVERAGE)/coverage.info $(RTL) | tee $(COVERAGE)/report.txt || status=1; \
	exit $$status

# gate-level smoke test of the synthesized netlist
NETLIST_JSON ?= $(BUILD)/synth/$(TOP).json
# the whole short case, because a run cut short with +slots fails on the
# reports of the slots after the limit
NETLIST_SLOTS ?= 0

netlist-smoke: $(NETLIST_JSON) $(SHORT_VECTORS)/plan.txt
	$(PYTHON) flow/netlist_smoke.py --json $(NETLIST_JSON) --out $(RELEASE)/netlist \
	  --vectors $(SHORT_VECTORS) --slots $(NETLIST_SLOTS) --timeout $(RUN_TIMEOUT)

# four-state run after reset
fourstate: $(RTL) $(RTL_INCLUDES)
	flow/fourstate.sh $(RELEASE)/fourstate $(RTL)

# place and route on the committed seed and three others
SEEDS := 1 2 3 4

.PHONY: $(addprefix seed-,$(SEEDS))

# a seed that misses timing makes nextpnr fail, and it is still reported below
$(addprefix seed-,$(SEEDS)): seed-%: synth
	-$(MAKE) pnr SEED=$*

seeds-summary: $(addprefix seed-,$(SEEDS))
	mkdir -p $(RELEASE)
	$(MAKE) -s -n pnr SEED=1 > $(RELEASE)/pnr_command.txt
	! grep -E -- '--(timing-allow-fail|lpf-allow-unconstrained|ignore-rel-clk|ignore-loops)' $(RELEASE)/pnr_command.txt
	$(PYTHON) flow/report_pnr.py --summary --committed 1 $(addprefix $(BUILD)/pnr/seed,$(SEEDS)) \
	  | tee $(RELEASE)/seeds.txt

# Clock crossings against the reviewed list, on the committed seed and on every other seed run
# so far that meets every clock. Only seed 1 is a prerequisite, because a seed that misses a
# clock leaves no stamp and would be placed again.
crossings: seed-1
	mkdir -p $(RELEASE)
	$(PYTHON) flow/test_check_crossings.py
	$(PYTHON) flow/check_crossings.py $(BUILD)/pnr/seed1 --out $(RELEASE)/crossings.txt
	for seed in $(filter-out 1,$(SEEDS)); do \
	  if [ ! -f $(BUILD)/pnr/seed$$seed/report.json ]; then echo "crossings: seed $$seed not run"; \
	  elif $(PYTHON) flow/report_pnr.py $(BUILD)/pnr/seed$$seed > /dev/null 2>&1; then \
	    $(PYTHON) flow/check_crossings.py $(BUILD)/pnr/seed$$seed \
	      --out $(RELEASE)/crossings_seed$$seed.txt || exit 1; \
	  else echo "crossings: seed $$seed misses a clock, not checked"; fi; \
	done

# Every release run leaves a record with its commit, command, wall time and closing lines, and
# a run that fails stops none of the others. The runs share one single-threaded testbench
# build, made first, because a multithreaded build ran the short case three times slower on a
# loaded machine.
RECORDS := $(RELEASE)/records
RUN := $(PYTHON) flow/release_run.py
CASES_TB := $(abspath $(RELEASE)/tb)
CASE_JOBS ?= 4
SEPARATE_CASES := clock_cut clock_cut_slot lane_fault
LONG_CASES := full drift
ALL_CASE_NAMES := $(sort $(basename $(notdir $(wildcard tests/cases/*.json))))
# the longest runs first, since make starts them in this order
RELEASE_RUNS := drift seeds slots200 netlist-smoke cases coverage errorrate units $(SEPARATE_CASES) fourstate \
  crossings bitstream

.PHONY: full-build-tb release-errorrate release-slots200 release-drift release-cases release-summary \
  $(addprefix release-,$(SEPARATE_CASES)) release-coverage release-netlist-smoke release-fourstate release-seeds \
  release-crossings release-bitstream release-units

# what several runs share is made once, before them
full-build-tb:
	$(MAKE) -C tb build=$(CASES_TB) $(CASES_TB)/top/obj/tb_top
	$(MAKE) $(SHORT_VECTORS)/plan.txt synth

release-errorrate:
	$(RUN) errorrate $(RECORDS) -- $(MAKE) errorrate

release-slots200: full-build-tb
	$(RUN) slots200 $(RECORDS) -- $(MAKE) -C tb build=$(CASES_TB) top case=full run_timeout=36000

release-drift: full-build-tb
	$(RUN) drift $(RECORDS) -- $(MAKE) -C tb build=$(CASES_TB) top case=drift run_timeout=36000

$(addprefix release-,$(SEPARATE_CASES)): release-%: full-build-tb
	$(RUN) $* $(RECORDS) -- $(MAKE) -C tb build=$(CASES_TB) top case=$*

release-cases: full-build-tb
	$(RUN) cases $(RECORDS) -- $(MAKE) -C tb build=$(CASES_TB) all-cases -j$(CASE_JOBS) \
	  long_cases="$(LONG_CASES) $(SEPARATE_CASES)"

release-coverage: full-build-tb
	$(RUN) coverage $(RECORDS) -- $(MAKE) coverage

release-netlist-smoke: full-build-tb
	$(RUN) netlist-smoke $(RECORDS) -- $(MAKE) netlist-smoke

release-units:
	$(RUN) units $(RECORDS) -- flow/run_units.sh $(RELEASE)/units

release-fourstate:
	$(RUN) fourstate $(RECORDS) -- $(MAKE) fourstate

# The crossing check and the bitstream still run when a seed misses, and the record keeps the
# miss. Both take the same THREADS as the seeds, so that they read the routed seeds instead of
# placing them again, and they run one after the other, because a second place and route of a
# seed would rewrite the folder that the other reads.
release-seeds: full-build-tb
	-$(RUN) seeds $(RECORDS) -- $(MAKE) seeds-summary THREADS=2 -j4

release-crossings: release-seeds
	-$(RUN) crossings $(RECORDS) -- $(MAKE) crossings THREADS=2

release-bitstream: release-crossings
	$(RUN) bitstream $(RECORDS) -- $(MAKE) bitstream SEED=1 THREADS=2

# every case of tests/cases in one table, the long runs among them
release-summary:
	mkdir -p $(RELEASE)
	status=0; \
	$(PYTHON) flow/release_summary.py $(RECORDS) $(RELEASE_RUNS) > $(RELEASE)/summary.md || status=1; \
	echo >> $(RELEASE)/summary.md; \
	$(PYTHON) tb/cases_table.py $(CASES_TB)/top $(ALL_CASE_NAMES) >> $(RELEASE)/summary.md || status=1; \
	cat $(RELEASE)/summary.md; \
	exit $$status

FULL_JOBS ?= 6

full-runs:
	-$(MAKE) -k -j$(FULL_JOBS) $(addprefix release-,$(RELEASE_RUNS))
	$(MAKE) release-summary
