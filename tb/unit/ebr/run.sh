#!/bin/sh
# the flow's DP16KD model against the RTL that synth_ecp5 maps onto it, at every
# width, in Verilator; CELLS names another model file to try
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/ebr}
cells=${CELLS:-flow/netlist_cells.v}
library=$(yosys-config --datdir)/ecp5/cells_sim.v
mkdir -p $build

# one DP16KD per memory, at the widths that the test is about
yosys -q -l $build/yosys.log -p "
  read_slang --unroll-limit=20000 tb/unit/ebr/ebr_widths.sv --top ebr_widths
  synth_ecp5 -top ebr_widths
  select -assert-count 9 t:DP16KD
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=1 %i
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=2 %i
  select -assert-count 3 t:DP16KD r:DATA_WIDTH_A=4 %i
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=9 %i
  select -assert-count 2 t:DP16KD r:DATA_WIDTH_A=18 %i
  select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=36 %i
  rename ebr_widths ebr_widths_netlist
  write_verilog -noattr $build/ebr_widths_netlist.v"

rm -rf $build/obj
printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s"\n' "$(dirname $library)" "$build/ebr_widths_netlist.v" > $build/library.vlt
verilator --binary --timing -Wno-fatal -DNO_INCLUDES -I"$(dirname $library)" -Mdir $build/obj -j 2 \
  --top-module tb_ebr_widths $build/library.vlt "$cells" tb/unit/ebr/ebr_widths.sv $build/ebr_widths_netlist.v \
  -v $library tb/unit/ebr/tb_ebr_widths.sv > $build/build.log 2>&1 || { tail -n 30 $build/build.log; exit 1; }
grep -q "Duplicate declaration of module: 'DP16KD'" $build/build.log || { echo "tb_ebr_widths: the model did not replace the library's DP16KD"; exit 1; }

$build/obj/Vtb_ebr_widths > $build/run.log 2>&1 || { cat $build/run.log; exit 1; }
cat $build/run.log
grep '^tb_ebr_widths: ' $build/run.log | tail -n 1 | grep -q '^tb_ebr_widths: [0-9]* passed, 0 failed$'
