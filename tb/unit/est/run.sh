#!/usr/bin/env bash
# unit testbenches of the channel estimator, build output under build/est
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/est}
export PYTHONPATH=$PWD/model

python3 tb/unit/est/schedule_bound.py

python3 tb/unit/est/common_vectors.py $build/vectors
python3 tb/unit/est/make_vectors.py $build/vectors --seed 7 --first-slot 41
python3 tb/unit/est/make_vectors.py $build/vectors_wrap --seed 99 --first-slot 65534

verilator --binary --assert -Irtl/common --top-module tb_cordic_phase --Mdir $build/obj_cordic_phase \
  rtl/common/cordic_angle.sv rtl/common/phase_table.sv tb/unit/est/tb_cordic_phase.sv > $build/verilate_cordic_phase.log
$build/obj_cordic_phase/Vtb_cordic_phase +vectors=$build/vectors

verilator --binary --assert -Irtl/common --top-module tb_chan_est --Mdir $build/obj_chan_est \
  rtl/est/chan_est_pkg.sv rtl/common/cordic_angle.sv rtl/common/phase_table.sv rtl/common/mult_reg.sv \
  rtl/est/est_bank.sv rtl/est/est_write.sv rtl/est/est_read.sv rtl/est/chan_est.sv tb/unit/est/tb_chan_est.sv > $build/verilate_chan_est.log
$build/obj_chan_est/Vtb_chan_est +vectors=$build/vectors
$build/obj_chan_est/Vtb_chan_est +vectors=$build/vectors +symbol_gap=0
$build/obj_chan_est/Vtb_chan_est +vectors=$build/vectors_wrap +symbol_gap=3
