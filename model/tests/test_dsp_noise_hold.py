import dataclasses

import numpy as np
import pytest

from pusch import fixed
from pusch.classify import ACK, CSI1
from test_dsp_noise import stimulus

ENABLE = fixed.NOISE_ENABLE
# floor at 2^-20, so that every estimate of a 10 dB slot is its own
LOW_FLOOR = 0x08000000 | (108 << 4)

TYPE_A = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "typea_position": 2,
          "comb": 0, "data_on_dmrs": 1, "modulation": "16QAM", "ptrs_frequency_density": 24, "ack_res": 12,
          "csi1_res": 200, "csi2_res": []}
TYPE_B = {"mapping": "B", "first_symbol": 8, "num_symbols": 6, "additional_positions": 1, "comb": 1,
          "data_on_dmrs": 0, "modulation": "QPSK", "ptrs_time_density": 1, "ptrs_frequency_density": 48,
          "ack_res": 10, "csi1_res": 16, "csi2_res": [20]}

# PT-RS symbols of type A with DM-RS on 2 and 11, per time density
PTRS = {1: [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13], 2: [0, 4, 6, 8, 10, 13], 4: [0, 6, 10]}


def held(own):
    # latest PT-RS symbol at or before each symbol, the first one before it
    first = min(own)
    return [own[max([p for p in own if p <= s], default=first)] for s in range(14)]


def run(pattern, snr_db=10.0, seed=41, control=LOW_FLOOR | ENABLE, uci_scale=32):
    desc, y = stimulus(pattern, snr_db, seed)
    return desc, y, fixed.process_slot(y, desc, uci_scale=uci_scale, noise_control=control)


@pytest.mark.parametrize("density", [1, 2, 4])
def test_symbol_takes_latest_ptrs_symbol_at_or_before_it(density):
    desc, _, result = run(dict(TYPE_A, ptrs_time_density=density))
    assert desc.ptrs_symbols == PTRS[density]
    own = {s: t["word"] for s, t in result.debug["noise_terms"].items()}
    assert sorted(own) == PTRS[density] and len(set(own.values())) == len(own)
    assert result.noise.tolist() == held(own) and not result.noise_default

    # HARQ-ACK sits on symbol 3, without PT-RS at densities 2 and 4
    ack_symbols = set(np.nonzero(result.classes == ACK)[0].tolist())
    assert ack_symbols == {3}
    assert result.noise[3] == own[3 if density == 1 else 0]
    if density > 1:
        assert result.noise[3] != own[PTRS[density][1]]
    if density == 4:
        assert [result.noise[s] for s in (4, 5, 9)] == [own[0], own[0], own[6]]

    # the soft bits of every symbol use the scale of its held word
    for key, code in (("ack", ACK), ("csi1", CSI1)):
        s, k = np.nonzero(result.classes == code)
        D = fixed.distances(result.x[s, k, 0], result.x[s, k, 1], result.qm)
        scale = fixed.soft_scale(held(own), 32, True)[s][:, None]
        assert np.array_equal(result.soft[key], fixed.sat(fixed.rshr(D * scale, 16), 127).reshape(-1))


def test_symbols_before_the_first_ptrs_symbol_take_its_estimate():
    desc, _, result = run(TYPE_B)
    assert desc.dmrs_symbols == [8, 12] and desc.ptrs_symbols == [9, 10, 11, 13]
    own = {s: t["word"] for s, t in result.debug["noise_terms"].items()}
    assert result.noise.tolist() == [own[9]] * 10 + [own[10], own[11], own[11], own[13]]


@pytest.mark.parametrize("change", [
    {"ptrs_spacing_code": 0, "ptrs_mask": 0},
    {"ptrs_spacing_code": 3},
    {"ptrs_mask": (1 << 2) | (1 << 11)},
])
def test_slot_without_ptrs_symbol_takes_noise_default(change):
    desc, y = stimulus(dict(TYPE_A, ptrs_time_density=2), 10.0, 42)
    desc = dataclasses.replace(desc, **change)
    assert desc.ptrs_symbols == []
    for control, default in ((fixed.NOISE_CONTROL_RESET, fixed.NOISE_ONE), (0x87E30760, 0x7E9800)):
        result = fixed.process_slot(y, desc, uci_scale=40, noise_control=control)
        assert result.noise_default and result.debug["noise_terms"] == {}
        assert result.noise.tolist() == [default] * 14 == [fixed.short_word((control >> 16) & 0xFFF)] * 14
        enabled = bool(control & ENABLE)
        assert result.scale.tolist() == fixed.soft_scale([default] * 14, 40, enabled).tolist()
    # e = 126 and f = 3 give m = 38912, bin 12 of RG and one left shift
    assert fixed.process_slot(y, desc, uci_scale=40, noise_control=0x87E30760).scale[0] == 40 * 431 * 2


def test_default_is_taken_as_written_below_the_floor():
    desc, y = stimulus(dict(TYPE_A, ptrs_time_density=0), 10.0, 43)
    result = fixed.process_slot(y, desc, noise_control=0x00070FFF)
    assert result.noise.tolist() == [fixed.short_word(0x007)] * 14 and fixed.short_word(0x007) < fixed.short_word(0xFFF)


def test_estimates_never_cross_slots():
    quiet = dict(TYPE_A, ptrs_time_density=1)
    late = TYPE_B
    fresh = run(late, snr_db=5.0, seed=44)[2]
    for earlier, snr_db in ((quiet, 30.0), (dict(quiet, ptrs_time_density=0), 30.0), (quiet, -3.0)):
        run(earlier, snr_db=snr_db, seed=45)
        again = run(late, snr_db=5.0, seed=44)[2]
        assert np.array_equal(again.noise, fresh.noise) and np.array_equal(again.scale, fresh.scale)
        for key in ("ack", "csi1", "csi2"):
            assert np.array_equal(again.soft[key], fresh.soft[key])
    assert fresh.noise[0] == fresh.debug["noise_terms"][9]["word"]
