root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
build := $(root)/build/unit/dl
plusargs :=

sources := $(addprefix $(root)/rtl/common/,reset_sync.sv sync_bits.sv async_fifo.sv) \
    $(addprefix $(root)/rtl/dl/,dl_frame_build.sv dl_lane_tx.sv dl_framer.sv) \
    $(root)/tb/unit/dl/tb_dl_framer.sv

.PHONY: all run
.DELETE_ON_ERROR:

all: run

$(build)/vectors/frames.txt: $(root)/tb/unit/dl/make_vectors.py $(root)/model/pusch/frames.py
	PYTHONPATH=$(root)/model python3 $(root)/tb/unit/dl/make_vectors.py $(build)/vectors

$(build)/obj/Vtb_dl_framer: $(sources) $(root)/tb/verilator.vlt
	mkdir -p $(build)
	verilator --binary --timing --assert -Wall -Wno-PINCONNECTEMPTY -j 2 --timescale 1ps/1ps \
	    --top-module tb_dl_framer -Mdir $(build)/obj $(root)/tb/verilator.vlt $(sources)

run: $(build)/obj/Vtb_dl_framer $(build)/vectors/frames.txt
	$< +vectors=$(build)/vectors $(plusargs) | tee $(build)/tb_dl_framer.log
	grep -E '^tb_dl_framer: [0-9]+ passed, 0 failed$$' $(build)/tb_dl_framer.log
