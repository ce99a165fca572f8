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

# clock crossings of the committed seed against the reviewed list
crossings: seed-1
	mkdir -p $(RELEASE)
	$(PYTHON) flow/test_check_crossings.py
	$(PYTHON) flow/check_crossings.py $(BUILD)/pnr/seed1 --out $(RELEASE)/crossings.txt

full-runs: errorrate full-tb coverage netlist-smoke fourstate seeds-summary crossings bitstream
