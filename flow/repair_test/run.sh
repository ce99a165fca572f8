#!/bin/sh
# test of flow/repair_strays.py on a small design: the flip-flops fed on their M input are planted
# in a far tile before routing, and the repair must bring every one back but the one held in a
# region there, and the design must route
set -e
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/repair_test
mkdir -p "$out"
yosys -q -p "read_verilog flow/repair_test/design.v; synth_ecp5 -top repair_test -json $out/design.json"
nextpnr-ecp5 --85k --package CABGA554 --json "$out/design.json" --pre-route flow/repair_test/plant.py \
    --router router2 --write "$out/routed.json" --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1 \
    || { tail -n 20 "$out/stdout.txt"; echo "repair_test: FAIL: nextpnr did not finish"; exit 1; }
planted=$(sed -n 's/^plant: \([0-9]*\) flip-flops planted$/\1/p' "$out/stdout.txt")
moved=$(sed -n 's/^repair_strays: .* \([0-9]*\) flip-flops moved, \([0-9]*\) left$/\1/p' "$out/stdout.txt")
held=$(sed -n 's/^plant: \(.*\) held$/\1/p' "$out/stdout.txt")
if [ -z "$planted" ] || [ -z "$moved" ] || [ "$planted" -lt 2 ] || [ "$moved" -ne $((planted - 1)) ] \
    || ! grep -qF "repair_strays: $held at (100, 80) is held in its region, left" "$out/stdout.txt"; then
    grep -E "^(plant|repair_strays):" "$out/stdout.txt"
    echo "repair_test: FAIL: ${planted:-no} flip-flops planted, ${moved:-none} moved back, ${held:-none} held"
    exit 1
fi
echo "repair_test: PASS: $planted flip-flops planted far away, $moved moved back, the held one left, routed"
