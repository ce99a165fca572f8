# nextpnr-ecp5 --pre-place script: the floorplan of doc/budgets.rst as region constraints.
# Imported by flow/check_floorplan.py for the region table, so nothing runs without ctx.

import os
import re
import sys

# tile coordinates, x0, y0, x1, y1 inclusive
FULL_WIDTH = (0, 125)
LEFT_EDGE = (0, 19)
RIGHT_EDGE = (104, 125)
BANDS = {0: (0, 24), 1: (22, 47), 2: (45, 67), 3: (66, 95)}
EBR_ROWS = {0: [22], 1: [46], 2: [70], 3: [82, 70]}
DSP_ROWS = {0: [(10, FULL_WIDTH)], 1: [(34, FULL_WIDTH)], 2: [(58, (0, 56))], 3: [(58, (57, 125))]}
# carrier 3 reaches up to its multipliers in the right half of row 58, and carrier 2's UCI
# demapper up to its own in row 34
CARRIER3_REACH = (57, 52, 125, 65)
UCI2_REACH = (0, 33, 125, 44)
HOST = (60, 82, 116, 95)
HOST_EBR = (56, 82, 80, 82)
# EBR columns of each unit in its carrier's rows, in the order that the placer chose with whole
# rows free, so that no unit has an EBR far from the others; carrier 3's estimator takes the
# right end of row 70 because row 82 holds the host port
EBR_WINDOWS = {
    0: {"lanes": (22, 0, 11), "est": (22, 12, 31), "ring": (22, 32, 86), "reader": (22, 87, 98),
        "uci": (22, 99, 111), "framer": (22, 112, 125)},
    1: {"lanes": (46, 0, 11), "est": (46, 12, 31), "ring": (46, 32, 86), "uci": (46, 87, 98),
        "reader": (46, 99, 111), "framer": (46, 112, 125)},
    2: {"lanes": (70, 0, 5), "est": (70, 6, 19), "reader": (70, 20, 33), "ring": (70, 34, 84),
        "uci": (70, 85, 98), "framer": (70, 112, 125)},
    3: {"lanes": (82, 0, 5), "ring": (82, 6, 55), "uci": (82, 81, 89), "reader": (82, 90, 100),
        "est": (70, 99, 111), "framer": (82, 112, 125)},
}

KINDS = {"TRELLIS_COMB": "logic", "TRELLIS_FF": "logic", "TRELLIS_RAMW": "logic",
         "DP16KD": "ebr", "MULT18X18D": "dsp"}
MAX_FILL = float(os.environ.get("FLOORPLAN_MAX_FILL", "0.80"))
# what is constrained: all (bands, edges, host port, hard blocks), edges (all but the bands),
# host (host port and hard blocks) or hard (multipliers and EBRs only)
SCOPE = os.environ.get("FLOORPLAN_SCOPE", "all")
if SCOPE not in ("all", "edges", "host", "hard"):
    raise ValueError("FLOORPLAN_SCOPE must be all, edges, host or hard, not " + SCOPE)
BANDS_ON = SCOPE == "all"
BAND_MARGIN = int(os.environ.get("FLOORPLAN_BAND_MARGIN", "0"))

ATTRIBUTE = "FLOORPLAN_REGION"
HIERARCHY = re.compile(r"(g_carrier|g_pair|u_)")


class FloorplanError(Exception):
    pass


def rows(row_list, columns):
    return [(columns[0], row, columns[1], row) for row in row_list]


def band(carrier, columns=FULL_WIDTH):
    top, bottom = BANDS[carrier]
    return [(columns[0], max(0, top - BAND_MARGIN), columns[1], min(95, bottom + BAND_MARGIN))]


def build_regions():
    regions = {"host_logic": [HOST], "host_ebr": [HOST_EBR]}
    for carrier in range(4):
        name = f"c{carrier}"
        regions[name + "_logic"] = band(carrier)
        regions[name + "_lanes_logic"] = band(carrier, LEFT_EDGE)
        regions[name + "_framer_logic"] = band(carrier, RIGHT_EDGE)
        regions[name + "_ebr"] = rows(EBR_ROWS[carrier], FULL_WIDTH)
        for unit, (row, x0, x1) in EBR_WINDOWS[carrier].items():
            regions[f"{name}_{unit}_ebr"] = [(x0, row, x1, row)]
        regions[name + "_dsp"] = [(x0, row, x1, row) for row, (x0, x1) in DSP_ROWS[carrier]]
    # row 58 holds 52 multipliers and carriers 2 and 3 need 56, so carrier 2's UCI
    # demapper takes its multipliers from row 34
    regions["c3_logic"] = band(3) + [CARRIER3_REACH]
    regions["c2_uci_logic"] = band(2) + [UCI2_REACH]
    regions["c2_uci_dsp"] = rows([34], FULL_WIDTH)
    return regions


def build_rules():
    # first match wins: (name prefix, kind, region)
    rules = []
    for carrier in range(4):
        scope = f"g_carrier[{carrier}]."
        name = f"c{carrier}"
        rules += [
            (scope + "u_lanes.", "logic", name + "_lanes_logic"),
            (scope + "u_framer.", "logic", name + "_framer_logic"),
        ]
        rules += [(f"{scope}u_{unit}.", "ebr", f"{name}_{unit}_ebr") for unit in EBR_WINDOWS[carrier]]
        if carrier == 2:
            if BANDS_ON:
                rules.append((scope + "u_uci.", "logic", "c2_uci_logic"))
            rules.append((scope + "u_uci.", "dsp", "c2_uci_dsp"))
        if BANDS_ON:
            rules.append((scope, "logic", name + "_logic"))
        rules += [
            (scope, "ebr", name + "_ebr"),
            (scope, "dsp", name + "_dsp"),
        ]
    rules += [
        ("u_host_port.", "logic", "host_logic"),
        ("u_host_port.", "ebr", "host_ebr"),
        ("u_rgmii_io.", "logic", "host_logic"),
    ]
    return rules


# The core reset flops of the receive lanes and of the framer stay beside the pins of their unit
# in every scope, because each feeds reset synchronizers in the unit's own clock there. A unit's
# flop shares its clock and reset with the carrier's other reset flops, and without a region the
# placer packed them together, or the stray repair pulled one towards the middle of its users,
# 7.1 to 8.0 ns of route from the synchronizer.
def build_sync_rules():
    rules = []
    for carrier in range(4):
        scope = f"g_carrier[{carrier}]."
        for prefix in ("u_lanes_reset.", "lanes_rst_n_TRELLIS_FF", "u_lanes.u_fault_sync.",
                       "u_lanes.u_overflow_sync."):
            rules.append((scope + prefix, "logic", f"c{carrier}_lanes_logic"))
        for prefix in ("u_framer_reset.", "framer_rst_n_TRELLIS_FF"):
            rules.append((scope + prefix, "logic", f"c{carrier}_framer_logic"))
    return rules


REGIONS = build_regions()
RULES = build_rules()
SYNC_RULES = build_sync_rules()


def region_for(name, cell_type):
    kind = KINDS.get(cell_type)
    if kind is None:
        return None
    if kind == "logic":
        for prefix, _, region in SYNC_RULES:
            if name.startswith(prefix):
                return region
    if SCOPE == "hard" and kind == "logic":
        return None
    if SCOPE == "host" and kind == "logic" and not name.startswith(("u_host_port.", "u_rgmii_io.")):
        return None
    for prefix, rule_kind, region in RULES:
        if rule_kind == kind and name.startswith(prefix):
            return region
    return None


def inside(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def contains(outer, inner):
    return all(any(a0 <= b0 and b1 <= a1 and c0 <= d0 and d1 <= c1
                   for a0, c0, a1, c1 in outer) for b0, d0, b1, d1 in inner)


def describe(region):
    # the attribute carries the rectangles, so the check needs no copy of this script's settings
    return region + "=" + ";".join(",".join(str(value) for value in box) for box in REGIONS[region])


def parse(text):
    region, _, boxes = text.partition("=")
    if not boxes:
        return region, REGIONS[region]
    return region, [tuple(int(value) for value in box.split(",")) for box in boxes.split(";")]


def kind_of_region(region):
    return region.rsplit("_", 1)[1]


# inside nextpnr

def net_users(net):
    # the pybind iterator is not itself iterable, so step it by hand
    found = []
    step = net.users.__iter__()
    while True:
        try:
            found.append(step.__next__())
        except StopIteration:
            return found


def port_net(cell, port_name):
    for name, port in cell.ports:
        if name == port_name:
            return port.net
    return None


def carry_chains(context):
    following = {}
    starts = []
    for name, cell in context.cells:
        if str(cell.type) != "TRELLIS_COMB":
            continue
        carry_in = port_net(cell, "FCI")
        if carry_in is None or carry_in.driver.cell is None:
            if port_net(cell, "FCO") is not None:
                starts.append(name)
        out = port_net(cell, "FCO")
        if out is not None:
            for user in net_users(out):
                if user.port == "FCI":
                    following[name] = user.cell.name
    chains = []
    for start in starts:
        chain = [start]
        while chain[-1] in following and len(chain) <= len(following):
            chain.append(following[chain[-1]])
        chains.append(chain)
    return chains


def narrowest(regions):
    # the region that every other one contains, or None
    for region in regions:
        if all(contains(REGIONS[other], REGIONS[region]) for other in regions):
            return region
    return None


def propagate_chains(context, assigned):
    # a carry chain is placed as one cluster from its first cell, so every cell of it,
    # the feed-in and feed-out cells that packing adds too, must share one region
    for chain in carry_chains(context):
        regions = {assigned[name] for name in chain if name in assigned}
        if not regions:
            continue
        region = narrowest(regions)
        if region is None:
            raise FloorplanError("carry chain from %s spans regions %s" % (chain[0], sorted(regions)))
        for name in chain:
            assigned[name] = region


def propagate(context, assigned, fanout_limit=8):
    # cells that packing created (carry feed-ins and feed-outs, named $nextpnr_*) or that carry a
    # top-level net name take the region of their neighbours when all of them agree
    pending = []
    for name, cell in context.cells:
        if name not in assigned and KINDS.get(str(cell.type)) == "logic" and not HIERARCHY.match(name):
            pending.append(name)
    neighbours = {}
    for name in pending:
        cell = context.cells[name]
        found = set()
        for _, port in cell.ports:
            net = port.net
            if net is None:
                continue
            users = net_users(net)
            if len(users) > fanout_limit:
                continue
            if net.driver.cell is not None:
                found.add(net.driver.cell.name)
            found.update(user.cell.name for user in users)
        found.discard(name)
        neighbours[name] = found
    changed = True
    while changed:
        changed = False
        for name in pending:
            if name in assigned:
                continue
            regions = {assigned[other] for other in neighbours[name] if other in assigned}
            regions = {region for region in regions if kind_of_region(region) == "logic"}
            if len(regions) == 1:
                assigned[name] = regions.pop()
                changed = True


def bel_table(context):
    table = {}
    for bel in context.getBels():
        kind = KINDS.get(str(context.getBelType(bel)))
        if kind is None:
            continue
        loc = context.getBelLocation(bel)
        table.setdefault((loc.x, loc.y), []).append((bel, str(context.getBelType(bel))))
    return table


def capacity(table, rectangles, cell_type):
    return sum(1 for (x, y), bels in table.items() if inside(rectangles, x, y)
               for _, bel_type in bels if bel_type == cell_type)


def demand(context, assigned):
    # comb cells, with two LUT sites for each LUT RAM write port
    needs = {}
    for name, region in assigned.items():
        cell_type = str(context.cells[name].type)
        entry = needs.setdefault(region, {})
        if cell_type == "TRELLIS_RAMW":
            entry["TRELLIS_COMB"] = entry.get("TRELLIS_COMB", 0) + 2
        else:
            entry[cell_type] = entry.get(cell_type, 0) + 1
    return needs


def check_fill(table, needs):
    lines = []
    errors = []
    for region, rectangles in REGIONS.items():
        nested = [other for other in REGIONS if contains(rectangles, REGIONS[other])]
        kind = kind_of_region(region)
        for cell_type in {"logic": ("TRELLIS_COMB", "TRELLIS_FF"), "ebr": ("DP16KD",),
                          "dsp": ("MULT18X18D",)}[kind]:
            used = sum(needs.get(other, {}).get(cell_type, 0) for other in nested)
            if used == 0:
                continue
            available = capacity(table, rectangles, cell_type)
            fill = used / available if available else float("inf")
            lines.append(f"{region:20s} {cell_type:13s} {used:6d} of {available:6d}  {100 * fill:5.1f}%")
            if used > available:
                errors.append(f"{region} needs {used} {cell_type} and holds {available}")
            elif cell_type == "TRELLIS_COMB" and fill > MAX_FILL:
                errors.append(f"{region} fills {100 * fill:.1f}% of its LUT sites, above {100 * MAX_FILL:.0f}%")
    return lines, errors


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def fix_ebrs(context, assigned, table):
    # each unit's EBRs go to fixed sites in the middle of their window, in name order: the
    # static placer spreads EBRs with no regard to a window and never converges when the
    # windows are nearly full
    windows = ["host_ebr"] + [f"c{carrier}_{unit}_ebr" for carrier in EBR_WINDOWS
                              for unit in EBR_WINDOWS[carrier]]
    for region in windows:
        cells = sorted((name for name, where in assigned.items() if where == region), key=natural)
        if not cells:
            continue
        sites = sorted(((y, x), bel) for (x, y), bels in table.items() if inside(REGIONS[region], x, y)
                       for bel, bel_type in bels if bel_type == "DP16KD")
        if len(sites) < len(cells):
            raise FloorplanError(f"{region} holds {len(sites)} EBR sites for {len(cells)} EBRs")
        first = (len(sites) - len(cells)) // 2
        for name, (_, bel) in zip(cells, sites[first:]):
            context.cells[name].setAttr("BEL", str(bel))


def apply(context):
    assigned = {}
    for name, cell in context.cells:
        region = region_for(name, str(cell.type))
        if region is not None:
            assigned[name] = region
    named = len(assigned)
    propagate_chains(context, assigned)
    propagate(context, assigned)
    propagate_chains(context, assigned)

    table = bel_table(context)
    needs = demand(context, assigned)
    lines, errors = check_fill(table, needs)
    print("floorplan: %d cells by name, %d more by their neighbours" % (named, len(assigned) - named))
    for line in lines:
        print("floorplan: " + line)
    if errors:
        raise FloorplanError("; ".join(errors))

    for region, rectangles in REGIONS.items():
        x0, y0, x1, y1 = rectangles[0]
        context.createRectangularRegion(region, x0, y0, x1, y1)
        for (x, y), bels in table.items():
            if not inside(rectangles[:1], x, y) and inside(rectangles[1:], x, y):
                for bel, _ in bels:
                    context.addBelToRegion(region, bel)
    for name, region in assigned.items():
        context.constrainCellToRegion(name, region)
        context.cells[name].setAttr(ATTRIBUTE, describe(region))
    fix_ebrs(context, assigned, table)
    sys.stdout.flush()


if "ctx" in globals():
    apply(ctx)
