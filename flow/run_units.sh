#!/usr/bin/env bash
# every unit testbench, four at a time, with a table of outcomes; usage: run_units.sh LOG_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
logs=${1:?usage: run_units.sh LOG_DIR}
mkdir -p "$logs"
export PYTHONPATH=$PWD/model

units="est ebr host mult rx rx_fifo trace dl mdio reader ring uci"

command_of() {
  case $1 in
    est) echo "bash tb/unit/est/run.sh" ;;
    ebr) echo "bash tb/unit/ebr/run.sh" ;;
    host) echo "bash tb/unit/host/run.sh" ;;
    mult) echo "sh tb/unit/mult/run.sh" ;;
    rx) echo "sh tb/unit/rx/run.sh" ;;
    rx_fifo) echo "sh tb/unit/rx/run_fifo.sh" ;;
    trace) echo "bash tb/unit/trace/run.sh" ;;
    dl) echo "make -C tb/unit/dl" ;;
    mdio) echo "make -C tb/unit/mdio" ;;
    reader|ring|uci) echo "python3 -m pytest -q tb/unit/$1" ;;
  esac
}

run_one() {
  local unit=$1 logs=$2 command
  command=$(command_of "$unit")
  rm -f "$logs/$unit.status"
  $command > "$logs/$unit.log" 2>&1
  echo $? > "$logs/$unit.status"
}
export -f run_one command_of

echo $units | tr ' ' '\n' | xargs -P 4 -I{} bash -c 'run_one {} '"$logs"

passed=0
failed=0
echo "| Unit | Command | Result | Last line |"
echo "|---|---|---|---|"
for unit in $units; do
  status=$(cat "$logs/$unit.status" 2>/dev/null || echo "no status")
  last=$(grep -E 'passed|PASS|FAIL|failed' "$logs/$unit.log" 2>/dev/null | tail -n 1 | cut -c1-90)
  if [ "$status" = 0 ]; then result=passed; passed=$((passed + 1)); else result="FAILED ($status)"; failed=$((failed + 1)); fi
  echo "| $unit | \`$(command_of $unit)\` | $result | $last |"
done
echo
echo "units: $passed passed, $failed failed"
[ "$failed" = 0 ]
