#!/usr/bin/env bash
# usage: flow/fourstate.sh OUT_FOLDER RTL_FILE... from the top of the checkout
set -euo pipefail

out=$1
shift
[ $# -gt 0 ] || { echo "fourstate: FAIL: no RTL files given"; exit 1; }
for tool in yosys yosys-config iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "fourstate: FAIL: missing tool $tool"; exit 1; }
done
mkdir -p "$out"
export TMPDIR=/tmp

# Icarus cannot read the RTL itself (array parameters, named struct patterns),
# so slang elaborates it and Yosys writes it back as plain Verilog with every
# register uninitialised. Processes become muxes and memories become arrays.
yosys -q -l "$out/yosys.log" \
  -p "read_slang -D SYNTHESIS --single-unit -Irtl/common $* --top pusch_top -v $(yosys-config --datdir)/ecp5/cells_bb.v" \
  -p "hierarchy -check -top pusch_top; proc; memory_collect; simplemap t:\$bwmux; opt_clean" \
  -p "write_verilog -noattr $out/pusch_top_elaborated.v; write_json $out/pusch_top_elaborated.json" \
  || { echo "fourstate: FAIL: elaboration failed, see $out/yosys.log"; exit 1; }

python3 flow/fourstate_signals.py "$out/pusch_top_elaborated.json" "$out"

# primitives from sim/, as in the top-level testbench, and the registered
# multiplier of mult_reg from the netlist models
iverilog -g2012 -o "$out/fourstate.vvp" -I"$out" -s fourstate_tb \
  flow/fourstate_tb.sv "$out/pusch_top_elaborated.v" sim/*.sv flow/netlist_cells.v 2>&1 | tee "$out/iverilog.log" \
  || { echo "fourstate: FAIL: Icarus could not compile the design"; exit 1; }

# extra plusargs, such as +dump_us=0.3 for a trace of the first signals to go unknown
(cd "$out" && vvp -n fourstate.vvp +check_us=30 ${FOURSTATE_PLUSARGS:-}) > "$out/fourstate.log" 2>&1 || true
grep '^fourstate:' "$out/fourstate.log" | head -n 60
if grep -q '^fourstate: FAIL' "$out/fourstate.log"; then
  exit 1
fi
grep -q '^fourstate: PASS:' "$out/fourstate.log" \
  || { tail -n 20 "$out/fourstate.log"; echo "fourstate: FAIL: the run did not finish"; exit 1; }
