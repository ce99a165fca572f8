#!/bin/sh
# crossing FIFO cell testbench on Icarus
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/rx}
mkdir -p $build
iverilog -g2012 -o $build/tb_async_fifo.vvp -s tb_async_fifo \
    rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv tb/unit/rx/tb_async_fifo.sv
vvp -n $build/tb_async_fifo.vvp "$@"
