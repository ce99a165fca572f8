#!/usr/bin/env python3
"""Planted faults: draw them into the table, or run them against the checks.

draw: picks lines of the named files at random and, for each, one fault from
the fixed list of operators that applies to the line. New rows are appended
to tests/mutants.json; rows are never removed or redrawn.

run: copies the tree once for each fault, plants it and runs the row's check,
which must fail, with --jobs copies checked side by side. A fault that cannot
be planted (its line gone, its operator no longer applying) stops the run, as
does a fault that survives.
"""
import argparse
import difflib
import json
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.json"

# operator name -> (pattern, replacement); the first match in the line is changed
OPERATORS = {
    "equality": (r"==", "!="),
    "inequality": (r"!=", "=="),
    "logical-and": (r"&&", "||"),
    "logical-or": (r"\|\|", "&&"),
    "less-than": (r"(?<![<=])<(?![<=])", "<="),
    "greater-equal": (r">=", ">"),
    "plus": (r"(?<=\w|\)|\])\s\+\s(?=\w|\()", " - "),
    "minus": (r"(?<=\w|\)|\])\s-\s(?=\w|\()", " + "),
    "bit-one": (r"1'b1", "1'b0"),
    "bit-zero": (r"1'b0", "1'b1"),
    "decimal": (r"(?<=\d'd)(\d+)", None),
    "site": (r'SITE "([A-Z]+)(\d+)"', None),
    "frequency": (r"(\d+(?:\.\d+)?) MHZ", None),
}

SKIP = re.compile(r"^\s*(//|module|endmodule|input|output|inout|logic|localparam|parameter|import|`|typedef|function|endfunction|return)")


def apply_operator(line, operator):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "decimal":
        value = int(match.group(1))
        new = str(value + 1)
    elif operator == "site":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    elif operator == "frequency":
        new = f"{float(match.group(1)) * 0.8:g} MHZ"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def find_line(lines, text):
    if text in lines:
        return lines.index(text)
    close = difflib.get_close_matches(text, lines, n=1, cutoff=0.8)
    return lines.index(close[0]) if close else None


def simulation_only(lines):
    # a fault between `ifndef SYNTHESIS and its `endif changes no hardware
    inside = set()
    depth = 0
    for index, line in enumerate(lines):
        text = line.strip()
        if depth:
            if text.startswith("`ifdef") or text.startswith("`ifndef"):
                depth += 1
            elif text.startswith("`endif"):
                depth -= 1
            inside.add(index)
        elif text.startswith("`ifndef SYNTHESIS"):
            depth = 1
            inside.add(index)
    return inside


def draw(args):
    rows = json.loads(TABLE.read_text()) if TABLE.exists() else []
    rng = random.Random(args.seed)
    used = {(row["file"], row["line"]) for row in rows}
    for _ in range(args.count):
        for _attempt in range(1000):
            path = rng.choice(args.files)
            lines = (ROOT / path).read_text().splitlines()
            index = rng.randrange(len(lines))
            line = lines[index]
            if SKIP.match(line) or (path, line) in used or index in simulation_only(lines):
                continue
            choices = [op for op in OPERATORS if apply_operator(line, op) is not None]
            if not choices:
                continue
            operator = rng.choice(choices)
            rows.append({"id": f"m{len(rows) + 1}", "file": path, "line": line,
                         "operator": operator, "check": args.check})
            used.add((path, line))
            print(f"drawn m{len(rows)}: {path}:{index + 1} {operator}")
            break
        else:
            sys.exit("mutants: no line with an applicable operator")
    TABLE.write_text(json.dumps(rows, indent=2) + "\n")


def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT, target, symlinks=True,
                    ignore=shutil.ignore_patterns("build", "__pycache__", ".pytest_cache"))


def plant(row):
    target = ROOT / "build" / "mutants" / row["id"]
    copy_tree(target)
    path = target / row["file"]
    if not path.exists():
        sys.exit(f"mutants: {row['id']}: file {row['file']} is gone")
    lines = path.read_text().splitlines()
    index = find_line(lines, row["line"])
    if index is None:
        sys.exit(f"mutants: {row['id']}: line not found in {row['file']}")
    mutated = apply_operator(lines[index], row["operator"])
    if mutated is None:
        sys.exit(f"mutants: {row['id']}: operator {row['operator']} no longer applies")
    lines[index] = mutated
    path.write_text("\n".join(lines) + "\n")
    print(f"{row['id']}: {row['file']}:{index + 1} {row['operator']}: {mutated.strip()}", flush=True)
    return target


def check(row, target):
    result = subprocess.run(row["check"], shell=True, cwd=target,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode == 0:
        print(f"{row['id']}: SURVIVED ({row['check']} passed)", flush=True)
        return False
    print(f"{row['id']}: caught by {row['check']}", flush=True)
    shutil.rmtree(target)
    return True


def run(args):
    if not TABLE.exists():
        sys.exit("mutants: no table")
    rows = json.loads(TABLE.read_text())
    wanted = set(args.only) if args.only else None
    selected = []
    for row in rows:
        if wanted and row["id"] not in wanted:
            continue
        if row.get("equivalent"):
            print(f"{row['id']}: listed as equivalent ({row['equivalent']}), not run")
            continue
        selected.append((row, plant(row)))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: check(*item), selected))
    caught = sum(results)
    survived = len(results) - caught
    print(f"mutants: {caught} passed, {survived} failed")
    if survived or caught == 0:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
