#!/bin/sh
# uci_demap alone at 150 MHz, out of context
set -e
cd "$(dirname "$0")/../../.."
exec sh flow/ooc.sh uci_demap "${SEED:-1}" rtl/common/mult_reg.sv rtl/uci/uci_buffer.sv \
    rtl/uci/uci_size_store.sv rtl/uci/uci_soft_bits.sv rtl/uci/uci_report.sv rtl/uci/uci_part2.sv \
    rtl/uci/uci_demap.sv
