SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD ?= build
export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp

TOP := pusch_top
RTL_DIRS := rtl/common rtl/io rtl/rx rtl/ring rtl/est rtl/reader rtl/uci rtl/dl rtl/host rtl/top
RTL_ALL := $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
RTL_INCLUDES := rtl/common/pusch_tables.svh
SIM_MODELS := $(sort $(wildcard sim/*.sv))
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
LPF := constraints/pins.lpf constraints/timing.lpf
DEVICE := --85k --package CABGA554 --speed 8
SEED ?= 1
THREADS ?= 4

.PHONY: all ci full test-model pins generated lint sim synth pack pnr seeds bitstream errorrate mutants clean repair-test

all: ci

# model and checks
test-model:
	$(PYTHON) -m pytest -q model/tests

pins:
	$(PYTHON) flow/check_pins.py --top rtl/top/pusch_top.sv
	$(PYTHON) flow/test_check_pins.py
	$(PYTHON) flow/check_constraints.py

MUTANT_JOBS ?= 4

mutants:
	$(PYTHON) flow/mutants.py run --jobs $(MUTANT_JOBS)

# generated table header against its generator
generated:
	$(PYTHON) -m pusch.tables --check

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timing -I$(CURDIR)/rtl/common $(CURDIR)/flow/lint.vlt \
	  $(addprefix $(CURDIR)/,$(SIM_MODELS) $(RTL)) --top-module $(TOP)

# top-level testbench, the short case and the fault cases side by side on one build
TB_JOBS ?= 4

sim:
	$(MAKE) -C tb ci-cases -j$(TB_JOBS)

# synthesis and packing
$(BUILD)/synth/$(TOP).json: $(RTL) $(RTL_INCLUDES) flow/synth.ys
	mkdir -p $(BUILD)/synth
	$(PYTHON) flow/run_cached.py $(BUILD)/synth/stamp $(RTL) $(RTL_INCLUDES) flow/synth.ys -- \
	  yosys -q -l $(BUILD)/synth/yosys.log \
	    -p "read_slang -D SYNTHESIS --single-unit --best-effort-hierarchy -Irtl/common $(RTL) --top $(TOP) -v $(CELLS_BB); script flow/synth.ys; write_json $(BUILD)/synth/$(TOP).json; tee -o $(BUILD)/synth/stat.txt stat"
	$(PYTHON) flow/report_synth.py $(BUILD)/synth/stat.txt

synth: $(BUILD)/synth/$(TOP).json

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json \
	  $(addprefix --lpf ,$(LPF)) --pack-only --log $(BUILD)/synth/pack.log

# place and route, outside CI
FLOORPLAN ?= flow/floorplan.py
FLOORPLAN_SCOPE ?= hard
# flip-flops that legalisation left far from all their neighbours are moved back before routing
REPAIR ?= flow/repair_strays.py
# the placer and its options; heap found no legal place for some flip-flops of either release
# image in its first legalisation (runs/pnr/README.md), so the release runs take static
PLACER ?= static
PLACER_OPTIONS ?=
# the router's options; the release runs take the timing-driven ripup
ROUTER_OPTIONS ?= --tmg-ripup

pnr: synth
	mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(PYTHON) flow/run_cached.py $(BUILD)/pnr/seed$(SEED)/stamp $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) $(REPAIR) -- \
	  env FLOORPLAN_SCOPE=$(FLOORPLAN_SCOPE) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json $(addprefix --lpf ,$(LPF)) \
	    $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) $(if $(REPAIR),--pre-route $(REPAIR)) \
	    --placer $(PLACER) $(PLACER_OPTIONS) --router router2 $(ROUTER_OPTIONS) --threads $(THREADS) --seed $(SEED) \
	    --report $(BUILD)/pnr/seed$(SEED)/report.json \
	    --textcfg $(BUILD)/pnr/seed$(SEED)/$(TOP).config \
	    --write $(BUILD)/pnr/seed$(SEED)/routed.json \
	    --log $(BUILD)/pnr/seed$(SEED)/nextpnr.log
	$(PYTHON) flow/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/placement.png
	$(if $(FLOORPLAN),$(PYTHON) flow/check_floorplan.py $(BUILD)/pnr/seed$(SEED)/routed.json)
	$(PYTHON) flow/report_pnr.py $(BUILD)/pnr/seed$(SEED)

seeds: seeds-summary

# the stray flip-flop repair on a small design, with flip-flops planted far away
repair-test:
	BUILD=$(BUILD) sh flow/repair_test/run.sh

bitstream: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

ERRORRATE_WORKERS ?= 12

errorrate:
	$(PYTHON) -m pusch.errorrate --out runs/errorrate --workers $(ERRORRATE_WORKERS)

# the stages side by side, each stage's output kept together
CI_STAGES := test-model pins generated lint sim pack mutants

ci:
	$(MAKE) --no-print-directory --output-sync=target -j$(words $(CI_STAGES)) $(CI_STAGES)
	@echo "ci: $(words $(CI_STAGES)) passed, 0 failed"

# release runs, outside CI
full: full-runs

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/vectors $(BUILD)/tb

include flow/full.mk
