#!/usr/bin/env python3
"""Self-test of check_crossings.py and check_floorplan.py on small routed images written here."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CROSSINGS = ROOT / "flow" / "check_crossings.py"
FLOORPLAN = ROOT / "flow" / "check_floorplan.py"

CLOCK_A, CLOCK_B = 2, 3
EXPECTED = """\
gray   clock_a  clock_b  2  u_fifo.u_wr_to_rd.chain*
reset  clock_a  clock_b  2  u_fifo.u_rd_reset.chain*
ebr    clock_a  clock_b  1  u_fifo.memory*
"""


def flip_flop(clock, data, output, reset=None):
    connections = {"CLK": [clock], "M": [data], "Q": [output], "CE": [], "LSR": [reset] if reset else []}
    directions = {"CLK": "input", "M": "input", "Q": "output", "CE": "input", "LSR": "input"}
    parameters = {"SRMODE": "ASYNC"} if reset else {}
    return {"type": "TRELLIS_FF", "connections": connections, "port_directions": directions,
            "parameters": parameters, "attributes": {}}


def lut(inputs, output):
    connections = {"A": [inputs[0]], "B": [inputs[1]] if len(inputs) > 1 else [], "F": [output]}
    directions = {"A": "input", "B": "input", "F": "output"}
    return {"type": "TRELLIS_COMB", "connections": connections, "port_directions": directions,
            "parameters": {}, "attributes": {}}


def memory():
    connections = {"CLKA": [CLOCK_A], "CLKB": [CLOCK_B], "WEA": [40], "DIA0": [41], "DOB0": [42]}
    directions = {"CLKA": "input", "CLKB": "input", "WEA": "input", "DIA0": "input", "DOB0": "output"}
    return {"type": "DP16KD", "connections": connections, "port_directions": directions,
            "parameters": {"DATA_WIDTH_A": "1001", "DATA_WIDTH_B": "1001"}, "attributes": {}}


def design(lut_in_front=False):
    cells = {
        "u_fifo.wr_gray_TRELLIS_FF_Q": flip_flop(CLOCK_A, 50, 10),
        "u_fifo.wr_gray_TRELLIS_FF_Q_1": flip_flop(CLOCK_A, 51, 20),
        "u_fifo.u_wr_to_rd.chain_TRELLIS_FF_Q": flip_flop(CLOCK_B, 10, 11),
        "u_fifo.u_wr_to_rd.chain_TRELLIS_FF_Q_1": flip_flop(CLOCK_B, 11, 12),
        "u_fifo.u_wr_to_rd.chain_TRELLIS_FF_Q_2": flip_flop(CLOCK_B, 20, 21),
        "u_fifo.u_wr_to_rd.chain_TRELLIS_FF_Q_3": flip_flop(CLOCK_B, 21, 22),
        "u_fifo.wr_run_TRELLIS_FF_Q": flip_flop(CLOCK_A, 52, 30),
        "u_fifo.u_rd_reset.chain_TRELLIS_FF_Q": flip_flop(CLOCK_B, 53, 31, reset=30),
        "u_fifo.rd_run_TRELLIS_FF_Q": flip_flop(CLOCK_B, 31, 32, reset=30),
        "u_fifo.memory.0.0": memory(),
        "u_fifo.fill_TRELLIS_FF_Q": flip_flop(CLOCK_A, 54, 40),
    }
    if lut_in_front:
        cells["u_fifo.wr_gray_LUT4_Z"] = lut([10, 20], 60)
        cells["u_fifo.u_wr_to_rd.chain_TRELLIS_FF_Q"]["connections"]["M"] = [60]
    netnames = {"$glbnet$clock_a": {"bits": [CLOCK_A]}, "$glbnet$clock_b": {"bits": [CLOCK_B]}}
    return {"modules": {"top": {"cells": cells, "netnames": netnames}}}


def report(delay=1.5, end="u_fifo.u_wr_to_rd.chain_TRELLIS_FF_Q", cross=True):
    path = [{"type": "clk-to-q", "delay": 0.5, "to": {"cell": "u_fifo.wr_gray_TRELLIS_FF_Q", "port": "Q"}},
            {"type": "routing", "delay": delay - 0.5, "to": {"cell": end, "port": "M"}}]
    paths = [{"from": "posedge $glbnet$clock_a", "to": "posedge $glbnet$clock_b", "path": path}] if cross else []
    return {"fmax": {"$glbnet$clock_a": {"constraint": 100.0, "achieved": 200.0},
                     "$glbnet$clock_b": {"constraint": 125.0, "achieved": 200.0}},
            "critical_paths": paths, "utilization": {}}


def run_crossings(routed, timing, expected=EXPECTED):
    folder = Path(tempfile.mkdtemp(prefix="check_crossings_"))
    (folder / "routed.json").write_text(json.dumps(routed))
    (folder / "report.json").write_text(json.dumps(timing))
    (folder / "crossings.txt").write_text(expected)
    result = subprocess.run([sys.executable, str(CROSSINGS), str(folder), "--expected",
                             str(folder / "crossings.txt")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_listed_and_bounded_crossings_pass():
    status, output = run_crossings(design(), report())
    assert status == 0, output
    assert "PASS: 5 crossings" in output


def test_unlisted_crossing_fails():
    expected = "\n".join(EXPECTED.splitlines()[:2]) + "\n"
    status, output = run_crossings(design(), report(), expected)
    assert status != 0
    assert "unlisted crossing clock_a -> clock_b into u_fifo.memory.0.0" in output


def test_logic_before_first_stage_fails():
    status, output = run_crossings(design(lut_in_front=True), report())
    assert status != 0
    assert "2 sources reach the first stage" in output


def test_routed_delay_above_period_fails():
    status, output = run_crossings(design(), report(delay=9.0))
    assert status != 0
    assert "above the bound of 8.000 ns" in output


def test_worst_path_elsewhere_is_undecided():
    status, output = run_crossings(design(), report(delay=9.0, end="u_fifo.u_rd_reset.chain_TRELLIS_FF_Q"))
    assert status != 0
    assert "is not bounded" in output


def test_missing_cross_clock_path_fails():
    status, output = run_crossings(design(), report(cross=False))
    assert status != 0
    assert "no cross-clock path clock_a -> clock_b" in output


def test_wrong_count_fails():
    status, output = run_crossings(design(), report(), EXPECTED.replace("2  u_fifo.u_wr", "3  u_fifo.u_wr"))
    assert status != 0
    assert "expects 3 crossings, found 2" in output


def merged_stage(feeder_output):
    # a second stage of the reset synchronizer, named after the unit's net
    routed = design()
    routed["modules"]["top"]["cells"]["u_fifo.rd_release_TRELLIS_FF_Q"] = flip_flop(CLOCK_B, feeder_output, 33,
                                                                                  reset=30)
    return routed


def test_merged_synchronizer_stage_joins_its_row():
    expected = EXPECTED.replace("2  u_fifo.u_rd_reset", "3  u_fifo.u_rd_reset")
    status, output = run_crossings(merged_stage(31), report(), expected)
    assert status == 0, output
    assert "PASS: 6 crossings" in output


def test_reset_stage_fed_from_elsewhere_stays_unlisted():
    expected = EXPECTED.replace("2  u_fifo.u_rd_reset", "3  u_fifo.u_rd_reset")
    status, output = run_crossings(merged_stage(55), report(), expected)
    assert status != 0
    assert "unlisted crossing clock_a -> clock_b into u_fifo.rd_release_TRELLIS_FF_Q" in output


def reset_flag(synchronized):
    # a clock_b flag that the clock_a reset sets through a local reset of the write side
    routed = design()
    cells = routed["modules"]["top"]["cells"]
    pin = {"type": "TRELLIS_IO", "connections": {"O": [101]}, "port_directions": {"O": "output"},
           "parameters": {}, "attributes": {}}
    cells.update({
        "reset_a$tr_io": pin,
        "u_reset_a.chain_TRELLIS_FF_Q": flip_flop(CLOCK_A, 100, 102, reset=101),
        "u_reset_b.hold_TRELLIS_FF_Q": flip_flop(CLOCK_B, 103, 104),
        "u_fifo.wr_release_LUT4_Z": lut([102, 104], 105),
        "u_fifo.u_wr_reset.chain_TRELLIS_FF_Q": flip_flop(CLOCK_B, 100, 106, reset=105),
        "u_fifo.wr_run_n_TRELLIS_FF_Q": flip_flop(CLOCK_B, 106, 107, reset=105),
        "u_fifo.wr_resetting_TRELLIS_FF_Q": flip_flop(CLOCK_B, 100, 108, reset=107),
        "u_fifo.wr_free_TRELLIS_FF_Q": flip_flop(CLOCK_B, 108, 111, reset=107),
        "u_core.tx_body_TRELLIS_FF_Q": flip_flop(CLOCK_B, 110 if synchronized else 108, 112, reset=104),
        "u_core.tx_settle_TRELLIS_FF_Q": flip_flop(CLOCK_B, 112, 113, reset=104),
    })
    if synchronized:
        cells["u_core.u_resetting_sync.chain_TRELLIS_FF_Q"] = flip_flop(CLOCK_B, 108, 109, reset=104)
        cells["u_core.u_resetting_sync.chain_TRELLIS_FF_Q_1"] = flip_flop(CLOCK_B, 109, 110, reset=104)
    routed["modules"]["top"]["netnames"].update({"u_reset_a.rst_n": {"bits": [102]},
                                                 "u_fifo.wr_run_n": {"bits": [107]}})
    return routed


RESET_FLAG_EXPECTED = EXPECTED + """\
reset  pin      clock_a  1  u_reset_a.*
reset  clock_a  clock_b  2  u_fifo.u_wr_reset.*
"""


def test_flag_of_another_clocks_reset_read_directly_fails():
    status, output = run_crossings(reset_flag(synchronized=False), report(), RESET_FLAG_EXPECTED)
    assert status != 0
    assert "unlisted crossing clock_a -> clock_b into u_core.tx_body_TRELLIS_FF_Q (data, from " \
           "u_fifo.wr_resetting_TRELLIS_FF_Q, cleared by u_fifo.wr_run_n, which the clock_a reset " \
           "u_reset_a.rst_n asserts)" in output
    assert output.count("unlisted crossing") == 1, output


def test_flag_of_another_clocks_reset_through_synchronizer_passes():
    expected = RESET_FLAG_EXPECTED + "sync   clock_a  clock_b  1  u_core.u_resetting_sync.*\n"
    status, output = run_crossings(reset_flag(synchronized=True), report(), expected)
    assert status == 0, output
    assert "PASS: 9 crossings" in output


def test_netlist_without_asynchronous_clear_fails():
    routed = design()
    for cell in routed["modules"]["top"]["cells"].values():
        cell["parameters"].pop("SRMODE", None)
    status, output = run_crossings(routed, report())
    assert status != 0
    assert "no register of the routed JSON has an asynchronous set or clear" in output


def test_missing_report_fails():
    folder = Path(tempfile.mkdtemp(prefix="check_crossings_"))
    (folder / "routed.json").write_text(json.dumps(design()))
    result = subprocess.run([sys.executable, str(CROSSINGS), str(folder)], capture_output=True, text=True)
    assert result.returncode != 0
    assert "FAIL" in result.stdout + result.stderr


def placed(x, y, region="c0_lanes_logic=0,0,19,24"):
    cell = {"type": "TRELLIS_COMB", "connections": {}, "port_directions": {}, "parameters": {},
            "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA", "FLOORPLAN_REGION": region}}
    return {"modules": {"top": {"cells": {"g_carrier[0].u_lanes.word_LUT4_Z": cell}, "netnames": {}}}}


def run_floorplan(routed, *extra):
    folder = Path(tempfile.mkdtemp(prefix="check_floorplan_"))
    (folder / "placed.json").write_text(json.dumps(routed))
    result = subprocess.run([sys.executable, str(FLOORPLAN), str(folder / "placed.json"), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_cell_inside_its_region_passes():
    status, output = run_floorplan(placed(5, 12))
    assert status == 0, output


def test_cell_outside_its_region_fails():
    status, output = run_floorplan(placed(60, 12))
    assert status != 0
    assert "1 cells outside their region" in output


def test_moved_region_fails():
    status, output = run_floorplan(placed(5, 12), "--region", "c0_lanes_logic=0,40,19,60")
    assert status != 0


def test_unplaced_or_unconstrained_design_fails():
    design_without_regions = placed(5, 12)
    del design_without_regions["modules"]["top"]["cells"]["g_carrier[0].u_lanes.word_LUT4_Z"]["attributes"][
        "FLOORPLAN_REGION"]
    status, output = run_floorplan(design_without_regions)
    assert status != 0
    assert "no cell carries a floorplan region" in output


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
