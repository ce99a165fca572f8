#!/bin/sh
# trace capture unit testbench in Verilator; TRACE_RTL picks another copy of the module
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/trace}
rtl=${TRACE_RTL:-rtl/host/trace_capture.sv}
mkdir -p $build

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_trace \
    -Mdir $build/obj $rtl tb/unit/trace/tb_trace.sv > $build/verilate.log 2>&1
$build/obj/Vtb_trace +verilator+quiet "$@" > $build/run.log 2>&1 || true
cat $build/run.log

# an assertion or a missing summary fails the run
if grep -q "%Error" $build/run.log; then exit 1; fi
tail -n 1 $build/run.log | grep -q '^tb_trace: [0-9]* passed, 0 failed$'
