import math

import numpy as np
import pytest

from pusch import fixed, twin, vectors
from pusch.classify import DATA, DMRS
from pusch.descriptor import Descriptor

PATTERN = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "typea_position": 2,
           "comb": 0, "data_on_dmrs": 0, "modulation": "16QAM", "ptrs_time_density": 1,
           "ptrs_frequency_density": 24, "ack_bits": 2, "ack_res": 8, "csi1_res": 16, "csi2_res": []}

# noise-free apart from quantization, and no frequency offset
CASE = {"slots": 1, "first_slot": 4800, "seed": 3, "snr_db": 300.0, "frequency_offset_hz": [0.0] * 4,
        "cell_ids": [101, 102, 103, 104]}

# the estimator's 1/sqrt(2) is within 0.1% and rounds once more, which moves an equalized
# RE by a few LSBs where the channel is weak
MOST_LSB = 4
MEAN_LSB = 0.5


def stimulus(power_db, seed=3):
    case = dict(CASE, seed=seed, patterns=[dict(PATTERN, dmrs_power_db=power_db)])
    return vectors.slot_stimulus(case, 0, 0)


def rms(values):
    return math.sqrt(float(np.mean(np.asarray(values, dtype=np.float64) ** 2)))


def complex_grid(y):
    return y[..., 0] + 1j * y[..., 1]


def without_power_bit(desc):
    words = desc.encode()
    words[2] &= ~(1 << 9)
    return Descriptor.decode(words)


def test_power_bit_in_descriptor():
    assert (stimulus(3)["desc"].encode()[2] >> 9) & 1 == 1
    assert (stimulus(0)["desc"].encode()[2] >> 9) & 1 == 0


def test_stimulus_raises_dmrs_only():
    low, high = stimulus(0), stimulus(3)
    classes = fixed.classify(low["desc"])[0]
    ratio = rms(high["y"][classes == DMRS]) / rms(low["y"][classes == DMRS])
    assert abs(ratio - math.sqrt(2)) < 0.01 * math.sqrt(2)
    data = classes == DATA
    assert np.array_equal(high["y"][data], low["y"][data])


@pytest.mark.parametrize("seed", [3, 4])
def test_fixed_point_data_unchanged(seed):
    low, high = stimulus(0, seed), stimulus(3, seed)
    assert (high["desc"].encode()[2] >> 9) & 1 == 1
    data = fixed.classify(low["desc"])[0] == DATA
    x_low = fixed.process_slot(low["y"], low["desc"]).x[data]
    x_high = fixed.process_slot(high["y"], high["desc"]).x[data]
    difference = np.abs(x_high - x_low)
    assert difference.max() <= MOST_LSB
    assert difference.mean() <= MEAN_LSB
    assert abs(rms(x_high) / rms(x_low) - 1.0) < 0.002

    # the same slot read without the power bit comes out 1/sqrt(2) too small, so the
    # comparison above does see the compensation
    x_plain = fixed.process_slot(high["y"], without_power_bit(high["desc"])).x[data]
    assert abs(rms(x_plain) / rms(x_low) - 1 / math.sqrt(2)) < 0.005


def test_twin_data_unchanged():
    low, high = stimulus(0), stimulus(3)
    assert (high["desc"].encode()[2] >> 9) & 1 == 1
    data = fixed.classify(low["desc"])[0] == DATA
    x_low = twin.process_slot(complex_grid(low["y"]), low["desc"]).x[data]
    x_high = twin.process_slot(complex_grid(high["y"]), high["desc"]).x[data]
    assert abs(rms(x_high) / rms(x_low) - 1.0) < 0.002
    assert np.abs(x_high - x_low).max() <= 0.01 * rms(x_low)
