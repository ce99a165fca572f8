#!/usr/bin/env python3
"""Table of the release runs from their records: release_summary.py RECORD_DIR NAME..."""
import json
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 2:
        sys.exit("release_summary: usage: release_summary.py RECORD_DIR NAME...")
    folder = Path(argv[0])
    failed = 0
    print("| Run | Commit | Wall time | Result | Command |")
    print("|---|---|---|---|---|")
    details = []
    for name in argv[1:]:
        path = folder / f"{name}.json"
        if not path.exists():
            print(f"| {name} | | | not run, no record | |")
            failed += 1
            continue
        record = json.loads(path.read_text())
        result = "passed" if record["status"] == 0 else f"FAILED (exit {record['status']})"
        failed += record["status"] != 0
        minutes = record["wall_seconds"] / 60
        print(f"| {name} | {record['commit']} | {minutes:.1f} min | {result} | `{record['command']}` |")
        details.append((name, record))
    for name, record in details:
        print(f"\n### {name}\n\nStarted {record['started']}. Closing lines:\n\n```")
        print("\n".join(record["closing"]))
        print("```")
    print(f"\nrelease: {len(argv) - 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
