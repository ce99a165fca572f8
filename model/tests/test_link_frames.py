import os

import numpy as np
import pytest

from pusch import channel, fixed, frames, vectors
from pusch.descriptor import Descriptor

CHECK = b"123456789"


def test_crc32_check_value():
    assert frames.crc32(CHECK) == 0x0376E6E7
    assert frames.crc32_reference(CHECK) == 0x0376E6E7


def test_crc32_matches_bitwise_register():
    data = os.urandom(3000)
    assert frames.crc32(data) == frames.crc32_reference(data)
    assert frames.crc32(b"") == 0xFFFFFFFF


def test_ethernet_fcs_check_value():
    assert frames.ethernet_fcs(CHECK) == 0xCBF43926


def test_re_packing():
    assert frames.pack_res([[-1, 0x123]]) == bytes([0xFF, 0xF1, 0x23])
    assert frames.pack_res([[-2048, 2047]]) == bytes([0x80, 0x07, 0xFF])
    res = np.array([[-2048, 2047], [0, -1], [5, -5]])
    assert np.array_equal(frames.unpack_res(frames.pack_res(res)), res)
    with pytest.raises(frames.FrameError):
        frames.pack_res([[2048, 0]])


def test_fronthaul_round_trip():
    rng = np.random.default_rng(1)
    res = rng.integers(-2048, 2048, (768, 2))
    frame = frames.build_fronthaul(2, 65535, 13, res)
    assert len(frame) == 2324 and len(frame) % 4 == 0
    assert frame[:8] == bytes([0xF6] * 4 + [0x28] * 4)
    assert frame[8:16] == bytes([0x12, 13, 0xFF, 0xFF, 0x03, 0x00, 0, 0])
    parsed = frames.parse_fronthaul(frame)
    assert (parsed["carrier"], parsed["symbol"], parsed["slot"]) == (2, 13, 65535)
    assert np.array_equal(parsed["res"], res)


def test_fronthaul_bad_crc_is_caught():
    frame = bytearray(frames.build_fronthaul(0, 1, 0, np.zeros((768, 2), dtype=int)))
    frame[500] ^= 1
    with pytest.raises(frames.FrameError):
        frames.parse_fronthaul(bytes(frame))


def test_decoder_frame_round_trip():
    rng = np.random.default_rng(2)
    for count, marked in ((0, 0), (1, 1), (5, 0), (767, 100), (768, 768)):
        res = rng.integers(-2047, 2048, (count, 2))
        candidate = np.zeros(count, dtype=bool)
        candidate[rng.choice(count, marked, replace=False)] = True
        frame = frames.build_decoder_frame(3, 40000, 7, res, candidate, 0x76A123)
        assert len(frame) % 4 == 0 and len(frame) <= frames.DL_FRAME_MAX
        parsed = frames.parse_decoder_frame(frame)
        assert (parsed["carrier"], parsed["slot"], parsed["symbol"], parsed["drop"]) == (3, 40000, 7, False)
        assert np.array_equal(parsed["res"], res) and np.array_equal(parsed["candidate"], candidate)
        assert (parsed["noise"], parsed["noise_default"]) == (0x76A123, False)
    assert len(frames.build_decoder_frame(0, 0, 0, np.zeros((768, 2)), np.ones(768, bool), 0x808000)) == 2424


def test_decoder_bitmap_layout():
    candidate = np.zeros(9, dtype=bool)
    candidate[[0, 8]] = True
    frame = frames.build_decoder_frame(0, 0, 0, np.zeros((9, 2), dtype=int), candidate, 0x808000)
    body = frame[8:-4]
    assert body[4:8] == bytes([0, 9, 0, 2]) and body[8:12] == bytes([0x02, 0x80, 0x80, 0x00])
    assert body[12 + 28:12 + 32] == bytes([0x80, 0x80, 0, 0])


def test_drop_frame():
    frame = frames.build_drop_frame(1, 17, 4)
    assert len(frame) == 8 + 12 + 4
    parsed = frames.parse_decoder_frame(frame)
    assert parsed["drop"] and parsed["reason"] == 4 and parsed["symbol"] == 15 and parsed["res"].shape[0] == 0
    assert frame[8] == 0x21 and frame[16:20] == bytes([0x41, 0, 0, 0]) and parsed["noise"] == 0


def test_slot_frames_match_classes():
    pattern = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "comb": 0,
               "data_on_dmrs": 1, "modulation": "64QAM", "ptrs_time_density": 2, "ptrs_frequency_density": 24,
               "ack_res": 12, "csi1_res": 20, "csi2_res": [30, 44]}
    desc = vectors.pattern_descriptor(pattern, 1, 9, 101)
    rng = np.random.default_rng(3)
    grid, _ = vectors.transmit(desc, rng, 101, [1, 0, 1])
    y = channel.quantize(channel.Channel(25.0).apply(grid, 9, rng), channel.agc_scale(25.0))
    result = fixed.process_slot(y, desc)
    sent = frames.decoder_frames(1, 9, result)
    assert len(sent) == 14
    for symbol, frame in enumerate(sent):
        parsed = frames.parse_decoder_frame(frame)
        keep = np.isin(result.classes[symbol], (1, 6))
        assert np.array_equal(parsed["res"], result.x[symbol][keep])
        assert np.array_equal(parsed["candidate"], result.classes[symbol][keep] == 6)
        assert parsed["noise"] == result.noise[symbol] and not parsed["noise_default"]


def test_ethernet_round_trip_and_padding():
    words = [0x80000001, 0x0E000000, 3, 4, 5, 6, 7]
    payload = frames.descriptor_message(2, 5, words)
    frame = frames.ethernet_frame(payload)
    assert len(frame) == 64
    assert frame[12:14] == bytes([0x88, 0xB5])
    parsed = frames.parse_ethernet(frame)
    message = frames.parse_message(parsed["payload"])
    assert (message["type"], message["carrier"], message["sequence"]) == (0x01, 2, 5)
    assert frames.descriptor_words(message["body"]) == words
    damaged = bytearray(frame)
    damaged[20] ^= 0x80
    with pytest.raises(frames.FrameError):
        frames.parse_ethernet(bytes(damaged))


def test_descriptor_message_round_trip():
    desc = Descriptor(carrier=3, slot=1234, first_symbol=4, num_symbols=10, dmrs_mask=(1 << 4) | (1 << 12),
                      modulation=2, dmrs_states=[11, 22, 0, 0])
    words = desc.encode()
    frame = frames.ethernet_frame(frames.descriptor_message(3, 9, words))
    body = frames.parse_message(frames.parse_ethernet(frame)["payload"])["body"]
    assert Descriptor.decode(frames.descriptor_words(body)) == desc


def test_register_and_part2_messages():
    write = frames.register_write_message(1, [(0x010, 0x40), (0x024, 1)])
    assert write == bytes([0x02, 2, 0, 1]) + bytes.fromhex("0010 0000 00000040 0024 0000 00000001".replace(" ", ""))
    body = frames.parse_message(frames.parse_ethernet(frames.ethernet_frame(write))["payload"])["body"]
    assert frames.register_pairs(body, 2) == [(0x010, 0x40), (0x024, 1)]
    read = frames.register_read_message(2, [0x000, 0x00C])
    assert read[4:] == bytes.fromhex("00000000000c0000")
    with pytest.raises(frames.FrameError):
        frames.register_read_message(3, [0, 4, 8, 12, 16])
    request = frames.part2_request_message(1, 3, 0xBEEF, 2)
    assert request == bytes([0x11, 1, 0, 3, 0xBE, 0xEF, 2, 0])
    assert frames.parse_part2_request(request[4:]) == {"slot": 0xBEEF, "size": 2}


def test_report_header_layout():
    body = frames.report_body(0x1234, [1, -1], [5], candidates=16)
    assert body == bytes.fromhex("1234" "00" "00" "0000" "0002" "0001" "0010" "01ff05")
    dropped = frames.report_body(7, [], [], drop_reason=3, gaps=2)
    assert dropped == bytes.fromhex("0007" "33" "00" "0002" "0000" "0000" "0000")
    parsed = frames.parse_report_body(dropped)
    assert parsed["drop"] and parsed["gap"] and parsed["reason"] == 3 and parsed["gaps"] == 2


def test_report_round_trip():
    rng = np.random.default_rng(4)
    ack = rng.integers(-127, 128, 48)
    csi1 = rng.integers(-127, 128, 160)
    parsed = frames.parse_report_body(frames.report_body(65535, ack, csi1, candidates=480))
    assert parsed["slot"] == 65535 and not parsed["drop"] and parsed["candidates"] == 480
    assert np.array_equal(parsed["ack"], ack) and np.array_equal(parsed["csi1"], csi1)
    with pytest.raises(frames.FrameError):
        frames.report_body(0, [128], [])


def test_stripe_lanes():
    frame = frames.build_drop_frame(0, 0, 1)
    lanes = frames.stripe(frame)
    assert [lane[:2] for lane in lanes] == [bytes([0xF6, 0x28])] * 4


def test_event_and_answer_layout():
    body = frames.event_body(frames.EVENT_PART2_REFUSED, 3, 5, 0xBEEF)
    assert body == bytes([0x02, 0x03, 0x05, 0x00, 0xBE, 0xEF])
    assert frames.parse_event_body(body) == {"code": 2, "carrier": 3, "reason": 5, "slot": 0xBEEF}
    reject = frames.message(frames.MSG_EVENT, 2, 13, frames.event_body(frames.EVENT_DESCRIPTOR_REJECTED, 2, 9, 0x1234))
    assert reject == bytes([0x30, 2, 0, 13, 0x01, 0x02, 0x09, 0x00, 0x12, 0x34])
    with pytest.raises(frames.FrameError):
        frames.parse_event_body(bytes([0x03, 0, 0, 0, 0, 0]))
    answer = frames.register_data_message(4, [(0x0034, 0x1000), (0x0138, 7)])
    assert answer[:4] == bytes([0x83, 2, 0, 4])
    assert answer[4:] == bytes.fromhex("0034000000001000" "0138000000000007")


def test_trace_bodies():
    bodies = frames.trace_bodies(1, 2, list(range(300)))
    assert len(bodies) == 2
    assert bodies[0][:8] == bytes([0, 1, 0, 0, 0x01, 0x2C, 2, 0]) and len(bodies[0]) == 8 + 1024
    assert bodies[1][:8] == bytes([0, 1, 0x01, 0x00, 0x01, 0x2C, 2, 1]) and len(bodies[1]) == 8 + 4 * 44
    assert bodies[1][8:12] == bytes([0, 0, 1, 0])
