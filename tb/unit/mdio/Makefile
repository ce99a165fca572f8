root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
build := $(root)/build/unit/mdio
plusargs :=

sources := $(root)/rtl/common/sync_bits.sv $(root)/rtl/host/mdio_master.sv \
    $(root)/tb/tb_mdio_phy.sv $(root)/tb/unit/mdio/tb_mdio.sv

.PHONY: all run icarus
.DELETE_ON_ERROR:

all: run

$(build)/obj/Vtb_mdio: $(sources) $(root)/tb/verilator.vlt
	mkdir -p $(build)
	verilator --binary --timing --assert -Wall -j 2 --timescale 1ps/1ps --top-module tb_mdio -Mdir $(build)/obj \
	    $(root)/tb/verilator.vlt $(sources)

run: $(build)/obj/Vtb_mdio
	$< $(plusargs) | tee $(build)/tb_mdio.log
	grep -E '^tb_mdio: [0-9]+ passed, 0 failed$$' $(build)/tb_mdio.log

icarus: $(sources)
	mkdir -p $(build)
	iverilog -g2012 -o $(build)/tb_mdio.vvp -s tb_mdio $(sources)
	vvp -n $(build)/tb_mdio.vvp $(plusargs) | tee $(build)/tb_mdio.icarus.log
	grep -E '^tb_mdio: [0-9]+ passed, 0 failed$$' $(build)/tb_mdio.icarus.log
