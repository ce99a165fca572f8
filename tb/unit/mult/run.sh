#!/bin/sh
# mult_reg against its behaviour: the DSP primitive path under SYNTHESIS with the
# netlist model of MULT18X18D, in Icarus
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/mult}
mkdir -p $build

iverilog -g2012 -D SYNTHESIS -o $build/tb_mult_reg.vvp flow/netlist_cells.v rtl/common/mult_reg.sv tb/unit/mult/tb_mult_reg.sv
vvp -n $build/tb_mult_reg.vvp > $build/run.log 2>&1 || { cat $build/run.log; exit 1; }
cat $build/run.log
grep '^tb_mult_reg: ' $build/run.log | tail -n 1 | grep -q '^tb_mult_reg: [0-9]* passed, 0 failed$'
