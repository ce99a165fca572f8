import dataclasses
import math

import numpy as np
import pytest

from pusch import channel, fixed, twin, vectors
from pusch.classify import ACK, CSI1, DATA, DMRS, PTRS
from pusch.descriptor import ACCEPTED, check_words
from pusch.tables import NOMINAL_SCALE
from test_dsp_descriptor import good

CELL_ID = 101
SLOT = 9

PATTERN = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "typea_position": 2,
           "comb": 1, "data_on_dmrs": 0, "modulation": "64QAM", "ptrs_time_density": 1,
           "ptrs_frequency_density": 24, "ack_bits": 0, "ack_res": 12, "csi1_res": 30, "csi2_res": []}


def test_bit9_carried():
    for boost in (0, 1):
        desc = dataclasses.replace(good(), dmrs_boost=boost)
        words = desc.encode()
        assert (words[2] >> 9) & 1 == boost
        assert words[2] & ~(1 << 9) == good().encode()[2]
        assert words[1] == good().encode()[1]
        assert type(desc).decode(words) == desc


def test_bit9_not_checked_against_bit8():
    for data_on_dmrs in (0, 1):
        desc = dataclasses.replace(good(), data_on_dmrs=data_on_dmrs, dmrs_boost=1)
        assert desc.check(65534, carrier=2) == ACCEPTED
        assert check_words(desc.encode(), 65534, carrier=2) == ACCEPTED


def test_pattern_key():
    assert vectors.pattern_descriptor(PATTERN, 0, SLOT, CELL_ID).dmrs_boost == 0
    assert vectors.pattern_descriptor(dict(PATTERN, dmrs_power_db=0), 0, SLOT, CELL_ID).dmrs_boost == 0
    desc = vectors.pattern_descriptor(dict(PATTERN, dmrs_power_db=3), 0, SLOT, CELL_ID)
    assert desc.dmrs_boost == 1 and (desc.encode()[2] >> 9) & 1 == 1
    with pytest.raises(ValueError):
        vectors.pattern_descriptor(dict(PATTERN, dmrs_power_db=6), 0, SLOT, CELL_ID)


def test_scale_constant():
    error = fixed.BOOST_SCALE / (1 << fixed.BOOST_SHIFT) * math.sqrt(2) - 1
    assert abs(error) <= 0.001


def received(power_db, modulation="64QAM", seed=5):
    desc = vectors.pattern_descriptor(dict(PATTERN, modulation=modulation, dmrs_power_db=power_db), 0, SLOT, CELL_ID)
    rng = np.random.default_rng(seed)
    grid, _ = vectors.transmit(desc, rng, CELL_ID, [])
    medium = channel.Channel(300.0, frequency_offset=0.0, phase_noise=False)
    rx = medium.apply(grid, SLOT, rng)
    return desc, grid, rx, channel.quantize(rx, channel.agc_scale(300.0))


def test_stimulus_power():
    plain = received(0)[1]
    desc, boosted, _, _ = received(3)
    classes = fixed.classify(desc)[0]
    dmrs = classes == DMRS
    assert np.allclose(np.abs(plain[dmrs]) ** 2, 1.0) and np.allclose(np.abs(boosted[dmrs]) ** 2, 2.0)
    others = ~dmrs
    assert np.array_equal(plain[others], boosted[others])
    assert np.allclose(np.abs(boosted[classes == PTRS]) ** 2, 1.0)


@pytest.mark.parametrize("modulation", ["16QAM", "64QAM", "256QAM"])
def test_boosted_slot_equalizes_like_plain(modulation):
    desc, grid, _, y = received(0, modulation)
    boosted_desc, _, _, boosted_y = received(3, modulation)
    plain = fixed.process_slot(y, desc)
    boosted = fixed.process_slot(boosted_y, boosted_desc)

    payload = np.isin(plain.classes, (DATA, ACK, CSI1))
    sent = np.stack([grid.real, grid.imag], axis=-1) * NOMINAL_SCALE
    assert np.abs(boosted.x - plain.x)[payload].max() <= 4
    error = np.sqrt(np.mean((boosted.x - sent)[payload] ** 2))
    assert error < np.sqrt(np.mean((plain.x - sent)[payload] ** 2)) + 0.05
    assert abs(np.mean((boosted.x - plain.x)[payload])) < 0.2
    for key in ("ack", "csi1"):
        assert boosted.soft[key].size and np.abs(boosted.soft[key].astype(int) - plain.soft[key]).max() <= 1
    theta = (boosted.debug["theta"] - plain.debug["theta"] + 32768) % 65536 - 32768
    assert np.abs(theta).max() <= 64


def test_twin_divides_exactly():
    desc, grid, rx, _ = received(0)
    boosted_desc, _, boosted_rx, _ = received(3)
    scale = channel.agc_scale(300.0)
    plain = twin.process_slot(rx * scale, desc)
    boosted = twin.process_slot(boosted_rx * scale, boosted_desc)
    payload = np.isin(plain.classes, (DATA, ACK, CSI1))
    assert np.allclose(boosted.debug["E"], plain.debug["E"], rtol=0, atol=1e-6)
    assert np.allclose(boosted.x[payload], plain.x[payload], rtol=0, atol=1e-6)

    fx = fixed.process_slot(channel.quantize(boosted_rx, scale), boosted_desc)
    assert np.abs(fx.x - boosted.x)[payload].max() <= 8
