#!/usr/bin/env python3
"""List the clock crossings of a routed image and check them against flow/crossings.txt.

usage: check_crossings.py RUN_FOLDER [--expected FILE] [--out FILE]

RUN_FOLDER holds routed.json (nextpnr --write) and report.json (nextpnr
--report) of one place-and-route run.
"""
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EXPECTED = ROOT / "flow" / "crossings.txt"
KINDS = ("gray", "sync", "pulse", "reset", "ebr", "static")
ROUTED_KINDS = ("gray", "sync", "pulse", "reset")
ASYNC_SOURCES = ("pin", "pll_lock")

# input pins that carry data into a clocked cell, and the pin that clocks them
IOLOGIC_INPUTS = re.compile(r"^(TXDATA\d|TSDATA\d|LSR|CE|LOADN|MOVE|DIRECTION)$")
EBR_INPUT = re.compile(r"^(AD|DI|CE|OCE|WE|CS|RST)([AB])")
EBR_OUTPUT = re.compile(r"^DO([AB])\d+$")
RAM_WRITE_PINS = re.compile(r"^(WAD\d|WD|WCK|WRE)$")


class CrossingError(Exception):
    pass


def clock_name(name):
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return re.sub(r"^(posedge|negedge) ", "", name)


class Netlist:
    def __init__(self, design):
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CrossingError(f"expected one module in the routed JSON, found {len(modules)}")
        top = next(iter(modules.values()))
        self.cells = top.get("cells", {})
        if not self.cells:
            raise CrossingError("the routed JSON holds no cells")
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    best = self.names.get(bit)
                    if best is None or (name.startswith("$glbnet$") and not best.startswith("$glbnet$")):
                        self.names[bit] = name
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        self.cones = {}
        self.trees = {}

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock(self, cell, port):
        bit = self.bit(cell, port)
        return clock_name(self.names.get(bit, f"net{bit}")) if bit is not None else None

    def source_of(self, cell, port):
        # the clock domain of a clocked output, or None when the cell is combinational here
        cell_type = self.cells[cell]["type"]
        if cell_type == "TRELLIS_FF":
            return self.clock(cell, "CLK")
        if cell_type == "DP16KD":
            match = EBR_OUTPUT.match(port)
            if not match:
                return None
            return self.clock(cell, "CLKB" if self.ebr_wide(cell) else "CLK" + match.group(1))
        if cell_type in ("IOLOGIC", "SIOLOGIC"):
            # the delay line's flag follows its moves, which the cell's own clock makes
            if port.startswith("RXDATA") or port in ("INFF", "CFLAG"):
                return self.clock(cell, "CLK")
            return "pin"
        if cell_type == "TRELLIS_IO":
            return "pin"
        if cell_type == "EHXPLLL" and port == "LOCK":
            return "pll_lock"
        if cell_type == "MULT18X18D":
            for clock_port in ("CLK0", "CLK1", "CLK2", "CLK3"):
                if self.bit(cell, clock_port) is not None:
                    return self.clock(cell, clock_port)
            return None
        if cell_type == "TRELLIS_COMB":
            return None
        return "clock:" + cell

    def ebr_wide(self, cell):
        # in the 36-bit shape port A writes both data halves and port B reads both
        return int(str(self.cells[cell].get("parameters", {}).get("DATA_WIDTH_A", "0")), 2) == 36

    def ebr_written(self, cell, side):
        data = self.cells[cell]
        return bool(data["connections"].get("WE" + side)) or \
            data.get("parameters", {}).get(f"WE{side}MUX") == "WE" + side

    def ebr_input_side(self, cell, pin):
        match = EBR_INPUT.match(pin)
        if not match:
            return None
        if match.group(1) == "DI" and self.ebr_wide(cell):
            return "A"
        return match.group(2)

    def cone(self, bit):
        # sources of one net through combinational cells: (cell, domain, through a LUT)
        if bit in self.cones:
            if self.cones[bit] is None:
                raise CrossingError(f"combinational loop through net {self.names.get(bit, bit)}")
            return self.cones[bit]
        self.cones[bit] = None
        found = set()
        if bit in self.driver:
            cell, port = self.driver[bit]
            domain = self.source_of(cell, port)
            if domain is not None:
                found.add((cell, domain, False))
            else:
                data = self.cells[cell]
                directions = data.get("port_directions", {})
                if data["type"] == "TRELLIS_COMB" and self.bit(cell, "WCK") is not None:
                    found.add((cell, self.clock(cell, "WCK"), True))
                for in_port, bits in data.get("connections", {}).items():
                    if directions.get(in_port) != "input" or RAM_WRITE_PINS.match(in_port):
                        continue
                    for in_bit in bits:
                        if isinstance(in_bit, int):
                            found.update((source, domain, True) for source, domain, _ in self.cone(in_bit))
        self.cones[bit] = frozenset(found)
        return self.cones[bit]

    def destinations(self):
        # (cell, pin class, clock, input pins)
        for name, cell in self.cells.items():
            cell_type = cell["type"]
            connections = cell.get("connections", {})
            if cell_type == "TRELLIS_FF":
                clock = self.clock(name, "CLK")
                yield name, "data", clock, [p for p in ("DI", "M", "CE") if p in connections]
                yield name, "reset", clock, [p for p in ("LSR",) if p in connections]
            elif cell_type in ("IOLOGIC", "SIOLOGIC") and self.bit(name, "CLK") is not None:
                clock = self.clock(name, "CLK")
                pins = [p for p in connections if IOLOGIC_INPUTS.match(p)]
                yield name, "data", clock, [p for p in pins if p != "LSR"]
                yield name, "reset", clock, [p for p in pins if p == "LSR"]
            elif cell_type == "DP16KD":
                for side in "AB":
                    if self.bit(name, "CLK" + side) is None:
                        continue
                    pins = [p for p in connections if self.ebr_input_side(name, p) == side]
                    yield name, "data", self.clock(name, "CLK" + side), pins

    def ebr_crossings(self):
        for name, cell in self.cells.items():
            if cell["type"] != "DP16KD":
                continue
            clocks = {side: self.clock(name, "CLK" + side) for side in "AB"}
            if None in clocks.values() or clocks["A"] == clocks["B"]:
                continue
            writes = [side for side in "AB" if self.ebr_written(name, side)]
            if len(writes) != 1:
                raise CrossingError(f"{name}: two clocks and {len(writes)} written ports")
            read = "B" if writes[0] == "A" else "A"
            yield {"cell": name, "kind_hint": "ebr", "from": clocks[writes[0]], "to": clocks[read],
                   "pin": "memory", "sources": [], "through_lut": False}

    def cleared_by(self, cell):
        # the net on an asynchronous set or clear; an I/O register carries no mode and is taken as
        # asynchronous, as the gearing resets are
        data = self.cells[cell]
        mode = data.get("parameters", {}).get("SRMODE")
        if data["type"] == "TRELLIS_FF" and mode == "ASYNC" or \
                data["type"] in ("IOLOGIC", "SIOLOGIC") and mode != "LSR_OVER_CE":
            return self.bit(cell, "LSR")
        return None

    # A reset synchronizer releases a reset of its own clock. When its clear takes in a register of
    # that clock as well (a FIFO side's reset, a framer's run reset, core_rst_n with its stretcher),
    # it only adds other resets to a local one, so the roots of a clear are found by looking
    # through it. When its clear comes only from other clocks, a pin or a PLL lock, it releases the
    # reset of its domain (reset_ctrl's pin reset, tx_rst_n, host_rx_rst_n and host_tx_rst_n, the
    # rx resets of the fronthaul pairs) and is a root in the domain of its clock. A register that
    # drives a clear from its data (the soft reset stretcher, a request) is a root as well.
    def relays(self, cell, clear):
        # a synchronizer stage, whose data is a constant or an earlier stage of the same clear
        for port in ("DI", "M", "CE"):
            bit = self.bit(cell, port)
            if bit is not None and any(self.cleared_by(source) != clear for source, _, _ in self.cone(bit)):
                return False
        return True

    def reset_tree(self, bit):
        # the roots of a clear, as (register, domain), and every cell behind it
        if bit in self.trees:
            return self.trees[bit]
        self.trees[bit] = (frozenset(), frozenset())
        roots = set()
        behind = set()
        for source, domain, _ in self.cone(bit):
            behind.add(source)
            clear = self.cleared_by(source) if domain not in ASYNC_SOURCES else None
            if clear is None:
                roots.add((source, domain))
                continue
            clear_roots, clear_behind = self.reset_tree(clear)
            behind |= clear_behind
            if any(own == domain for _, own, _ in self.cone(clear)):
                roots |= clear_roots
                if not self.relays(source, clear):
                    roots.add((source, domain))
            else:
                roots.add((source, domain))
        self.trees[bit] = (frozenset(roots), frozenset(behind))
        return self.trees[bit]

    def net_name(self, cell):
        for port, direction in self.cells[cell].get("port_directions", {}).items():
            bit = self.bit(cell, port)
            if direction == "output" and bit is not None:
                return self.names.get(bit, cell)
        return cell

    def data_feeder(self, cell):
        # the flip-flop that drives this one's data input directly, if any
        for port in ("DI", "M"):
            bit = self.bit(cell, port)
            if bit is not None and bit in self.driver:
                source, source_port = self.driver[bit]
                if self.cells[source]["type"] == "TRELLIS_FF" and source_port == "Q":
                    return source
        return None

    def first_stage_feeds_second(self, cell, clock):
        bit = self.bit(cell, "Q")
        for user, port in self.users.get(bit, []):
            if self.cells[user]["type"] == "TRELLIS_FF" and port in ("DI", "M") \
                    and self.clock(user, "CLK") == clock:
                return True
        return False


def find_crossings(netlist):
    if not any(netlist.cleared_by(cell) is not None for cell in netlist.cells):
        raise CrossingError("no register of the routed JSON has an asynchronous set or clear")
    crossings = []
    for cell, pin_class, clock, pins in netlist.destinations():
        own_clear = netlist.cleared_by(cell)
        held = netlist.reset_tree(own_clear)[1] if own_clear is not None else frozenset()
        by_domain = defaultdict(lambda: {"sources": set(), "through_lut": False, "pins": set(),
                                         "clears": set(), "resets": set(), "timed": True})
        for pin in pins:
            bit = netlist.bit(cell, pin)
            if bit is None:
                continue
            for source, domain, through_lut in netlist.cone(bit):
                # A register cleared by a root of another clock changes at moments of that clock,
                # through clear-to-output arcs that nextpnr does not time. Only a user that the
                # same root holds in reset may take it directly.
                changes = [(domain, None)]
                clear = netlist.cleared_by(source) if domain not in ASYNC_SOURCES else None
                if clear is not None:
                    changes += [(root_domain, root) for root, root_domain in netlist.reset_tree(clear)[0]
                                if root_domain != domain and root not in held]
                for change_domain, root in changes:
                    if change_domain == clock:
                        continue
                    entry = by_domain[change_domain]
                    entry["sources"].add(source)
                    entry["through_lut"] |= through_lut
                    entry["pins"].add(pin)
                    if root is None:
                        entry["timed"] = False
                    else:
                        entry["clears"].add(netlist.names.get(clear, f"net{clear}"))
                        entry["resets"].add(netlist.net_name(root))
                        entry["timed"] &= domain == clock
        feeder = netlist.data_feeder(cell) if pin_class == "reset" else None
        for domain, entry in sorted(by_domain.items()):
            # a change made by a reset alone reaches this cell on a path of its own clock, which
            # nextpnr times as such, so no cross-clock path bounds it
            crossings.append({"cell": cell, "pin": pin_class, "from": domain, "to": clock,
                              "sources": sorted(entry["sources"]), "through_lut": entry["through_lut"],
                              "pins": sorted(entry["pins"]), "feeder": feeder,
                              "clears": sorted(entry["clears"]), "resets": sorted(entry["resets"]),
                              "timed": entry["timed"] and bool(entry["resets"])})
    crossings += list(netlist.ebr_crossings())
    return crossings


def read_expected(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in KINDS or not fields[3].isdigit():
            raise CrossingError(f"{path}:{number}: expected 'kind from to count pattern', got '{line}'")
        kind, source, destination, count, pattern = fields
        rows.append({"line": number, "kind": kind, "from": source, "to": destination,
                     "count": int(count), "pattern": pattern, "matched": []})
    if not rows:
        raise CrossingError(f"{path} lists no crossing")
    return rows


def glob(pattern, text):
    # only * is a wildcard, so bus indices in brackets stay literal
    return fnmatch.fnmatchcase(text, pattern.replace("[", "[[]"))


def match_rows(crossings, rows):
    unlisted = []
    for crossing in crossings:
        for row in rows:
            if glob(row["pattern"], crossing["cell"]) and glob(row["from"], crossing["from"]) \
                    and glob(row["to"], crossing["to"]):
                row["matched"].append(crossing)
                crossing["row"] = row
                break
        else:
            unlisted.append(crossing)

    # A synchronizer merged into its unit names its later stages after the unit's net, so a
    # reset crossing fed by a stage of a listed synchronizer, with the same clocks, is that
    # synchronizer's next stage.
    stages = {}
    for row in rows:
        if row["kind"] == "reset":
            for crossing in row["matched"]:
                stages.setdefault(crossing["cell"], []).append(row)
    changed = True
    while changed:
        changed = False
        for crossing in list(unlisted):
            if crossing["pin"] != "reset":
                continue
            for row in stages.get(crossing.get("feeder"), []):
                if glob(row["from"], crossing["from"]) and glob(row["to"], crossing["to"]):
                    row["matched"].append(crossing)
                    crossing["row"] = row
                    stages.setdefault(crossing["cell"], []).append(row)
                    unlisted.remove(crossing)
                    changed = True
                    break
    return unlisted


def read_report(path):
    report = json.loads(Path(path).read_text())
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise CrossingError(f"{path} has no {section} section")
    periods = {clock_name(name): 1000.0 / value["constraint"] for name, value in report["fmax"].items()}
    worst = {}
    for path_entry in report["critical_paths"]:
        source = clock_name(path_entry["from"])
        destination = clock_name(path_entry["to"])
        if source == destination or not path_entry.get("path"):
            continue
        delay = sum(step.get("delay", 0.0) for step in path_entry["path"])
        end = path_entry["path"][-1]["to"]["cell"]
        worst[(source, destination)] = (delay, end)
    return periods, worst


def judge(netlist, crossing, periods, worst):
    kind = crossing["row"]["kind"]
    problems = []
    if kind in ("gray", "sync", "pulse"):
        async_source = crossing["from"] in ASYNC_SOURCES
        if crossing["pin"] != "data":
            problems.append(f"a {kind} synchronizer is entered on its {crossing['pin']} pin")
        if len(crossing["sources"]) != 1:
            problems.append(f"{len(crossing['sources'])} sources reach the first stage")
        elif crossing["through_lut"] and not async_source:
            problems.append("logic between the source register and the first stage")
        if netlist.cells[crossing["cell"]]["type"] == "TRELLIS_FF" \
                and not netlist.first_stage_feeds_second(crossing["cell"], crossing["to"]):
            problems.append("the first stage feeds no second stage in its own clock")
    if kind == "reset" and crossing["pin"] != "reset":
        problems.append("a reset synchronizer entered on a data pin")

    crossing["bound"] = None
    crossing["delay"] = None
    # an input pin or a PLL lock has no launching edge, so no routed delay bounds it
    if kind in ROUTED_KINDS and crossing["from"] not in ASYNC_SOURCES and not crossing.get("timed"):
        key = (crossing["from"], crossing["to"])
        if crossing["to"] not in periods:
            problems.append(f"the report gives no period for {crossing['to']}")
        elif key not in worst:
            problems.append(f"the report has no cross-clock path {key[0]} -> {key[1]}")
        else:
            bound = periods[crossing["to"]]
            delay, end = worst[key]
            crossing["bound"] = bound
            crossing["delay"] = delay
            if delay > bound:
                if end == crossing["cell"]:
                    problems.append(f"routed path {delay:.3f} ns above the bound of {bound:.3f} ns")
                else:
                    problems.append(f"the worst {key[0]} -> {key[1]} path ({delay:.3f} ns, to {end}) "
                                    f"is above {bound:.3f} ns, so this crossing is not bounded")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--expected", default=str(EXPECTED))
    parser.add_argument("--out")
    args = parser.parse_args()
    run = Path(args.run)

    try:
        rows = read_expected(args.expected)
        netlist = Netlist(json.loads((run / "routed.json").read_text()))
        periods, worst = read_report(run / "report.json")
        crossings = find_crossings(netlist)
    except (OSError, ValueError, KeyError, CrossingError) as error:
        sys.exit(f"check_crossings: FAIL: {error}")

    unlisted = match_rows(crossings, rows)
    failures = []
    for crossing in unlisted:
        cleared = ""
        if crossing.get("resets"):
            roots = f"the {crossing['from']} reset {', '.join(crossing['resets'][:2])}"
            cleared = f", cleared by {roots}" if crossing["clears"] == crossing["resets"] else \
                f", cleared by {', '.join(crossing['clears'][:2])}, which {roots} asserts"
        failures.append(f"unlisted crossing {crossing['from']} -> {crossing['to']} into {crossing['cell']} "
                        f"({crossing['pin']}, from {', '.join(crossing['sources'][:3])}{cleared})")
    for row in rows:
        where = f"{Path(args.expected).name}:{row['line']} {row['kind']} {row['from']} -> {row['to']}"
        if len(row["matched"]) != row["count"]:
            failures.append(f"{where}: expects {row['count']} crossings, found {len(row['matched'])}")
        grouped = {}
        for crossing in row["matched"]:
            for problem in judge(netlist, crossing, periods, worst):
                grouped.setdefault(problem, []).append(crossing["cell"])
        for problem, cells in grouped.items():
            failures.append(f"{where}: {problem}, {len(cells)} of {len(row['matched'])} crossings "
                            f"(first {cells[0]})")

    lines = [f"{'kind':7s} {'from':12s} {'to':12s} {'count':>5s} {'worst ns':>9s} {'bound ns':>9s}  pattern"]
    for row in rows:
        delays = [c["delay"] for c in row["matched"] if c.get("delay") is not None]
        bounds = [c["bound"] for c in row["matched"] if c.get("bound") is not None]
        worst_text = f"{max(delays):9.3f}" if delays else f"{'-':>9s}"
        bound_text = f"{min(bounds):9.3f}" if bounds else f"{'-':>9s}"
        lines.append(f"{row['kind']:7s} {row['from']:12s} {row['to']:12s} {len(row['matched']):5d} "
                     f"{worst_text} {bound_text}  {row['pattern']}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    for failure in failures:
        print("check_crossings: " + failure)
    if failures:
        sys.exit(f"check_crossings: FAIL: {len(failures)} problems in {len(crossings)} crossings")
    print(f"check_crossings: PASS: {len(crossings)} crossings, all listed and bounded")


if __name__ == "__main__":
    main()
