#!/usr/bin/env python3
"""Estimated register-to-register delay of every endpoint of the synthesized netlist.

Reads the JSON that synth_ecp5 writes, times every path with a fixed delay per
cell and per net, and lists the worst endpoints by unit with their path. The
net delay is the average that the routed runs of the whole image show for a
hop inside one carrier, so the ranking shows which paths need a register
before placement is tried.
"""

import argparse
import collections
import json
import re
import sys

# ns; the net figure is the mean routed hop of the whole image, not the
# out-of-context one
NET = 0.9
CARRY_NET = 0.0
# the EBR figure is nextpnr's clock-to-output of a DP16KD read port without its output register
# assumed, not yet read from a routed report
EBR_OUTREG_TO_Q = 1.0
CLOCK_TO_Q = {"TRELLIS_FF": 0.4, "DP16KD": 4.26, "MULT18X18D": 0.58, "TRELLIS_DPR16X4": 0.4}
THROUGH = {
    ("LUT4", None): 0.18,
    ("CCU2C", "FCO"): 0.35,
    ("CCU2C", "S"): 0.33,
    ("TRELLIS_DPR16X4", "DO"): 0.5,
}
CARRY_THROUGH = {"FCO": 0.06, "S": 0.29}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"}
STOP = {"IDDRX2F", "IDDRX1F", "ODDRX2F", "ODDRX1F", "DELAYF", "DELAYG", "ECLKSYNCB", "CLKDIVF",
        "EHXPLLL", "ECLKBRIDGECS", "$_TBUF_", "$scopeinfo"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}
PERIODS = {"core_clk": 8.889, "rx_sclk": 6.667, "tx_sclk": 6.667, "rgmii_rxc": 8.0, "host_tx_clk": 8.0}


def multiplier_registered(cell, port):
    parameters = cell["parameters"]
    if port.startswith("P"):
        return parameters.get("REG_OUTPUT_CLK", "NONE") != "NONE"
    if port.startswith("A"):
        return parameters.get("REG_INPUTA_CLK", "NONE") != "NONE"
    if port.startswith("B"):
        return parameters.get("REG_INPUTB_CLK", "NONE") != "NONE"
    return True


def ram_registered(cell, port):
    # DO of the LUT RAM is asynchronous from its read address
    return not port.startswith(("DO", "RAD"))


def unit_of(name, depth):
    parts = [part for part in re.split(r"\.(?![^\[]*\])", name) if part]
    units = [part for part in parts if part.startswith(("g_carrier", "g_pair", "u_", "g_"))]
    return ".".join(units[:depth]) if units else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--share", type=float, default=0.85,
                        help="list endpoints above this share of their clock period")
    parser.add_argument("--period", type=float, default=8.889,
                        help="period in ns of a clock not named in the table (a unit alone)")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--paths", type=int, default=1, help="paths printed per unit")
    parser.add_argument("--match", default="", help="only endpoints whose name contains this")
    parser.add_argument("--by", choices=("name", "source"), default="name",
                        help="group by instance name, or by the RTL file of the endpoint register "
                             "(names of cells follow nets and can point to another unit)")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("logic_depth: FAIL: expected one top module, found %d" % len(tops))
    cells = tops[0]["cells"]
    names = {}
    for name, net in tops[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    driver = {}
    loads = collections.defaultdict(list)
    unknown = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in STOP:
            continue
        if kind not in SEQUENTIAL and kind not in ("LUT4", "CCU2C"):
            unknown[kind] += 1
            continue
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    if unknown:
        sys.exit("logic_depth: FAIL: cell types without a delay: " + ", ".join(sorted(unknown)))

    def is_start(name, port):
        cell = cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return True
        if kind == "DP16KD":
            return True
        if kind == "MULT18X18D":
            return multiplier_registered(cell, port)
        if kind == "TRELLIS_DPR16X4":
            return False
        return False

    # arrival per net bit, with the bit and cell it came through
    arrival = {}
    via = {}
    visiting = set()
    sys.setrecursionlimit(100000)

    def output_time(name, port):
        cell = cells[name]
        kind = cell["type"]
        if is_start(name, port):
            if kind == "DP16KD" and cell["parameters"].get("REGMODE_" + port[2], "NOREG") == "OUTREG":
                return EBR_OUTREG_TO_Q, None
            return CLOCK_TO_Q[kind], None
        worst, worst_bit = 0.0, None
        for input_port, bits in cell["connections"].items():
            if cell["port_directions"][input_port] != "input" or input_port in CLOCK_PORTS:
                continue
            if kind == "TRELLIS_DPR16X4" and not input_port.startswith("RAD"):
                continue
            if kind == "MULT18X18D" and multiplier_registered(cell, input_port):
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in driver:
                    continue
                time = net_arrival(bit, name, input_port)
                if kind == "CCU2C":
                    if input_port == "CIN":
                        time += CARRY_THROUGH["FCO" if port == "COUT" else "S"]
                    else:
                        time += THROUGH[("CCU2C", "FCO" if port == "COUT" else "S")]
                elif kind == "LUT4":
                    time += THROUGH[("LUT4", None)]
                elif kind == "TRELLIS_DPR16X4":
                    time += THROUGH[("TRELLIS_DPR16X4", "DO")]
                elif kind == "MULT18X18D":
                    time += 3.0
                if time > worst:
                    worst, worst_bit = time, bit
        return worst, worst_bit

    def net_arrival(bit, sink=None, sink_port=None):
        if bit in arrival:
            time = arrival[bit]
        else:
            if bit in visiting:
                sys.exit("logic_depth: FAIL: combinational loop through " + names.get(bit, str(bit)))
            visiting.add(bit)
            name, port = driver[bit]
            time, previous = output_time(name, port)
            visiting.discard(bit)
            arrival[bit] = time
            via[bit] = (name, previous)
        name, port = driver[bit]
        carry = cells[name]["type"] == "CCU2C" and port == "COUT" and sink_port == "CIN"
        return time + (CARRY_NET if carry else NET)

    def clock_of(cell):
        for port in ("CLK", "CLKA", "CLKB", "CLK0", "WCK"):
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                return names.get(bits[0], "?")
        return "?"

    endpoints = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in SEQUENTIAL:
            continue
        clock = clock_of(cell)
        limit = PERIODS.get(clock, args.period) * args.share
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port in CLOCK_PORTS:
                continue
            if kind == "MULT18X18D" and not multiplier_registered(cell, port):
                continue
            if kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
                continue
            for bit in bits:
                if isinstance(bit, int) and bit in driver:
                    time = net_arrival(bit, name, port)
                    endpoints.append((time - limit, time, clock, name, port, bit))

    endpoints.sort(reverse=True)
    by_unit = collections.defaultdict(list)
    for excess, time, clock, name, port, bit in endpoints:
        if excess > 0 and args.match in name:
            if args.by == "source":
                group = cells[name]["attributes"].get("src", "?").split("|")[0].split(":")[0]
            else:
                group = unit_of(name, args.depth)
            by_unit[(group, clock)].append((excess, time, name, port, bit))

    print("logic_depth: %d endpoints, %d above %.0f%% of their period (net %.2f ns a hop)"
          % (len(endpoints), sum(len(v) for v in by_unit.values()), 100 * args.share, NET))
    for (unit, clock), rows in sorted(by_unit.items(), key=lambda item: -item[1][0][0]):
        print("\n%-50s %-12s %5d endpoints, worst %.2f ns, %.2f ns over"
              % (unit, clock, len(rows), rows[0][1], rows[0][0]))
        for excess, time, name, port, bit in rows[:args.paths]:
            print("  %.2f ns  %s.%s" % (time, name, port))
            step = bit
            hops = []
            while step is not None:
                cell_name, previous = via[step]
                source = cells[cell_name]["attributes"].get("src", "").split("|")[0]
                hops.append("    %6.2f  %-14s %s  [%s]" % (arrival[step], cells[cell_name]["type"],
                                                         names.get(step, step), source))
                step = previous
            print("\n".join(reversed(hops)))


if __name__ == "__main__":
    main()
