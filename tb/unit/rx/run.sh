#!/bin/sh
# receive-lane unit testbench: vectors from the frame model, then Icarus (default) or Verilator
# SIM=verilator needs a DELAYF model whose delay acts as a transport delay in Verilator (DELAYF_MODEL=...)
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/rx}
PYTHONPATH=model python3 tb/unit/rx/make_frames.py $build/vectors

sources="sim/eclksyncb.sv sim/eclkbridgecs.sv sim/clkdivf.sv ${DELAYF_MODEL:-sim/delayf.sv} sim/iddrx2f.sv
    rtl/io/fh_rx_io.sv
    rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv
    rtl/rx/fh_rx_pkg.sv rtl/rx/fh_rx_lane_trainer.sv rtl/rx/fh_rx_eye_tracker.sv rtl/rx/fh_rx_train_control.sv rtl/rx/fh_rx_deskew.sv
    rtl/rx/fh_rx_deframer.sv rtl/rx/fh_rx_unpack.sv rtl/rx/fh_rx_lanes.sv rtl/rx/fh_rx_pair.sv
    tb/unit/rx/tb_fh_rx.sv"

if [ "${SIM:-icarus}" = verilator ]; then
    verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_fh_rx -Mdir $build/obj_tb $sources
    [ -n "$NO_RUN" ] && exit 0
    $build/obj_tb/Vtb_fh_rx +vectors=$build/vectors "$@"
else
    iverilog -g2012 -o $build/tb_fh_rx.vvp -s tb_fh_rx $sources
    [ -n "$NO_RUN" ] && exit 0
    vvp -n $build/tb_fh_rx.vvp +vectors=$build/vectors "$@"
fi
