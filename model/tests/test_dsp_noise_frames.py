import struct

import numpy as np
import pytest

from pusch import fixed, frames
from test_dsp_noise import BASE, stimulus

WORD = 0x7AC3E1


def resealed(frame, offset, value):
    # change one header byte and put a good CRC back, so that only the field check can object
    body = bytearray(frame[8:-4])
    body[offset - 8] = value
    return frames.SYNC + bytes(body) + struct.pack(">I", frames.crc32(body))


def good_frame(noise=WORD, noise_default=False, count=10, marked=3):
    candidate = np.zeros(count, dtype=bool)
    candidate[:marked] = True
    return frames.build_decoder_frame(2, 777, 5, np.arange(2 * count).reshape(-1, 2), candidate, noise, noise_default)


def test_header_carries_the_noise_word():
    frame = good_frame()
    assert frame[8] == 0x22 and frame[16] == 0x02 and frame[17:20] == bytes([0x7A, 0xC3, 0xE1])
    parsed = frames.parse_decoder_frame(frame)
    assert (parsed["noise"], parsed["noise_default"]) == (WORD, False)

    flagged = good_frame(noise=fixed.NOISE_ONE, noise_default=True, marked=0)
    assert flagged[16] == 0x04 and flagged[17:20] == bytes([0x80, 0x80, 0x00])
    parsed = frames.parse_decoder_frame(flagged)
    assert (parsed["noise"], parsed["noise_default"]) == (fixed.NOISE_ONE, True)


def test_crc_covers_the_noise_bytes():
    for offset in (16, 17, 18, 19):
        damaged = bytearray(good_frame())
        damaged[offset] ^= 0x01
        with pytest.raises(frames.FrameError, match="CRC"):
            frames.parse_decoder_frame(bytes(damaged))


def test_drop_frame_has_no_noise_word():
    frame = frames.build_drop_frame(1, 9, 3)
    assert frame[8] == 0x21 and frame[16:20] == bytes([0x31, 0, 0, 0])
    for offset, value in ((16, 0x35), (17, 0x80), (18, 0x80), (19, 0x01), (16, 0x01)):
        with pytest.raises(frames.FrameError):
            frames.parse_decoder_frame(resealed(frame, offset, value))


@pytest.mark.parametrize("offset, value", [
    (8, 0x12),          # version 1
    (8, 0x26),          # H0 bit 2
    (16, 0x0A),         # H8 bit 3
    (16, 0x12),         # drop reason in a good frame
    (18, 0x43),         # mantissa without its top bit
])
def test_parser_rejects_bad_header_fields(offset, value):
    frame = good_frame()
    frames.parse_decoder_frame(resealed(frame, offset, frame[offset]))
    with pytest.raises(frames.FrameError):
        frames.parse_decoder_frame(resealed(frame, offset, value))


def test_parser_rejects_bad_padding():
    frame = good_frame(count=11, marked=2)
    payload_end = 20 + 33
    with pytest.raises(frames.FrameError, match="padding"):
        frames.parse_decoder_frame(resealed(frame, payload_end, 0x40))
    bitmap_last = 20 + 36 + 1
    with pytest.raises(frames.FrameError, match="padding"):
        frames.parse_decoder_frame(resealed(frame, bitmap_last, 0x01))


def test_builder_refuses_a_wide_word():
    with pytest.raises(frames.FrameError):
        good_frame(noise=1 << 24)


def slot_frames(pattern, noise_control=fixed.NOISE_CONTROL_RESET):
    desc, y = stimulus(pattern, 20.0, 31)
    result = fixed.process_slot(y, desc, noise_control=noise_control)
    return result, frames.decoder_frames(0, desc.slot, result)


def test_slot_frames_carry_each_symbol_word():
    result, sent = slot_frames(BASE)
    parsed = frames.parse_decoder_slot(sent)
    assert [p["noise"] for p in parsed] == result.noise.tolist()
    assert not any(p["noise_default"] for p in parsed)
    assert len(set(result.noise.tolist())) > 3


def test_slot_without_ptrs_sends_the_default_with_its_flag():
    result, sent = slot_frames(dict(BASE, ptrs_time_density=0), 0x0A5C0760)
    parsed = frames.parse_decoder_slot(sent)
    assert [(p["noise"], p["noise_default"]) for p in parsed] == [(fixed.short_word(0xA5C), True)] * 14
    assert all(frame[16] & 0x04 for frame in sent)


def test_slot_parser_checks_the_slot():
    _, sent = slot_frames(BASE)
    _, flagged = slot_frames(dict(BASE, ptrs_time_density=0))
    with pytest.raises(frames.FrameError, match="flag"):
        frames.parse_decoder_slot(sent[:13] + flagged[13:])
    with pytest.raises(frames.FrameError, match="symbols 0 to 13"):
        frames.parse_decoder_slot(sent[1:] + sent[:1])
    with pytest.raises(frames.FrameError, match="NOISE_DEFAULT"):
        frames.parse_decoder_slot(flagged[:13] + [resealed(flagged[13], 19, 0x01)])
    assert len(frames.parse_decoder_slot([frames.build_drop_frame(0, 5, 1)])) == 1
