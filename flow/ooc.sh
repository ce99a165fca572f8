#!/bin/sh
# one unit alone at 150 MHz, out of context: ooc.sh TOP SEED FILE...
set -e
top=$1
seed=$2
shift 2
build=build/ooc/$top/seed$seed
mkdir -p $build

TMPDIR=/tmp yosys -q -l $build/synth.log -p "read_slang -D SYNTHESIS --single-unit -Irtl/common $* --top $top -v $(yosys-config --datdir)/ecp5/cells_bb.v; \
    synth_ecp5 -nowidelut -top $top -json $build/$top.json; tee -o $build/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 150 --seed $seed \
    --json $build/$top.json --report $build/report.json -l $build/pnr.log
