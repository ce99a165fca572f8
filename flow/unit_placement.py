#!/usr/bin/env python3
"""Where each unit landed, from nextpnr's --write JSON, as a reStructuredText table.

usage: unit_placement.py ROUTED_JSON [RUN_NAME]

A unit is a carrier's instance one level down (g_carrier[c].u_est, ...), a
forwarded clock pair, the host port with its RGMII cells, or the rest (the
top level and the cells that packing names). For its logic cells (LUTs,
flip-flops and LUT RAM) the table gives the count, the median tile and the
span of x and y that holds the middle 80% of them. y grows downwards.
"""
import json
import re
import statistics
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
CARRIER_UNIT = re.compile(r"g_carrier\[(\d)\]\.(u_[a-z0-9_]+)")
NAMES = {
    "u_lanes": "receive lanes",
    "u_ring": "slot ring",
    "u_est": "estimator",
    "u_reader": "symbol reader",
    "u_uci": "UCI demapper",
    "u_framer": "decoder-link framer",
    "u_tap": "trace tap",
}


def unit_of(name):
    match = CARRIER_UNIT.search(name)
    if match:
        return f"carrier {match.group(1)} {NAMES.get(match.group(2), 'resets and edge registers')}"
    match = re.search(r"g_pair\[(\d)\]", name)
    if match:
        return f"forwarded clock pair {match.group(1)}"
    if "u_host_port" in name or "u_rgmii_io" in name:
        return "host port"
    return "rest"


def span(values):
    ordered = sorted(values)
    low = ordered[int(0.1 * (len(ordered) - 1))]
    high = ordered[int(0.9 * (len(ordered) - 1))]
    return f"{low} to {high}"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: unit_placement.py ROUTED_JSON [RUN_NAME]")
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"unit_placement: {error}")
    modules = design.get("modules", {})
    if not modules:
        sys.exit("unit_placement: no modules in the JSON")
    cells = next(iter(modules.values())).get("cells", {})

    tiles = {}
    for name, cell in cells.items():
        if cell.get("type") not in LOGIC:
            continue
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            sys.exit(f"unit_placement: logic cell {name} is not placed")
        tiles.setdefault(unit_of(name), []).append((int(match.group(1)), int(match.group(2))))
    if not tiles:
        sys.exit("unit_placement: no logic cells")

    rows = []
    for unit in sorted(tiles):
        xs = [x for x, _ in tiles[unit]]
        ys = [y for _, y in tiles[unit]]
        median = f"{int(statistics.median(xs))}, {int(statistics.median(ys))}"
        rows.append((unit, str(len(xs)), median, span(xs), span(ys)))

    header = ("Unit", "Logic cells", "Median (x, y)", "x, middle 80%", "y, middle 80%")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    if len(sys.argv) == 3:
        print(f"Placement of {sys.argv[2]}.\n")
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
