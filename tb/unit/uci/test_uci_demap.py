import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = Path(os.environ.get("UCI_BUILD", ROOT / "build" / "uci"))

RTL = [
    "rtl/common/mult_reg.sv",
    "rtl/uci/uci_buffer.sv",
    "rtl/uci/uci_size_store.sv",
    "rtl/uci/uci_soft_bits.sv",
    "rtl/uci/uci_report.sv",
    "rtl/uci/uci_part2.sv",
    "rtl/uci/uci_demap.sv",
]


def run(command, **kwargs):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **kwargs)


def need(tool):
    if shutil.which(tool) is None:
        pytest.fail(f"{tool} is not installed")


def build_testbench(folder, sources):
    need("verilator")
    folder.mkdir(parents=True, exist_ok=True)
    # absolute paths, so that the testbench waivers of the shared configuration match
    sources = [str(path) for path in sources] + [str(HERE / "tb_uci_demap.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps", "-Wall",
               "-Irtl/common", str(HERE / "lint.vlt"), str(ROOT / "tb" / "verilator.vlt"),
               "-Mdir", str(folder), "--top-module", "tb_uci_demap", "-o", "tb_uci_demap", *sources]
    result = run(command, timeout=900)
    binary = folder / "tb_uci_demap"
    if result.returncode != 0 or not binary.exists():
        pytest.fail("testbench build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return binary


@pytest.fixture(scope="module")
def testbench():
    return build_testbench(BUILD / "sim", [ROOT / path for path in RTL])


def make_vectors(folder, *extra):
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = run([sys.executable, str(HERE / "make_uci_vectors.py"), str(folder), *extra], env=env, timeout=600)
    if result.returncode != 0:
        pytest.fail("vector generation failed:\n" + result.stderr[-3000:])
    return folder


@pytest.fixture(scope="module")
def vectors():
    return make_vectors(BUILD / "vectors")


def simulate(binary, folder, *plusargs):
    result = run([str(binary), f"+vectors={folder}", *plusargs], timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("tb:")]
    summary = {"log": "\n".join(lines) + result.stderr[-2000:]}
    for line in lines:
        match = re.match(r"tb: (\d+) reports, (\d+) bytes and (\d+) candidates checked, (\d+) discards, (\d+) errors",
                         line)
        if match:
            summary.update(zip(("reports", "bytes", "candidates", "discards", "errors"), map(int, match.groups())))
        match = re.match(r"tb: (\d+) dones after a withdrawal dropped", line)
        if match:
            summary["late"] = int(match.group(1))
        match = re.match(r"tb: (\d+) part 2 reports, (\d+) withdrawn and taken again, (\d+) refusals, "
                         r"(\d+) trace groups", line)
        if match:
            summary.update(zip(("part2", "withdrawn", "refusals", "trace"), map(int, match.groups())))
    if "errors" not in summary:
        pytest.fail("testbench gave no summary:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    summary["passed"] = result.returncode == 0 and "tb: PASS" in lines and "%Error" not in result.stdout
    return summary


def expected_counts(folder):
    return tuple(map(int, (folder / "summary.txt").read_text().split()))


def test_lint():
    need("verilator")
    result = run(["verilator", "--lint-only", "-Wall", "-Irtl/common", str(HERE / "lint.vlt"), *RTL,
                  "--top-module", "uci_demap"], timeout=300)
    assert result.returncode == 0, result.stderr


def test_reports_bit_exact(testbench, vectors):
    summary = simulate(testbench, vectors)
    assert summary["passed"], summary["log"]
    reports, discards, part2, refusals = expected_counts(vectors)
    assert (summary["reports"], summary["discards"]) == (reports, discards)
    assert (summary["part2"], summary["refusals"]) == (part2, refusals)
    assert summary["bytes"] > 4000 and summary["candidates"] > 3000 and summary["trace"] > 3000
    # a UCI report queued while the host waited on a part 2 report withdrew it once
    assert summary["withdrawn"] >= 1


def test_part2_plan_covers_every_reason_and_size(vectors):
    refusals = (vectors / "refusals.txt").read_text().split()
    assert sorted(set(map(int, refusals[0::2]))) == [1, 2, 3, 4, 5, 6, 7]
    headers = [line.split() for line in (vectors / "part2.txt").read_text().splitlines() if " " in line]
    assert len(headers) == expected_counts(vectors)[2]
    # the review case: sizes of 240 and 144 REs at 16QAM, each reported whole
    assert {"968", "584"} <= {length for _, length in headers}


def test_scales_cover_every_case(vectors):
    # S with the scaling off, saturated from the range of e and from the shift, shifted left and
    # right without saturation, and 0 from e and from uci_scale
    seen = set()
    for line in (vectors / "scales.txt").read_text().split("\n")[:-1]:
        enable, uci_scale, word, scale = line.split()
        enable, uci_scale, e, scale = int(enable), int(uci_scale), int(word, 16) >> 16, int(scale)
        if not enable:
            assert scale == 256 * uci_scale
            seen.add("off")
        elif uci_scale == 0:
            seen.add("uci_scale 0")
        elif e < 112:
            seen.add("saturated by e")
        elif e < 128:
            seen.add("left, saturated" if scale == 131071 else "left")
        elif e < 144:
            seen.add("right" if scale else "right to 0")
        else:
            seen.add("0 by e")
    assert {"off", "uci_scale 0", "saturated by e", "left", "left, saturated", "right", "right to 0",
            "0 by e"} <= seen, seen


def test_reports_bit_exact_at_one_re_a_cycle(testbench, vectors):
    summary = simulate(testbench, vectors, "+no_bubbles")
    assert summary["passed"], summary["log"]


def test_part2_reports_taken_at_once(testbench, vectors):
    summary = simulate(testbench, vectors, "+part2_delay=0")
    assert summary["passed"], summary["log"]


def test_four_state(vectors):
    # Icarus cannot elaborate the unpacked array parameters of the shared table package, so the
    # thresholds are taken from the same generated header into a package of their own
    need("iverilog")
    folder = BUILD / "icarus"
    folder.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "rtl" / "common" / "pusch_tables.svh").read_text()
    thresholds = [line for line in text.splitlines() if "localparam" in line and "SOFT_" in line]
    if len(thresholds) != 6:
        pytest.fail("soft-bit thresholds not found in pusch_tables.svh")
    # and the gain table as a function, read where the demapper indexes RG
    gains = re.search(r"localparam logic \[9:0\] RG \[64\] = '\{([^}]*)\}", text)
    if gains is None or len(gains.group(1).split(",")) != 64:
        pytest.fail("gain table RG not found in pusch_tables.svh")
    cases = [f"      6'd{j}: return {value.strip()};" for j, value in enumerate(gains.group(1).split(","))]
    thresholds += ["  function automatic logic [9:0] rg_value(input logic [5:0] j);", "    case (j)", *cases,
                   "      default: return 10'd0;", "    endcase", "  endfunction"]
    (folder / "thresholds_pkg.sv").write_text("package pusch_tables_pkg;\n" + "\n".join(thresholds) + "\nendpackage\n")
    soft_bits = (ROOT / "rtl/uci/uci_soft_bits.sv").read_text().replace('`include "pusch_tables.svh"', "")
    for old, new in (("import pusch_tables_pkg::RG;", "import pusch_tables_pkg::rg_value;"),
                     ("RG[noise_bin]", "rg_value(noise_bin)")):
        if soft_bits.count(old) != 1:
            pytest.fail(f"{old} not found once in uci_soft_bits.sv")
        soft_bits = soft_bits.replace(old, new)
    (folder / "uci_soft_bits.sv").write_text(soft_bits)
    (folder / "timescale.cf").write_text("+timescale+1ns/1ps\n")
    sources = [folder / "thresholds_pkg.sv"]
    sources += [folder / "uci_soft_bits.sv" if path.endswith("uci_soft_bits.sv") else ROOT / path for path in RTL]
    sources.append(HERE / "tb_uci_demap.sv")
    result = run(["iverilog", "-g2012", "-c", str(folder / "timescale.cf"), "-o", str(folder / "tb.vvp"),
                  *map(str, sources)], timeout=600)
    if result.returncode != 0:
        pytest.fail("icarus build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    result = run(["vvp", "-n", str(folder / "tb.vvp"), f"+vectors={vectors}"], timeout=1800)
    assert result.returncode == 0 and "tb: PASS" in result.stdout, result.stdout[-3000:] + result.stderr[-2000:]


def test_corrupted_expectation_is_caught(testbench):
    bad = make_vectors(BUILD / "vectors_corrupt", "--corrupt")
    summary = simulate(testbench, bad)
    assert not summary["passed"]
    assert summary["errors"] == 2
    assert "slot 65533 byte 17 got 4b expected 4a" in summary["log"]
    assert "slot 4 part 2 byte 20 got 6a expected 6b" in summary["log"]


def planted_testbench(name, unit, line, replacement):
    # the testbench built with one line of one RTL file replaced
    source = (ROOT / unit).read_text()
    if source.count(line) != 1:
        pytest.fail(f"planted-fault line not found in {unit}")
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    planted = folder / Path(unit).name
    planted.write_text(source.replace(line, replacement))
    return build_testbench(folder / "sim", [planted if path == unit else ROOT / path for path in RTL])


def test_planted_fault_is_caught(vectors):
    # every candidate read with the size set of the first of its pair
    line = "sizes = store_q[9 * (j / 2) + 4 * (j % 2) +: 4];"
    binary = planted_testbench("planted", "rtl/uci/uci_part2.sv", line, line.replace(" + 4 * (j % 2)", ""))
    summary = simulate(binary, vectors)
    assert not summary["passed"]
    assert "part 2" in summary["log"]


def test_done_after_withdrawal_is_dropped(testbench, vectors):
    # the host sends report_done after every withdrawal of a part 2 report it reads, as if the
    # done had left just before the report_discard arrived
    summary = simulate(testbench, vectors, "+late_done")
    assert summary["passed"], summary["log"]
    assert summary["late"] >= 1


def test_taken_withdrawn_report_is_caught(vectors):
    # the carrier takes every done, withdrawn or not
    binary = planted_testbench("planted_take", "rtl/uci/uci_demap.sv",
                               "wire take = done_q && offer_ready && !withdrawn && !withdraw;",
                               "wire take = done_q && offer_ready;")
    result = run([str(binary), f"+vectors={vectors}", "+late_done"], timeout=600)
    assert result.returncode != 0 or "tb: PASS" not in result.stdout
    assert "done taken for a withdrawn report" in result.stdout + result.stderr


def test_first_re_at_the_scale_lead(testbench, vectors):
    # the demapper's own limit, eight cycles from the symbol start to its first RE, half of what
    # the reader gives
    summary = simulate(testbench, vectors, "+no_bubbles", "+start_lead=8")
    assert summary["passed"], summary["log"]


def test_first_re_before_the_scale_is_caught(testbench, vectors):
    result = run([str(testbench), f"+vectors={vectors}", "+no_bubbles", "+start_lead=7"], timeout=600)
    assert result.returncode != 0 or "tb: PASS" not in result.stdout
    assert "before the symbol scale is ready" in result.stdout + result.stderr


def test_planted_scale_fault_is_caught(vectors):
    # a left-shifted S from 2^17 to 2^18 - 1 not saturated
    binary = planted_testbench("planted_scale", "rtl/uci/uci_soft_bits.sv",
                               "(!shift_right && shifted[31:17] != 15'd0)",
                               "(!shift_right && shifted[31:18] != 14'd0)")
    summary = simulate(binary, vectors)
    assert not summary["passed"]
    assert summary["errors"] > 0
