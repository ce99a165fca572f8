root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
build := $(root)/build/tb
models := $(wildcard $(root)/sim/*.sv)
prim_tests := delayf gearing ehxplll io

verilator_flags := --binary --timing --assert -Wall --build-jobs 2 -O2 $(root)/tb/verilator.vlt

.PHONY: prim prim-icarus
.DELETE_ON_ERROR:

prim: $(foreach test,$(prim_tests),$(build)/prim/$(test).pass)
prim-icarus: $(foreach test,$(prim_tests),$(build)/prim/$(test).icarus.pass)

$(build)/prim/%.pass: $(root)/tb/prim/tb_%.sv $(models) $(root)/tb/verilator.vlt
	mkdir -p $(build)/prim
	verilator $(verilator_flags) --top-module tb_$* -Mdir $(build)/prim/$*_obj $(models) $<
	$(build)/prim/$*_obj/Vtb_$* > $(build)/prim/$*.log 2>&1 || (cat $(build)/prim/$*.log; false)
	grep -E '^tb_$*: [0-9]+ passed, 0 failed$$' $(build)/prim/$*.log
	touch $@

$(build)/prim/%.icarus.pass: $(root)/tb/prim/tb_%.sv $(models)
	mkdir -p $(build)/prim
	iverilog -g2012 -o $(build)/prim/$*.vvp $(models) $<
	vvp -n $(build)/prim/$*.vvp > $(build)/prim/$*.icarus.log 2>&1 || (cat $(build)/prim/$*.icarus.log; false)
	grep -E '^tb_$*: [0-9]+ passed, 0 failed$$' $(build)/prim/$*.icarus.log
	touch $@

# top-level testbench
case := short
vectors := $(build)/vectors/$(case)
plusargs :=
run_timeout := 3600
threads := 1
rtl := $(wildcard $(root)/rtl/*/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(root)/rtl/*/*.sv))
tb_sources := $(addprefix $(root)/tb/,tb_pkg.sv tb_fh_source.sv tb_dl_sink.sv tb_rgmii_phy.sv tb_mdio_phy.sv \
    tb_scenario.sv tb_top.sv)
model_sources := $(wildcard $(root)/model/pusch/*.py)

# cases of make ci, each a few slots, run side by side on one build
ci_cases := short stall lane_fault_boundary descriptor_no_buffer reset_core reset_rx0 reset_rx1 reset_tx reset_host_access reset_host_pll

# every case of tests/cases except the long runs, which have their own records
long_cases := full drift
all_cases := $(filter-out $(long_cases),$(basename $(notdir $(wildcard $(root)/tests/cases/*.json))))

.PHONY: top full vectors ci-cases all-cases noise-cases

top: $(build)/top/$(case).pass
full:
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top case=full run_timeout=36000

vectors: $(vectors)/plan.txt

ci-cases: $(foreach name,$(ci_cases),$(build)/top/$(name).pass)
	@for name in $(ci_cases); do tail -n 1 $(build)/top/$$name.log | sed "s/^tb_top:/$$name:/"; done

# a failing case stops nothing, and the table lists it
all-cases:
	-$(MAKE) -f $(lastword $(MAKEFILE_LIST)) -k $(foreach name,$(all_cases),$(build)/top/$(name).pass)
	python3 $(root)/tb/cases_table.py $(build)/top $(all_cases)

noise-cases:
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) all-cases all_cases="$(filter noise_%,$(all_cases))"

$(build)/vectors/%/case.json: $(root)/tests/cases/%.json $(model_sources)
	mkdir -p $(build)/vectors
	cd $(root)/model && python3 -m pusch.vectors $< $(build)/vectors/$* > $(build)/vectors/$*.log 2>&1 \
	    || (tail -n 20 $(build)/vectors/$*.log; false)

$(build)/vectors/%/plan.txt: $(build)/vectors/%/case.json $(root)/tb/case_plan.py
	PYTHONPATH=$(root)/model python3 $(root)/tb/case_plan.py $< $(root)/tests/cases/$*.json > $@

.PRECIOUS: $(build)/vectors/%/case.json $(build)/vectors/%/plan.txt

$(build)/top/obj/tb_top: $(rtl) $(models) $(tb_sources) $(root)/tb/tb_top_main.cpp $(root)/tb/verilator.vlt
	mkdir -p $(build)/top
	verilator --cc --exe --build --timing --assert -Wall -Wno-fatal -O3 --threads $(threads) -j 2 \
	    -MAKEFLAGS OPT_FAST=-O2 --top-module tb_top \
	    -I$(root)/rtl/common -Mdir $(build)/top/obj -o tb_top \
	    $(root)/tb/verilator.vlt $(models) $(rtl) $(tb_sources) $(root)/tb/tb_top_main.cpp

$(build)/top/%.pass: $(build)/top/obj/tb_top $(build)/vectors/%/plan.txt
	timeout $(run_timeout) $< +vectors=$(build)/vectors/$* $(plusargs) > $(build)/top/$*.log 2>&1 \
	    || (tail -n 40 $(build)/top/$*.log; false)
	tail -n 1 $(build)/top/$*.log | grep -E '^tb_top: [0-9]+ passed, 0 failed$$'
	touch $@
