#!/bin/sh
# host port unit testbench in Verilator, byte-level RGMII on both sides
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/host/unit}
mkdir -p $build

sources="rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/common/skid_buffer.sv
    rtl/host/eth_crc_pkg.sv rtl/host/frame_fifo.sv rtl/host/mac_rx.sv rtl/host/mac_tx.sv rtl/host/host_regs.sv rtl/host/frame_ledger.sv
    ${HOST_CORE:-rtl/host/host_core.sv} rtl/host/mdio_master.sv rtl/host/trace_capture.sv rtl/host/host_port.sv
    tb/unit/host/tb_host_port.sv"

verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl/common \
    --top-module tb_host_port -Mdir $build/obj $sources
[ -n "$NO_RUN" ] && exit 0
$build/obj/Vtb_host_port "$@" | tee $build/tb_host_port.log

# an assertion or a missing summary fails the run
if grep -q "%Error" $build/tb_host_port.log; then exit 1; fi
grep '^tb_host_port: [0-9]* passed, [0-9]* failed$' $build/tb_host_port.log | tail -n 1 | grep -q ' 0 failed$'
