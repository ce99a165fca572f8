import json
from collections import defaultdict

import numpy as np
import pytest

from pusch import fixed, frames, vectors
from test_dsp_noise_hold import TYPE_A, TYPE_B

ENABLED = 0x88000760
WRITTEN = 0x07C00740

CASE = {
    "slots": 4, "first_slot": 65533, "seed": 51, "snr_db": 12.0, "uci_scale": 48, "noise_control": ENABLED | 0x70000000,
    "faults": [{"type": "register_write", "slot": 2, "symbol": 9, "address": vectors.NOISE_CONTROL, "value": WRITTEN},
               {"type": "bad_crc", "carrier": 1, "slot": 1, "symbol": 4}],
    "patterns": [dict(TYPE_A, ptrs_time_density=2, ack_bits=2), dict(TYPE_A, ptrs_time_density=0, ack_bits=2),
                 dict(TYPE_B, ack_bits=3)],
}


@pytest.fixture(scope="module")
def case_folder(tmp_path_factory):
    out = tmp_path_factory.mktemp("noise")
    vectors.run_case(CASE, out)
    return out


def records(path, fields):
    rows = []
    for line in path.read_text().splitlines():
        parts = line.split(" ")
        assert len(parts) == fields
        rows.append([int(p) for p in parts[:-1]] + [bytes.fromhex(parts[-1])])
    return rows


def test_case_record_names_the_register(case_folder):
    record = json.loads((case_folder / "case.json").read_text())
    assert record["noise_control"] == ENABLED and record["uci_scale"] == 48


def test_frames_carry_the_model_words(case_folder):
    seen = set()
    for carrier in range(4):
        per_slot = defaultdict(list)
        for slot, _, frame in records(case_folder / f"dl_c{carrier}.txt", 3):
            per_slot[slot].append(frame)
        reports = {slot: body for slot, body in records(case_folder / f"uci_c{carrier}.txt", 2)}
        for index in range(CASE["slots"]):
            slot = (CASE["first_slot"] + index) & 0xFFFF
            parsed = frames.parse_decoder_slot(per_slot[slot])
            if (carrier, index) == (1, 1):
                assert parsed[0]["drop"] and parsed[0]["noise"] == 0
                continue

            stimulus = vectors.slot_stimulus(CASE, carrier, index)
            control = WRITTEN if index >= 2 else ENABLED
            result = fixed.process_slot(stimulus["y"], stimulus["desc"], uci_scale=48, noise_control=control)
            assert [p["noise"] for p in parsed] == result.noise.tolist()
            assert all(p["noise_default"] == result.noise_default for p in parsed)
            assert reports[slot] == frames.slot_report_body(slot, result)
            seen.add((bool(stimulus["desc"].ptrs_symbols), control))
    assert seen == {(True, ENABLED), (False, ENABLED), (True, WRITTEN), (False, WRITTEN)}


def test_estimates_never_cross_slots_in_a_case(case_folder):
    # each carrier steps through the patterns, so slots with and without PT-RS follow each other
    for carrier in range(4):
        words = defaultdict(list)
        for slot, _, frame in records(case_folder / f"dl_c{carrier}.txt", 3):
            parsed = frames.parse_decoder_frame(frame)
            words[slot].append((parsed["noise"], parsed["noise_default"]))
        for index in range(CASE["slots"]):
            slot = (CASE["first_slot"] + index) & 0xFFFF
            pattern = CASE["patterns"][(index + carrier) % len(CASE["patterns"])]
            if (carrier, index) == (1, 1):
                continue
            if pattern.get("ptrs_time_density", 0) == 0:
                default = fixed.short_word(((WRITTEN if index >= 2 else ENABLED) >> 16) & 0xFFF)
                assert words[slot] == [(default, True)] * 14
            else:
                assert not any(flag for _, flag in words[slot])
                earlier = words.get((slot - 1) & 0xFFFF, [])
                assert not earlier or words[slot][0] != earlier[-1]


def test_scaling_changes_the_reports():
    stimulus = vectors.slot_stimulus(CASE, 0, 0)
    plain = fixed.process_slot(stimulus["y"], stimulus["desc"], uci_scale=48)
    scaled = fixed.process_slot(stimulus["y"], stimulus["desc"], uci_scale=48, noise_control=ENABLED)
    assert np.array_equal(plain.x, scaled.x) and not np.array_equal(plain.soft["ack"], scaled.soft["ack"])
