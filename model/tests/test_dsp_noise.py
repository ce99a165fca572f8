import math

import numpy as np
import pytest

from pusch import channel, fixed, part2, tables, vectors
from pusch.classify import ACK, CSI1, CSI2

CELL_ID = 101
SLOT = 3
ENABLE = fixed.NOISE_ENABLE
QUIET_FLOOR = 0x08000000

BASE = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "typea_position": 2,
        "comb": 0, "data_on_dmrs": 1, "modulation": "16QAM", "ptrs_time_density": 1,
        "ptrs_frequency_density": 24, "ack_bits": 0, "ack_res": 12, "csi1_res": 20, "csi2_res": [30, 44]}

PATTERNS = [
    BASE,
    dict(BASE, modulation="QPSK", ptrs_time_density=2, ptrs_frequency_density=48, comb=1, csi2_res=[]),
    dict(BASE, modulation="64QAM", ptrs_time_density=4, additional_positions=3, data_on_dmrs=0, dmrs_power_db=3),
    dict(BASE, modulation="256QAM", ptrs_time_density=0),
    {"mapping": "B", "first_symbol": 4, "num_symbols": 10, "additional_positions": 1, "comb": 0, "data_on_dmrs": 0,
     "modulation": "64QAM", "ptrs_time_density": 2, "ptrs_frequency_density": 48, "ack_res": 24, "csi1_res": 30,
     "csi2_res": [60]},
    {"mapping": "B", "first_symbol": 8, "num_symbols": 6, "additional_positions": 1, "comb": 1, "data_on_dmrs": 1,
     "modulation": "16QAM", "ptrs_time_density": 1, "ptrs_frequency_density": 24, "ack_res": 10, "csi1_res": 16,
     "csi2_res": [20, 28]},
]


def stimulus(pattern, snr_db, seed, slot=SLOT):
    desc = vectors.pattern_descriptor(pattern, 0, slot, CELL_ID)
    rng = np.random.default_rng(seed)
    grid, _ = vectors.transmit(desc, rng, CELL_ID, [])
    received = channel.Channel(snr_db).apply(grid, slot, rng)
    return desc, channel.quantize(received, channel.agc_scale(snr_db))


def random_slots(seed, count, low_db, high_db):
    rng = np.random.default_rng(seed)
    for trial in range(count):
        pattern = PATTERNS[trial % len(PATTERNS)]
        yield (trial, rng, *stimulus(pattern, float(rng.uniform(low_db, high_db)), [seed, trial]))


def value(word):
    return (word & 0xFFFF) * 2.0 ** ((word >> 16) - 143)


# release 1.0 soft bits, straight from the equalized REs

def release_soft(result, rows, uci_scale):
    s, k = rows
    D = fixed.distances(result.x[s, k, 0], result.x[s, k, 1], result.qm)
    return fixed.sat(fixed.rshr(D * uci_scale, 8), 127).astype(np.int8).reshape(-1)


def test_scaling_off_gives_release_soft_bits():
    checked = 0
    for trial, rng, desc, y in random_slots(11, 48, -3.0, 30.0):
        uci_scale = int(rng.integers(0, 256))
        control = int(rng.integers(0, 1 << 31)) if trial % 3 else fixed.NOISE_CONTROL_RESET
        result = fixed.process_slot(y, desc, uci_scale=uci_scale, noise_control=control)

        assert result.scale.tolist() == [256 * uci_scale] * 14
        for key, code in (("ack", ACK), ("csi1", CSI1), ("csi2", CSI2)):
            expected = release_soft(result, np.nonzero(result.classes == code), uci_scale)
            assert np.array_equal(result.soft[key], expected), (trial, key)
            checked += expected.size
        for size in range(4):
            expected = release_soft(result, np.nonzero((result.sizes >> size) & 1), uci_scale)
            assert np.array_equal(part2.soft_bits(result, size), expected)

        enabled = fixed.process_slot(y, desc, uci_scale=uci_scale, noise_control=control | ENABLE)
        assert np.array_equal(enabled.x, result.x) and np.array_equal(enabled.noise, result.noise)
    assert checked > 20000


def test_rounding_shift_identity_over_every_distance():
    D = np.arange(-4096, 4097)
    for uci_scale in (0, 1, 31, 32, 128, 255):
        wide = fixed.sat(fixed.rshr(D * (256 * uci_scale), 16), 127)
        assert np.array_equal(wide, fixed.sat(fixed.rshr(D * uci_scale, 8), 127))


# arithmetic of one PT-RS symbol, written out again from the specification's rules

def expected_terms(z, h):
    count = len(z)
    Z = sum(int(a) ** 2 + int(b) ** 2 for a, b in z)
    G = sum(int(a) ** 2 + int(b) ** 2 for a, b in h)
    Pr = sum(int(za) * int(ha) + int(zb) * int(hb) for (za, zb), (ha, hb) in zip(z, h))
    Pi = sum(int(zb) * int(ha) - int(za) * int(hb) for (za, zb), (ha, hb) in zip(z, h))
    s = max(3, len(bin(G | 64 * Z)) - 2 - 17)
    Zm, Gm = (64 * Z) // 2 ** s, G // 2 ** s
    D = Zm * Gm - (Pr // 2 ** (s - 3)) ** 2 - (Pi // 2 ** (s - 3)) ** 2
    if G == 0 or D <= 0:
        return None
    nd, ng = D.bit_length(), (Gm * Gm).bit_length()
    Dn = math.floor(D * 2.0 ** (16 - nd)) if nd > 16 else D << (16 - nd)
    Gn = (Gm * Gm) >> (ng - 16) if ng > 16 else (Gm * Gm) << (16 - ng)
    Gc = Gn - (Gn >> {32: 5, 16: 4}[count])
    q = (Dn * 65536) // Gc
    k = 0 if q < 2 ** 16 else 1 if q < 2 ** 17 else 2
    return {"Dn": Dn, "Gn": Gn, "Gc": Gc, "q": q, "k": k, "m": q >> k, "e": 127 + nd - ng + k}


def ptrs_inputs(y, desc, result):
    ref = 1 - 2 * result.debug["ref"].astype(np.int64)
    return fixed.ptrs_samples(y, desc, ref, result.debug["Hg"])


def test_noise_terms_follow_the_rules():
    seen = 0
    for trial, _, desc, y in random_slots(12, 24, -5.0, 40.0):
        result = fixed.process_slot(y, desc)
        if not desc.ptrs_symbols:
            continue
        z, h = ptrs_inputs(y, desc, result)
        for index, symbol in enumerate(desc.ptrs_symbols):
            terms = result.debug["noise_terms"][symbol]
            assert set(terms) == set(fixed.NOISE_TERMS)
            assert (terms["Pr"], terms["Pi"]) == tuple(result.debug["ptrs_sums"][symbol])
            assert terms["Z"] < 2 ** 31 and terms["G"] < 2 ** 41 and max(abs(terms["Pr"]), abs(terms["Pi"])) < 2 ** 36
            assert terms["Zm"] < 2 ** 17 and terms["Gm"] < 2 ** 17 and abs(terms["D"]) < 2 ** 35

            want = expected_terms(z[index], h[index])
            assert want is not None
            for name, number in want.items():
                assert terms[name] == number, (trial, symbol, name)
            assert 2 ** 15 <= terms["Dn"] < 2 ** 16 and 2 ** 15 <= terms["Gn"] < 2 ** 16
            assert 2 ** 15 <= terms["q"] < 2 ** 18 and 2 ** 15 <= terms["m"] < 2 ** 16 and 0 <= terms["e"] < 256
            assert terms["word"] == (terms["e"] << 16) | terms["m"]
            assert result.noise[symbol] == max(terms["word"], fixed.short_word(0x760))
            seen += 1
    assert seen > 100


def test_estimate_matches_the_floating_point_ratio():
    rng = np.random.default_rng(13)
    for trial in range(200):
        count = (16, 32)[trial % 2]
        h = rng.integers(-2 ** 17, 2 ** 17, (count, 2)) >> int(rng.integers(0, 16))
        z = (h >> 3) + rng.integers(-40, 41, (count, 2))
        terms = fixed.noise_terms(z, h)
        if terms["word"] == 0:
            continue
        zc = z[:, 0] + 1j * z[:, 1]
        hc = h[:, 0] + 1j * h[:, 1]
        G = np.sum(np.abs(hc) ** 2)
        E = np.sum(np.abs(zc) ** 2) - np.abs(np.sum(zc * np.conj(hc))) ** 2 / G
        exact = 64 * E / G * count / (count - 1)
        # the shifts keep about 17 bits of Zm Gm, so D loses precision where E is small
        tolerance = 0.02 + 2.0 ** (20 - terms["D"].bit_length())
        assert abs(value(terms["word"]) / exact - 1) < tolerance, (trial, terms)


# floor

def test_noise_free_stimulus_gives_the_floor():
    for pattern in PATTERNS:
        desc = vectors.pattern_descriptor(pattern, 0, SLOT, CELL_ID)
        if not desc.ptrs_symbols:
            continue
        rng = np.random.default_rng(14)
        grid, _ = vectors.transmit(desc, rng, CELL_ID, [])
        received = channel.Channel(300.0, frequency_offset=0.0, phase_noise=False).apply(grid, SLOT, rng)
        y = channel.quantize(received, channel.agc_scale(300.0))
        result = fixed.process_slot(y, desc)
        floor = fixed.short_word(0x760)
        assert result.noise.tolist() == [floor] * 14 and not result.noise_default
        for symbol, terms in result.debug["noise_terms"].items():
            assert terms["word"] < floor


def test_no_channel_gives_the_floor():
    desc, y = stimulus(BASE, 10.0, 15)
    y = y.copy()
    y[desc.dmrs_symbols] = 0
    result = fixed.process_slot(y, desc, noise_control=0x08000A53 | ENABLE)
    floor = fixed.short_word(0xA53)
    for terms in result.debug["noise_terms"].values():
        assert terms["G"] == 0 and terms["Z"] > 0 and terms["word"] == 0
    assert result.noise.tolist() == [floor] * 14
    assert fixed.noise_terms(np.zeros((32, 2), dtype=np.int64), np.zeros((32, 2), dtype=np.int64))["word"] == 0


def test_residual_at_or_below_zero_gives_the_floor():
    # z equal to H with G below 2**14 keeps the shift at 3, so only Gm is cut and D <= 0
    rng = np.random.default_rng(16)
    outcomes = set()
    for trial in range(64):
        h = rng.integers(-20, 21, (16, 2))
        terms = fixed.noise_terms(h, h)
        assert terms["s"] == 3 and terms["D"] <= 0 and terms["word"] == 0
        outcomes.add(terms["D"] == 0)
    assert outcomes == {True, False}


def test_floor_takes_over_below_it():
    desc, y = stimulus(BASE, 30.0, 17)
    free = fixed.process_slot(y, desc, noise_control=QUIET_FLOOR)
    words = sorted(free.noise.tolist())
    middle = words[7]
    code = ((middle >> 16) << 4) | (((middle & 0xFFFF) - 2 ** 15) >> 11)
    floored = fixed.process_slot(y, desc, noise_control=code)
    floor = fixed.short_word(code)
    assert floor <= middle
    for own, got in zip(free.noise.tolist(), floored.noise.tolist()):
        assert got == max(own, floor)
    assert min(floored.noise) == floor < max(floored.noise)


# soft-bit scale

def test_short_form():
    assert fixed.short_word(0x760) == (118 << 16) | 2 ** 15 and value(fixed.short_word(0x760)) == 2.0 ** -10
    assert fixed.short_word(0x800) == fixed.NOISE_ONE and value(fixed.NOISE_ONE) == 1.0
    assert fixed.short_word(0x7FF) == (127 << 16) | (2 ** 15 + 15 * 2 ** 11)
    assert fixed.noise_fields(fixed.NOISE_CONTROL_RESET) == (fixed.short_word(0x760), fixed.NOISE_ONE, False)
    assert fixed.noise_fields(0x8ABC0123)[2] and fixed.noise_fields(0x7FFFFFFF)[2] is False


def test_gain_table():
    assert tables.RG.tolist() == [math.floor(32768 / (64 + j) + 0.5) for j in range(64)]
    assert tables.RG[0] == 512 and tables.RG[63] == 258


def test_scale_of_unit_noise_is_the_release_scale():
    for uci_scale in (0, 1, 32, 255):
        assert fixed.soft_scale([fixed.NOISE_ONE], uci_scale, True).tolist() == [256 * uci_scale]
        assert fixed.soft_scale([fixed.NOISE_ONE + 0x123], uci_scale, False).tolist() == [256 * uci_scale]


def test_scale_follows_the_inverse_noise():
    uci_scale = 32
    for e in range(112, 150):
        for m in range(2 ** 15, 2 ** 16, 509):
            word = (e << 16) | m
            got = int(fixed.soft_scale([word], uci_scale, True)[0])
            exact = 256 * uci_scale / value(word)
            if exact >= fixed.SCALE_LIMIT + 1:
                assert got == fixed.SCALE_LIMIT
                continue
            # the table takes the lower edge of the bin, up to 1.6% high, and rounds to 0.2%
            assert exact * 0.998 - 1 <= got <= exact * 1.018
    assert fixed.soft_scale([2 ** 15], 1, True)[0] == fixed.SCALE_LIMIT
    with pytest.raises(ValueError):
        fixed.soft_scale([0x7F7FFF], 32, True)


def test_soft_bits_take_the_scale_of_their_symbol():
    # S reaches its limit at v = uci_scale / 512, so small scales and SNRs keep it apart between symbols
    for trial, rng, desc, y in random_slots(18, len(PATTERNS), 0.0, 12.0):
        uci_scale = int(rng.integers(1, 5))
        result = fixed.process_slot(y, desc, uci_scale=uci_scale, noise_control=fixed.NOISE_CONTROL_RESET | ENABLE)
        assert result.scale.tolist() == fixed.soft_scale(result.noise, uci_scale, True).tolist()
        assert result.scale.max() < fixed.SCALE_LIMIT
        if len(desc.ptrs_symbols) > 1:
            assert len(set(result.scale[desc.ptrs_symbols].tolist())) > 1
        for key, code in (("ack", ACK), ("csi1", CSI1), ("csi2", CSI2)):
            s, k = np.nonzero(result.classes == code)
            D = fixed.distances(result.x[s, k, 0], result.x[s, k, 1], result.qm)
            expected = [int(fixed.sat(fixed.rshr(int(d) * int(result.scale[symbol]), 16), 127))
                        for symbol, row in zip(s, D) for d in row]
            assert result.soft[key].tolist() == expected
        for size in range(4):
            s, k = np.nonzero((result.sizes >> size) & 1)
            D = fixed.distances(result.x[s, k, 0], result.x[s, k, 1], result.qm)
            assert np.array_equal(part2.soft_bits(result, size),
                                  fixed.sat(fixed.rshr(D * result.scale[s][:, None], 16), 127).reshape(-1))
