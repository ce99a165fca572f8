#!/usr/bin/env python3
"""Fail if a cell that flow/floorplan.py constrained lies outside its region.

usage: check_floorplan.py PLACED_JSON [--region NAME=X0,Y0,X1,Y1 ...]

Reads the FLOORPLAN_REGION attribute (region name and rectangles) that the
pre-place script sets on every constrained cell and the bel that nextpnr wrote
for it. --region replaces a region's rectangles, to see the check fail on a
region the placer never had.
"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def check(design, regions):
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ValueError(f"expected one module, found {len(modules)}")
    cells = next(iter(modules.values())).get("cells", {})
    counts = {}
    outside = []
    for name, cell in cells.items():
        text = cell.get("attributes", {}).get(floorplan.ATTRIBUTE)
        if text is None:
            continue
        try:
            region, rectangles = floorplan.parse(text)
        except (KeyError, ValueError):
            raise ValueError(f"{name} carries an unreadable region '{text}'")
        regions.setdefault(region, rectangles)
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            raise ValueError(f"{name} is constrained to {region} but not placed")
        x, y = int(match.group(1)), int(match.group(2))
        total, missed = counts.get(region, (0, 0))
        if floorplan.inside(regions[region], x, y):
            counts[region] = (total + 1, missed)
        else:
            counts[region] = (total + 1, missed + 1)
            outside.append((name, cell.get("type"), region, x, y))
    if not counts:
        raise ValueError("no cell carries a floorplan region; was the design placed with flow/floorplan.py?")
    return counts, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--region", action="append", default=[])
    args = parser.parse_args()

    regions = {}
    for text in args.region:
        name, _, box = text.partition("=")
        if len(box.split(",")) != 4:
            sys.exit(f"check_floorplan: bad --region {text}")
        regions[name] = [tuple(int(value) for value in box.split(","))]

    try:
        design = json.loads(Path(args.placed).read_text())
        counts, outside = check(design, regions)
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan: FAIL: {error}")

    for region in sorted(counts):
        total, missed = counts[region]
        print(f"check_floorplan: {region:20s} {total:6d} cells, {missed:6d} outside")
    for name, cell_type, region, x, y in outside[:20]:
        print(f"check_floorplan: outside {region}: {name} ({cell_type}) at X{x}/Y{y}")
    if outside:
        sys.exit(f"check_floorplan: FAIL: {len(outside)} cells outside their region")
    print(f"check_floorplan: PASS: {sum(total for total, _ in counts.values())} cells inside their regions")


if __name__ == "__main__":
    main()
