#!/usr/bin/env python3
"""Run one release run and keep its record.

usage: release_run.py NAME RECORD_DIR -- COMMAND...

The output goes to RECORD_DIR/NAME.log, and RECORD_DIR/NAME.json keeps the
commit, the command, the wall time, the exit status and the closing lines.
The exit status is the command's.
"""
import json
import subprocess
import sys
import time
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    # the error-rate run rewrites its own record under runs/, which is no change of the design
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs"],
                           capture_output=True, text=True)
    return head.stdout.strip() + ("+modified" if dirty.stdout.strip() else "")


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        sys.exit("release_run: usage: release_run.py NAME RECORD_DIR -- COMMAND...")
    name, folder, command = sys.argv[1], Path(sys.argv[2]), sys.argv[4:]
    folder.mkdir(parents=True, exist_ok=True)
    log_path = folder / f"{name}.log"
    record_path = folder / f"{name}.json"
    record_path.unlink(missing_ok=True)

    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            log.flush()
        status = process.wait()
    wall = time.time() - start

    lines = log_path.read_text(errors="replace").splitlines()
    record = {
        "name": name,
        "commit": commit(),
        "command": " ".join(command),
        "started": time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(start)),
        "wall_seconds": round(wall),
        "status": status,
        "closing": lines[-12:],
    }
    record_path.write_text(json.dumps(record, indent=1) + "\n")
    print(f"release_run: {name} {'passed' if status == 0 else 'FAILED'} (exit {status}) in {wall / 60:.1f} min")
    return status


if __name__ == "__main__":
    sys.exit(main())
