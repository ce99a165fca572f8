#!/usr/bin/env python3
"""Table of the top-level cases of one run: cases_table.py BUILD_TOP CASE..."""
import re
import sys
from pathlib import Path

CLOSING = re.compile(r"^tb_top: (\d+) passed, (\d+) failed$")


def outcome(top, name):
    log = top / f"{name}.log"
    if not log.exists():
        return "not run", "", "no log"
    lines = log.read_text(errors="replace").splitlines()
    closing = [line for line in lines if CLOSING.match(line)]
    if not closing:
        return "failed", "", "no closing line: " + (lines[-1][:80] if lines else "empty log")
    passed, failed = CLOSING.match(closing[-1]).groups()
    if int(failed) == 0 and (top / f"{name}.pass").exists():
        return "passed", f"{passed} passed, {failed} failed", ""
    first = next((line for line in lines if "FAIL" in line or "%Error" in line), "")
    return "failed", f"{passed} passed, {failed} failed", first[:100]


def main(argv):
    top = Path(argv[0])
    rows = [(name, *outcome(top, name)) for name in argv[1:]]
    print("| Case | Result | Closing line | First failure |")
    print("|---|---|---|---|")
    for name, result, closing, note in rows:
        print(f"| {name} | {result} | {closing} | {note} |")
    counts = {kind: sum(1 for row in rows if row[1] == kind) for kind in ("passed", "failed", "not run")}
    print(f"\ncases: {counts['passed']} passed, {counts['failed'] + counts['not run']} failed")
    return 0 if counts["failed"] + counts["not run"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
