import json
import os
import re
import subprocess
from pathlib import Path

import pytest

from ring_vectors import build

ROOT = Path(__file__).resolve().parents[3]
BUILD = Path(os.environ.get("RING_BUILD", ROOT / "build" / "ring"))
RTL = sorted(str(p) for p in (ROOT / "rtl" / "ring").glob("*.sv"))
TB = str(ROOT / "tb" / "unit" / "ring" / "tb_slot_ring.sv")

# the testbench itself uses loose widths and nonblocking assignments in initial blocks
WAIVERS = ["-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-INITIALDLY", "-Wno-TIMESCALEMOD"]


def run(command, timeout=600):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                          env={**os.environ, "TMPDIR": "/tmp"})


def compile_testbench(folder, sources):
    folder.mkdir(parents=True, exist_ok=True)
    result = run(["verilator", "--binary", "--timing", "--assert", *WAIVERS, "-j", "2",
                  "--top-module", "tb_slot_ring", "-Mdir", str(folder), "-o", "tb_slot_ring", *sources, TB])
    assert result.returncode == 0, result.stdout + result.stderr
    return folder / "tb_slot_ring"


@pytest.fixture(scope="module")
def simulator():
    return compile_testbench(BUILD / "obj", RTL)


def simulate(simulator, vectors, *plusargs):
    return run([str(simulator), f"+vectors={vectors}", *plusargs])


def test_lint():
    result = run(["verilator", "--lint-only", "-Wall", *RTL, "--top-module", "slot_ring"])
    assert result.returncode == 0, result.stdout + result.stderr


def test_slots_descriptors_and_drops(simulator):
    vectors = build(BUILD / "vectors")
    result = simulate(simulator, vectors, "+ring_overrun_allowed")
    output = result.stdout + result.stderr
    assert result.returncode == 0 and "PASS slot_ring: 25 queue entries" in output, output
    # the size sets are checked on candidates of every part 2 size, some shared by two sizes
    found = re.search(r"(\d+) candidates, (\d+) in more than one size", output)
    assert found and int(found[1]) > 0 and int(found[2]) > 0, output


def test_first_frame_lost_and_repeated(simulator):
    vectors = build(BUILD / "vectors_revert", scenario="revert")
    result = simulate(simulator, vectors)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and "PASS slot_ring: 2 queue entries" in output, output


def run_scenario(simulator, scenario, entries):
    vectors = build(BUILD / f"vectors_{scenario}", scenario=scenario)
    result = simulate(simulator, vectors)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and f"PASS slot_ring: {entries} queue entries" in output, output


@pytest.mark.parametrize("scenario,entries", [("restart_back", 8), ("restart_forward", 8), ("restart_revert", 7)])
def test_radio_unit_restart(simulator, scenario, entries):
    run_scenario(simulator, scenario, entries)


# 8 slots on is followed with seven drops between, 9 and more restart the numbering
@pytest.mark.parametrize("scenario,entries", [("jump_8", 15), ("jump_9", 8), ("jump_1000", 8), ("jump_32767", 8),
                                              ("jump_8_cut", 15), ("jump_9_cut", 8)])
def test_slot_jump_forward(simulator, scenario, entries):
    run_scenario(simulator, scenario, entries)


@pytest.mark.parametrize("scenario,entries", [("repeat", 6), ("repeat_queued", 7), ("repeat_outage", 6)])
def test_repeated_symbol_zero(simulator, scenario, entries):
    run_scenario(simulator, scenario, entries)


def test_overrun_assertion_stops_the_run(simulator):
    vectors = build(BUILD / "vectors")
    result = simulate(simulator, vectors)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "overtakes the reader" in output and "PASS" not in output, output


def test_wrong_expected_class_is_caught(simulator):
    vectors = build(BUILD / "vectors_corrupt", corrupt=True)
    result = simulate(simulator, vectors, "+ring_overrun_allowed")
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "slot 100 symbol 5 k 100 written class 1, model 4" in output, output


def test_wrong_expected_uci_size_is_caught(simulator):
    vectors = build(BUILD / "vectors_corrupt_uci", corrupt_uci=True)
    result = simulate(simulator, vectors, "+ring_overrun_allowed")
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "slot 100 HARQ-ACK REs 28, model 29" in output, output


# planted faults in copies of the RTL, each run on a scenario that its checks must catch
MUTANTS = {
    "sizes_reversed": ("slot_classifier.sv", "next[K + 1].sizes[SIZE] = run_hit[r];",
                       "next[K + 1].sizes[3 - SIZE] = run_hit[r];", "main",
                       "slot 100 symbol 4 k 1 written part 2 sizes 1000, model 0001"),
    "slot_from_input": ("slot_ring.sv", "wr_slot  <= w_slot;", "wr_slot  <= re_slot;", "main",
                        "slot 121 symbol 13 k 758 written with slot number 122"),
    "held_window_short": ("slot_control.sv", "near_held <= gap_held_early[15:3] == '0;",
                          "near_held <= gap_held_early < 16'd7;", "jump_8_cut",
                          "held slot comparisons made ahead differ"),
    "queued_window_short": ("slot_control.sv", "near_queued    = gap_queued[15:3] == '0;",
                            "near_queued    = gap_queued < 16'd7;", "jump_8", "timer follow decided ahead differs"),
    "repeat_starts": ("slot_control.sv", "start         = pre_start_word && !repeated &&",
                      "start         = pre_start_word &&", "repeat", "slot start differs from its word"),
    # state that a reset leaves behind, so LUT RAM is read before it is written
    "ready_after_reset": ("slot_control.sv", "ready_state   <= '0;", "ready_state   <= 5'd1;", "revert",
                          "slot copy of buffer 0 read before it was written since the reset"),
    "head_after_reset": ("slot_control.sv", "head_valid    <= 1'b0;", "head_valid    <= 1'b1;", "revert",
                         "fields of buffer 0 at the queue head read before they were written since the reset"),
    "queue_after_reset": ("slot_control.sv", "write_pointer <= '0;", "write_pointer <= 5'd1;", "revert",
                          "queue entry 0 read before it was written since the reset"),
    "stages_after_reset": ("slot_classifier.sv", "for (int k = 2; k <= LAST; k++) stage[k] <= '0;",
                           "for (int k = 2; k <= LAST; k++) stage[k] <= '1;", "revert",
                           "delay line read before it was written since the reset"),
    "row_flag_misplaced": ("descriptor_intake.sv", "occupied_valid[run_symbol] <= 1'b1;",
                           "occupied_valid[4'(run_symbol + 4'd1)] <= 1'b1;", "revert",
                           "run row of symbol 4 read before it was written since the reset"),
    "marker_buffer_wrong": ("slot_ring.sv", ".marker_buffer(w_buffer)", ".marker_buffer(w_buffer + 3'd5)", "revert",
                            "marker fields read before they were written since the reset"),
}


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_planted_fault_is_caught(name):
    file, original, planted, scenario, message = MUTANTS[name]
    folder = BUILD / f"mutant_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for path in RTL:
        text = Path(path).read_text()
        if Path(path).name == file:
            assert text.count(original) == 1, f"{original} not found once in {file}"
            text = text.replace(original, planted)
        copy = folder / Path(path).name
        copy.write_text(text)
        sources.append(str(copy))
    simulator = compile_testbench(folder / "obj", sources)
    # the run row flags have an older check of their own in the same cycle, so the run goes on
    # past the first error to show both
    plusargs = ["+ring_overrun_allowed"] if scenario == "main" else ["+verilator+error+limit+20"]
    result = simulate(simulator, build(BUILD / f"vectors_{scenario}", scenario=scenario), *plusargs)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert message in output and "PASS" not in output, output


def test_ring_is_exactly_eighteen_ebrs():
    result = run(["yosys", "-q", "-p",
                  f"read_slang -D SYNTHESIS {ROOT / 'rtl' / 'ring' / 'ring_memory.sv'} --top ring_memory; "
                  "synth_ecp5 -top ring_memory; tee -q -o /dev/stdout stat"],
                 timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    cells = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            cells[fields[1]] = int(fields[0])
    assert cells.get("DP16KD") == 18, output
    assert "TRELLIS_DPR16X4" not in cells, output


def ebr_pin_drivers(source, folder):
    """Distinct drivers of some EBR pins of the synthesized ring, each named with its cell type."""
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "ring_memory.json"
    result = run(["yosys", "-q", "-p",
                  f"read_slang -D SYNTHESIS {source} --top ring_memory; "
                  f"synth_ecp5 -nowidelut -top ring_memory -json {netlist}"], timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    cells = json.loads(netlist.read_text())["modules"]["ring_memory"]["cells"]
    driver_type = {}
    for cell in cells.values():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver_type[bit] = cell["type"]
    drivers = {}
    for cell in cells.values():
        if cell["type"] == "DP16KD":
            for pin in ("ADA6", "WEA", "DIA0", "ADB6", "RSTB"):
                bit = cell["connections"][pin][0]
                drivers.setdefault(pin, set()).add((bit, driver_type.get(bit, "none")))
    return drivers


def check_ebr_pins(drivers):
    """Every EBR row has its own write address and enable register, every EBR its own read
    address, read clear and write data register."""
    expected = {"ADA6": 6, "WEA": 6, "DIA0": 18, "ADB6": 18, "RSTB": 18}
    faults = []
    for pin, count in expected.items():
        found = drivers.get(pin, set())
        types = {kind for _, kind in found}
        if len(found) != count or types != {"TRELLIS_FF"}:
            faults.append(f"{pin}: {len(found)} drivers of types {sorted(types)}, expected {count} flip-flops")
    return faults


def test_ebr_pins_have_their_own_registers():
    source = ROOT / "rtl" / "ring" / "ring_memory.sv"
    faults = check_ebr_pins(ebr_pin_drivers(source, BUILD / "pins"))
    assert not faults, "\n".join(faults)


def test_merged_pin_registers_are_caught():
    text = (ROOT / "rtl" / "ring" / "ring_memory.sv").read_text()
    assert text.count("(* keep *) ") == 2
    copy = BUILD / "pins_merged" / "ring_memory.sv"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace("(* keep *) ", ""))
    faults = check_ebr_pins(ebr_pin_drivers(copy, BUILD / "pins_merged"))
    assert any(fault.startswith("ADB6: 1 drivers") for fault in faults), faults
