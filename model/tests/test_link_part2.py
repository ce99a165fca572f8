import numpy as np
import pytest

from pusch import fixed, frames, gold, nrmap, part2
from pusch.classify import CSI2
from pusch.descriptor import Descriptor


def review_descriptor():
    # 16QAM, 16 CSI part 1 REs and 720 free REs on symbol 0, part 2 sizes of 144 and 240 REs
    desc = Descriptor(carrier=0, slot=0, first_symbol=0, num_symbols=14, dmrs_mask=nrmap.mask([2, 11]),
                      modulation=1, ptrs_mask=nrmap.mask([0]), ptrs_offset=0, ptrs_spacing_code=1,
                      dmrs_states=[gold.x2_state(7 + d) for d in range(4)])
    return nrmap.with_uci(desc, 0, 16, [144, 240])


def review_result(seed=3):
    desc = review_descriptor()
    rng = np.random.default_rng(seed)
    y = rng.integers(-900, 900, size=(14, 768, 2))
    return fixed.process_slot(y, desc, uci_scale=32)


def test_review_case_is_accepted_and_reported_whole():
    desc = review_descriptor()
    assert desc.check() == 0
    result = review_result()
    assert int((result.classes == CSI2).sum()) == 336
    assert len(result.soft["csi2"]) == 1344
    for size, res in ((0, 144), (1, 240)):
        body = part2.report_body(0x1234, result, size)
        parsed = frames.parse_part2_report_body(body)
        assert parsed["slot"] == 0x1234 and parsed["size"] == size and len(parsed["soft"]) == 4 * res
        assert len(result.soft["csi1"]) + len(parsed["soft"]) <= 1024
    assert len(part2.report_body(0, result, 2)) == frames.PART2_HEADER


def test_part2_soft_bits_follow_the_union_in_re_order():
    result = review_result()
    union = np.nonzero((result.classes == CSI2).reshape(-1))[0]
    qm = result.qm
    whole = result.soft["csi2"].reshape(-1, qm)
    for size in (0, 1):
        taken = np.nonzero(((result.sizes >> size) & 1).reshape(-1))[0]
        rows = np.searchsorted(union, taken)
        assert np.array_equal(part2.soft_bits(result, size).reshape(-1, qm), whole[rows])


def test_report_and_event_layout():
    body = frames.part2_report_body(0xBEEF, 2, [1, -1, 127])
    assert body == bytes.fromhex("beef" "02" "00" "0003" "0000" "01ff7f")
    assert part2.event_body(3, part2.EXPIRED, 0x0102) == bytes.fromhex("02" "03" "04" "00" "0102")
    assert frames.part2_request_message(1, 5, 7, 9)[4:] == bytes.fromhex("0007" "09" "00")


def test_request_outcomes_give_every_reason():
    result = review_result()
    tracker = part2.Carrier(65534)
    # slot 3 is dropped, the others are good
    for index in range(8):
        tracker.add_slot(index, None if index == 3 else result)
    requests = [
        {"carrier": 1, "slot": 4, "size": 1, "at_slot": 6},   # served
        {"carrier": 1, "slot": 4, "size": 0, "at_slot": 6},   # repeated
        {"carrier": 1, "slot": 5, "size": 0, "at_slot": 6},   # not queued
        {"carrier": 1, "slot": 4, "size": 4, "at_slot": 6},   # size
        {"carrier": 1, "slot": 1, "size": 0, "at_slot": 6},   # expired
        {"carrier": 1, "slot": 2, "size": 0, "at_slot": 4},   # served, with slot 3 dropped before it
        {"carrier": 1, "slot": 1, "size": 0, "at_slot": 4},   # another request held
        {"carrier": 1, "slot": 3, "size": 0, "at_slot": 4},   # dropped
    ]
    trackers = [part2.Carrier(65534), tracker]
    reports, events = part2.outcomes(requests, trackers)
    assert [index for index, _ in reports[1]] == [2, 4]
    reasons = [body[2] for _, body in events]
    assert reasons == [part2.BUSY, part2.DROPPED, part2.REPEATED, part2.NOT_QUEUED, part2.SIZE_RANGE,
                       part2.EXPIRED]
    assert all(carrier == 1 and body[0] == part2.EVENT_PART2_REFUSED for carrier, body in events)
    assert events[1][1][4:] == ((65534 + 3) & 0xFFFF).to_bytes(2, "big")


def test_request_beyond_the_soft_bit_limit_is_refused():
    result = review_result()
    tracker = part2.Carrier(0)
    for index in range(4):
        tracker.add_slot(index, result)
    # the review case fills 1,024 soft bits exactly, so a report of more CSI part 1 would not fit
    result.soft["csi1"] = np.concatenate([result.soft["csi1"], [0]])
    assert tracker.request(4, 2, 1, held=False)[0] == part2.TOO_MANY
    assert tracker.request(4, 2, 0, held=False)[0] == 0


def test_request_needs_two_slots_before_it():
    tracker = part2.Carrier(0)
    tracker.add_slot(0, None)
    with pytest.raises(ValueError):
        tracker.request(1, 0, 0, held=False)


def test_part2_case_vectors(tmp_path):
    import json
    from pathlib import Path

    from pusch import vectors

    case = json.loads((Path(__file__).resolve().parents[2] / "tests/cases/part2.json").read_text())
    record = vectors.run_case(case, tmp_path)
    assert record["part2_requests"] == len(case["part2_requests"])
    events = [line.split() for line in (tmp_path / "events.txt").read_text().splitlines()]
    assert sorted(bytes.fromhex(body)[2] for _, body in events) == [1, 2, 3, 4, 5, 7]
    assert all(len(bytes.fromhex(body)) == 6 for _, body in events)
    lengths = {}
    for carrier in range(4):
        for line in (tmp_path / f"p2_c{carrier}.txt").read_text().splitlines():
            slot, body = line.split()
            lengths.setdefault(carrier, []).append(len(bytes.fromhex(body)))
    # four carriers served in one slot, the review case whole for either size, and an empty size
    assert sorted(lengths) == [0, 1, 2, 3]
    assert 8 + 960 in lengths[0] and 8 + 576 in lengths[1] and 8 in lengths[3]
    # every request frame follows the descriptors released in the same slot
    host = [line.split() for line in (tmp_path / "host.txt").read_text().splitlines()]
    kinds = [(slot, bytes.fromhex(frame)[14]) for slot, frame in host]
    order = [int(slot) for slot, _ in kinds]
    index = [(n - case["first_slot"]) % 65536 for n in order]
    assert index == sorted(index)
    assert sum(kind == frames.MSG_PART2_REQUEST for _, kind in kinds) == len(case["part2_requests"])
