#!/usr/bin/env python3
"""Every failing endpoint of a routed image, not only the worst path of each clock.

usage: routed_paths.py RUN_FOLDER [--paths N] [--by source|name] [--depth N]

RUN_FOLDER holds routed.json and route_delays.tsv (flow/route_delays.py run
inside nextpnr on the same image). Net delays are the routed ones; cell
delays are the figures that nextpnr printed for the same cells in the
critical path reports of the routed runs. Paths between different clocks
are left out, as are the I/O cells.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

PERIODS = {"core_clk": 8.889, "rx_sclk[0]": 6.667, "rx_sclk[1]": 6.667, "tx_sclk": 6.667,
           "rgmii_rxc": 8.0, "host_tx_clk": 8.0}
FF_TO_Q = 0.40
EBR_TO_Q = {"NOREG": 4.26, "OUTREG": 1.0}
MULT_TO_Q = 0.58
MULT_SETUP = 0.04
LUT = 0.18
DPRAM_READ = 0.40
CARRY = {("in", "FCO"): 0.35, ("in", "F"): 0.33, ("FCI", "FCO"): 0.06, ("FCI", "F"): 0.29}
IGNORED = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "TRELLIS_ECLKBUF", "CLKDIVF", "ECLKSYNCB",
           "EHXPLLL", "ECLKBRIDGECS", "TRELLIS_RAMW"}


def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def unit_of(name, depth):
    parts = [part for part in re.split(r"\.(?![^\[]*\])", name) if part]
    units = [part for part in parts if part.startswith(("g_", "u_"))]
    return ".".join(units[:depth]) if units else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--paths", type=int, default=1)
    parser.add_argument("--by", choices=("source", "name"), default="source")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--margin", type=float, default=0.0, help="also list endpoints within this many ns")
    args = parser.parse_args()
    run = Path(args.run)

    try:
        design = json.loads((run / "routed.json").read_text())
        delay_lines = (run / "route_delays.tsv").read_text().splitlines()
    except OSError as error:
        sys.exit(f"routed_paths: FAIL: {error}")
    top = next(iter(design["modules"].values()))
    cells = top["cells"]
    route = {}
    for number, line in enumerate(delay_lines, 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"routed_paths: FAIL: route_delays.tsv line {number} unparsed")
        route[(fields[0], fields[1])] = float(fields[2])

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                best = names.get(bit)
                if best is None or (name.startswith("$glbnet$") and not best.startswith("$glbnet$")):
                    names[bit] = name
    driver = {}
    for name, cell in cells.items():
        if cell["type"] in IGNORED:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    def net_bit(cell, port):
        bits = cell["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(cell, port):
        bit = net_bit(cell, port)
        return clock_name(names.get(bit, "?")) if bit is not None else None

    def mult_registered(cell, port):
        parameters = cell["parameters"]
        if port.startswith("P"):
            return parameters.get("REG_OUTPUT_CLK", "NONE") != "NONE"
        if port.startswith("A"):
            return parameters.get("REG_INPUTA_CLK", "NONE") != "NONE"
        if port.startswith("B"):
            return parameters.get("REG_INPUTB_CLK", "NONE") != "NONE"
        return True

    # (clock, time, previous (cell, port) or None) per output pin, for each launching clock
    memo = {}
    missing = []

    def inputs_of(name, port):
        cell = cells[name]
        kind = cell["type"]
        mode = cell["parameters"].get("MODE", "LOGIC")
        if kind == "TRELLIS_COMB":
            if mode == "CCU2":
                result = [(pin, CARRY[("in", port)]) for pin in "ABCD"]
                result.append(("FCI", CARRY[("FCI", port)]))
                return result
            if mode == "DPRAM":
                return [(pin, DPRAM_READ) for pin in "ABCD"]
            return [(pin, LUT) for pin in "ABCD"]
        if kind == "MULT18X18D":
            return [(pin, 3.0) for pin in cell["connections"] if pin[0] in "AB" and pin[1:].isdigit()]
        return []

    def output_arrival(name, port):
        key = (name, port)
        if key in memo:
            return memo[key]
        memo[key] = {}
        cell = cells[name]
        kind = cell["type"]
        result = {}
        if kind == "TRELLIS_FF":
            result[clock_of(cell, "CLK")] = (FF_TO_Q, None)
        elif kind == "DP16KD":
            side = port[2]
            mode = cell["parameters"].get("REGMODE_" + side, "NOREG")
            result[clock_of(cell, "CLK" + side)] = (EBR_TO_Q.get(mode, EBR_TO_Q["NOREG"]), None)
        elif kind == "MULT18X18D" and mult_registered(cell, port):
            result[clock_of(cell, "CLK0")] = (MULT_TO_Q, None)
        else:
            for pin, through in inputs_of(name, port):
                for clock, (time, _) in pin_arrival(name, pin).items():
                    if clock not in result or time + through > result[clock][0]:
                        result[clock] = (time + through, (name, pin))
        memo[key] = result
        return result

    def pin_arrival(name, pin):
        bit = net_bit(cells[name], pin)
        if bit is None or bit not in driver:
            return {}
        source = driver[bit]
        delay = route.get((name, pin))
        if delay is None:
            missing.append((name, pin))
            delay = 0.0
        return {clock: (time + delay, source) for clock, (time, _) in output_arrival(*source).items()}

    sys.setrecursionlimit(200000)
    endpoints = []
    for name, cell in cells.items():
        kind = cell["type"]
        pins = []
        if kind == "TRELLIS_FF":
            clock = clock_of(cell, "CLK")
            pins = [(pin, 0.0) for pin in ("DI", "M", "CE", "LSR") if pin in cell["connections"]]
        elif kind == "DP16KD":
            for pin in cell["connections"]:
                if cell["port_directions"].get(pin) == "input" and not pin.startswith("CLK"):
                    side = "A" if pin.endswith("A") or re.match(r"^[A-Z]+A\d*$", pin) else "B"
                    pins.append((pin, 0.0, clock_of(cell, "CLK" + side)))
        elif kind == "MULT18X18D":
            clock = clock_of(cell, "CLK0")
            pins = [(pin, MULT_SETUP) for pin in cell["connections"]
                    if pin[0] in "AB" and pin[1:].isdigit() and mult_registered(cell, pin)]
        for entry in pins:
            pin, setup = entry[0], entry[1]
            end_clock = entry[2] if len(entry) == 3 else clock
            if end_clock not in PERIODS:
                continue
            for start_clock, (time, source) in pin_arrival(name, pin).items():
                if start_clock != end_clock:
                    continue
                slack = PERIODS[end_clock] - time - setup
                endpoints.append((slack, time + setup, end_clock, name, pin))

    if missing:
        sys.exit(f"routed_paths: FAIL: {len(missing)} sink pins without a routed delay, first {missing[0]}")

    failing = [entry for entry in endpoints if entry[0] < args.margin]
    failing.sort()
    groups = collections.defaultdict(list)
    for entry in failing:
        cell = cells[entry[3]]
        if args.by == "source":
            group = cell["attributes"].get("src", "?").split("|")[0].split(":")[0]
        else:
            group = unit_of(entry[3], args.depth)
        groups[(group, entry[2])].append(entry)

    by_clock = collections.Counter(entry[2] for entry in endpoints if entry[0] < 0)
    worst = {}
    for entry in endpoints:
        if entry[2] not in worst or entry[0] < worst[entry[2]]:
            worst[entry[2]] = entry[0]
    print(f"routed_paths: {len(endpoints)} endpoints timed in their own clock")
    for clock in sorted(worst):
        print(f"  {clock:12s} worst {PERIODS[clock] - worst[clock]:6.2f} ns ({1000.0 / (PERIODS[clock] - worst[clock]):6.1f} MHz), "
              f"{by_clock[clock]} endpoints failing")
    for (group, clock), rows in sorted(groups.items(), key=lambda item: item[1][0][0]):
        print(f"\n{group:50s} {clock:12s} {len(rows):5d} endpoints, worst slack {rows[0][0]:6.2f} ns")
        for slack, total, end_clock, name, pin in rows[:args.paths]:
            print(f"  {total:6.2f} ns  {name}.{pin}")
            hops = []
            step = (name, pin)
            while step is not None:
                cell_name, cell_pin = step
                bit = net_bit(cells[cell_name], cell_pin)
                source = driver.get(bit)
                if source is None:
                    break
                arrival = output_arrival(*source)
                time, previous = arrival.get(end_clock, (0.0, None))
                here = route.get((cell_name, cell_pin), 0.0)
                location = cells[source[0]]["attributes"].get("NEXTPNR_BEL", "?").split("/")
                origin = cells[source[0]]["attributes"].get("src", "").split("|")[0]
                hops.append(f"    {time:6.2f} +{here:5.2f}  {cells[source[0]]['type']:12s} {'/'.join(location[:2]):10s} "
                            f"{source[0]}.{source[1]}" + (f"  [{origin}]" if origin and previous is None else ""))
                step = previous
            print("\n".join(reversed(hops)))


if __name__ == "__main__":
    main()
