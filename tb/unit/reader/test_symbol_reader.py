import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = Path(os.environ.get("READER_BUILD", ROOT / "build" / "reader"))

RTL = [
    "rtl/est/chan_est_pkg.sv",
    "rtl/common/cordic_angle.sv",
    "rtl/common/phase_table.sv",
    "rtl/common/mult_reg.sv",
    "rtl/reader/reader_fifo.sv",
    "rtl/reader/reader_equalizer.sv",
    "rtl/reader/reader_noise.sv",
    "rtl/reader/reader_phase.sv",
    "rtl/reader/symbol_reader.sv",
]

ESTIMATOR = [
    "rtl/est/est_bank.sv",
    "rtl/est/est_write.sv",
    "rtl/est/est_read.sv",
    "rtl/est/chan_est.sv",
]


def run(command, **kwargs):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **kwargs)


def need(tool):
    path = shutil.which(tool)
    if path is None:
        pytest.fail(f"{tool} is not installed")
    return path


def build_testbench(h_latency=None):
    need("verilator")
    folder = BUILD / (f"sim_h{h_latency}" if h_latency else "sim")
    latency = [f"-GH_LATENCY={h_latency}"] if h_latency else []
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-INITIALDLY",
               "-Irtl/common", f"-I{HERE}", *latency, "-Mdir", str(folder),
               "--top-module", "tb_symbol_reader", "-o", "tb_symbol_reader",
               *RTL, str(HERE / "tb_symbol_reader.sv")]
    result = run(command, timeout=900)
    binary = folder / "tb_symbol_reader"
    if result.returncode != 0 or not binary.exists():
        pytest.fail("testbench build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return binary


def make_vectors(folder, *extra):
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = run([sys.executable, str(HERE / "make_reader_vectors.py"), str(folder), *extra], env=env, timeout=600)
    if result.returncode != 0:
        pytest.fail("vector generation failed:\n" + result.stderr[-3000:])
    return folder


@pytest.fixture(scope="module")
def testbench():
    return build_testbench()


@pytest.fixture(scope="module")
def vectors():
    return make_vectors(BUILD / "vectors")


def good_slots(vector_folder):
    lines = (Path(vector_folder) / "slots.txt").read_text().split("\n")
    return sum(1 for line in lines if line.split() and line.split()[1] == "0")


def simulate(binary, vector_folder, *plusargs):
    result = run([str(binary), f"+vectors={vector_folder}", *plusargs], timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("tb:")]
    summary = {}
    for line in lines:
        match = re.match(r"tb: (\d+) REs checked, (\d+) errors", line)
        if match:
            summary["checked"], summary["errors"] = int(match[1]), int(match[2])
        match = re.match(r"tb: cycles per symbol: read period (\d+) worst", line)
        if match:
            summary["read_period"] = int(match[1])
        match = re.match(r"tb: cycles per slot: (\d+) worst", line)
        if match:
            summary["slot_cycles"] = int(match[1])
        match = re.match(r"tb: (\d+) noise words checked", line)
        if match:
            summary["noise_words"] = int(match[1])
    summary["passed"] = result.returncode == 0 and "tb: PASS" in lines
    summary["log"] = "\n".join(lines) + result.stderr[-2000:]
    if "checked" not in summary:
        pytest.fail("testbench gave no summary:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return summary


def test_lint():
    need("verilator")
    result = run(["verilator", "--lint-only", "-Wall", "-Irtl/common", str(HERE / "lint.vlt"), *RTL,
                  "--top-module", "symbol_reader"], timeout=300)
    assert result.returncode == 0, result.stderr


def test_equalizer_corner_cases():
    need("verilator")
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    cases = BUILD / "equalizer.hex"
    result = run([sys.executable, str(HERE / "make_equalizer_vectors.py"), str(cases)], env=env, timeout=600)
    assert result.returncode == 0, result.stderr
    folder = BUILD / "sim_equalizer"
    result = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Irtl/common",
                  "-Mdir", str(folder), "--top-module", "tb_reader_equalizer", "-o", "tb_reader_equalizer",
                  "rtl/common/mult_reg.sv", "rtl/reader/reader_equalizer.sv",
                  str(HERE / "tb_reader_equalizer.sv")], timeout=900)
    assert result.returncode == 0, result.stderr[-3000:]
    result = run([str(folder / "tb_reader_equalizer"), f"+cases={cases}"], timeout=600)
    assert result.returncode == 0 and "tb: PASS" in result.stdout, result.stdout[-3000:]
    assert re.search(r"tb: 20090 equalizer cases checked, 0 errors", result.stdout)


def test_bit_exact_at_full_rate(testbench, vectors):
    summary = simulate(testbench, vectors)
    assert summary["passed"], summary["log"]
    assert summary["checked"] == good_slots(vectors) * 14 * 768
    assert summary["noise_words"] == good_slots(vectors) * 14
    assert summary["read_period"] <= 904


def test_bit_exact_behind_the_decoder_link(testbench, vectors):
    summary = simulate(testbench, vectors, "+link_mode=1")
    assert summary["passed"], summary["log"]
    assert summary["checked"] == good_slots(vectors) * 14 * 768
    assert summary["noise_words"] == good_slots(vectors) * 14


def test_reset_in_mid_slot(testbench, vectors):
    summary = simulate(testbench, vectors, "+reset_symbol=6", "+link_mode=1")
    assert summary["passed"], summary["log"]
    assert summary["checked"] > (good_slots(vectors) - 1 + 6 / 14) * 14 * 768


def test_bit_exact_with_a_fast_estimator(testbench, vectors):
    summary = simulate(testbench, vectors, "+ready_delay=2", "+link_mode=1")
    assert summary["passed"], summary["log"]


def test_bit_exact_with_shortest_h_latency(vectors):
    summary = simulate(build_testbench(4), vectors, "+ready_delay=7")
    assert summary["passed"], summary["log"]


def test_bit_exact_with_the_channel_estimator(vectors):
    need("verilator")
    folder = BUILD / "sim_with_est"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-INITIALDLY",
               "-Irtl/common", f"-I{HERE}", "-Mdir", str(folder), "--top-module", "tb_reader_with_est",
               "-o", "tb_reader_with_est", *RTL[:3], *ESTIMATOR, *RTL[3:], str(HERE / "tb_reader_with_est.sv")]
    result = run(command, timeout=900)
    if result.returncode != 0:
        pytest.fail("testbench build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    for mode in ("0", "1"):
        summary = simulate(folder / "tb_reader_with_est", vectors, f"+link_mode={mode}")
        assert summary["passed"], summary["log"]
        assert summary["checked"] == good_slots(vectors) * 14 * 768
        assert summary["read_period"] <= 904
    assert "tb: 1 estimate announcements after a drop of their slot" in summary["log"]


def test_corrupted_expectation_is_caught(testbench):
    bad = make_vectors(BUILD / "vectors_corrupt", "--corrupt")
    summary = simulate(testbench, bad)
    assert not summary["passed"]
    assert summary["errors"] == 1
    assert "slot 65533 symbol 5 k 100" in summary["log"]


def test_corrupted_noise_word_is_caught(testbench):
    bad = make_vectors(BUILD / "vectors_corrupt_noise", "--corrupt-noise")
    summary = simulate(testbench, bad)
    assert not summary["passed"]
    assert summary["errors"] == 1
    assert "slot 65534 symbol 6 noise" in summary["log"]
