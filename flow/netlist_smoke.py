#!/usr/bin/env python3
"""Run the top-level testbench on the synthesized netlist.

Each cell of the netlist gets exactly one model. The project's own models in
sim/ provide every I/O primitive, as in the RTL runs. Yosys's ECP5 simulation
library, read where it lies as a Verilator library file with NO_INCLUDES
defined, so that its I/O buffers and FD1* flip-flops stay out, provides the
fabric cells. Its DP16KD declares parameters and ports but no behaviour, and it
has no MULT18X18D, so flow/netlist_cells.v provides both. Verilator takes an
ordinary source file over a library file, and any other overlap stops the run.
Yosys's generic simcells.v provides the tristate buffer of MDIO.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OWN_MODELS = ROOT / "flow" / "netlist_cells.v"
EXPECTED_OVERLAP = {"DP16KD"}
SKIPPED = re.compile(r"`ifndef\s+NO_INCLUDES.*?`endif", re.S)
MODULE = re.compile(r"^\s*(?:\(\*.*?\*\)\s*)?module\s+(\\?\S+?)\s*[#(;]", re.M)
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)
DUPLICATE = re.compile(r"^%Warning-MODDUP: ([^:]+):\d+:\d+: Duplicate declaration of module: '([^']+)'")
ORIGINAL = re.compile(r"^\s+([^:\s]+):\d+:\d+: \.\.\. Location of original declaration")


class SmokeError(Exception):
    pass


def run(command, log, timeout=None):
    print("+ " + " ".join(str(part) for part in command), flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SmokeError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-30:]
        raise SmokeError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def modules_of(path, seen=None):
    seen = set() if seen is None else seen
    text = SKIPPED.sub("", path.read_text())
    names = set(MODULE.findall(text))
    for include in INCLUDE.findall(text):
        child = path.parent / include
        if child not in seen:
            seen.add(child)
            names |= modules_of(child, seen)
    return names


def tb_sources():
    result = subprocess.run(["make", "-s", "-C", "tb", "--no-print-directory", "--eval",
                             "print-tb-sources: ; @echo $(tb_sources)", "print-tb-sources"],
                            cwd=ROOT, capture_output=True, text=True,
                            env={key: value for key, value in os.environ.items()
                                 if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")})
    sources = result.stdout.split()
    if result.returncode != 0 or not sources:
        raise SmokeError("cannot read the testbench sources from tb/Makefile: " + result.stderr.strip())
    return sources


def duplicates_of(log, library):
    found = []
    pending = None
    for line in log.read_text().splitlines():
        match = DUPLICATE.match(line)
        if match:
            pending = match.groups()
            continue
        match = ORIGINAL.match(line)
        if match and pending:
            found.append((pending[1], match.group(1), pending[0]))
            pending = None
    unexpected = []
    for name, original, duplicate in found:
        if name in EXPECTED_OVERLAP and Path(original) == OWN_MODELS and Path(duplicate).parent == library.parent:
            continue
        unexpected.append(f"{name} ({original} and {duplicate})")
    return unexpected


def select_models(netlist_json, library):
    design = json.loads(Path(netlist_json).read_text())
    tops = [name for name, module in design["modules"].items()
            if not module.get("attributes", {}).get("blackbox")]
    if tops != ["pusch_top"]:
        raise SmokeError(f"netlist holds modules {tops}, expected the flattened pusch_top alone")
    used = {}
    for cell in design["modules"]["pusch_top"]["cells"].values():
        used[cell["type"]] = used.get(cell["type"], 0) + 1

    own = modules_of(OWN_MODELS)
    project = set()
    for path in sorted((ROOT / "sim").glob("*.sv")):
        project |= modules_of(path)
    yosys = modules_of(library)
    generic = {name.lstrip("\\") for name in modules_of(library.parent.parent / "simcells.v")}

    if project & yosys:
        raise SmokeError("sim/ and the Yosys library both define " + ", ".join(sorted(project & yosys)))
    if own & project or own & yosys != EXPECTED_OVERLAP:
        raise SmokeError("flow/netlist_cells.v overlaps in " + ", ".join(sorted(own & (project | yosys))) +
                         ", expected " + ", ".join(sorted(EXPECTED_OVERLAP)))

    print(f"{'cell':16s} {'count':>7s}  model")
    unknown = []
    for kind, count in sorted(used.items()):
        if kind == "$scopeinfo":
            provider = "hierarchy record, deleted before writing"
        elif kind in generic:
            provider = "Yosys simcells.v"
        elif kind in own:
            provider = "flow/netlist_cells.v" + (" (over the Yosys library)" if kind in yosys else "")
        elif kind in project:
            provider = "sim/"
        elif kind in yosys:
            provider = "Yosys ECP5 library"
        else:
            unknown.append(kind)
            provider = "NONE"
        print(f"{kind:16s} {count:7d}  {provider}")
    if unknown:
        raise SmokeError("no model for " + ", ".join(unknown))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="netlist from synth_ecp5")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--vectors", required=True, help="case folder of the short case")
    parser.add_argument("--slots", type=int, default=0, help="slots of the case to run, 0 for all")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the run")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        for tool in ("yosys", "yosys-config", "verilator"):
            if shutil.which(tool) is None:
                raise SmokeError(f"missing tool {tool}")
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
        library = Path(datdir) / "ecp5" / "cells_sim.v"
        for path in (Path(arguments.json), library, Path(arguments.vectors) / "plan.txt"):
            if not path.is_file():
                raise SmokeError(f"missing {path}")

        select_models(arguments.json, library)

        netlist = out / "pusch_top_netlist.v"
        run(["yosys", "-q", "-p", f"read_json {arguments.json}; delete t:$scopeinfo; write_verilog -noattr {netlist}"],
            out / "write_verilog.log")

        # the library's own lint warnings and its intended overlap with sim/ are not ours
        waivers = out / "library.vlt"
        waivers.write_text("`verilator_config\n"
                           f'lint_off -file "{library.parent}/*"\n'
                           f'lint_off -file "{library.parent.parent / "simcells.v"}"\n'
                           f'lint_off -file "{netlist}"\n'
                           f'lint_off -file "{OWN_MODELS}"\n')
        started = time.monotonic()
        build_log = out / "build.log"
        run(["verilator", "--cc", "--exe", "--build", "--timing", "--assert", "-Wno-fatal", "-O3",
             "-j", "2", "-MAKEFLAGS", "OPT_FAST=-O1", "--top-module", "tb_top", "-DNO_INCLUDES", "-DNETLIST",
             "-Mdir", out / "obj", "-o", "tb_top", f"-I{library.parent}",
             "tb/verilator.vlt", waivers, OWN_MODELS, *sorted((ROOT / "sim").glob("*.sv")), netlist,
             "-v", library, "-v", library.parent.parent / "simcells.v", *tb_sources(), "tb/tb_top_main.cpp"],
            build_log)
        unexpected = duplicates_of(build_log, library)
        if unexpected:
            raise SmokeError("Verilator found unexpected duplicate modules: " + ", ".join(unexpected))
        print(f"netlist_smoke: built in {time.monotonic() - started:.0f} s", flush=True)

        started = time.monotonic()
        run_log = out / "run.log"
        try:
            limit = [f"+slots={arguments.slots}"] if arguments.slots > 0 else []
            run([out / "obj" / "tb_top", f"+vectors={Path(arguments.vectors).resolve()}", *limit],
                run_log, timeout=arguments.timeout)
        except SmokeError as error:
            print(error)
        print(f"netlist_smoke: ran in {time.monotonic() - started:.0f} s")
        lines = run_log.read_text().splitlines()
        for line in lines:
            if line.startswith("tb_top: FAIL") or line.startswith("tb_top: case"):
                print(line)
        if not lines or not re.fullmatch(r"tb_top: \d+ passed, 0 failed", lines[-1]):
            raise SmokeError("the testbench did not pass on the netlist: " + (lines[-1] if lines else "no output"))
        print(f"netlist_smoke: PASS: {lines[-1].removeprefix('tb_top: ')}")
    except (SmokeError, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        sys.exit(f"netlist_smoke: FAIL: {error}")


if __name__ == "__main__":
    main()
