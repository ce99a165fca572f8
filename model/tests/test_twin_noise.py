import numpy as np
import pytest

from pusch import channel, fixed, twin, vectors
from pusch.classify import ACK

CELL_ID = 101
SLOT = 1
GAIN = 0.8 * np.exp(0.4j)
ENABLE = fixed.NOISE_ENABLE
RESET = fixed.NOISE_CONTROL_RESET

PATTERN = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "typea_position": 2,
           "comb": 0, "data_on_dmrs": 1, "modulation": "16QAM", "ptrs_time_density": 1,
           "ptrs_frequency_density": 24, "ack_res": 24, "csi1_res": 0, "csi2_res": []}


def received(snr_db, power_db=0, spacing=24, density=1, seed=1, ptrs_mask=None):
    pattern = dict(PATTERN, ptrs_frequency_density=spacing, ptrs_time_density=density)
    if power_db:
        pattern.update(data_on_dmrs=0, dmrs_power_db=power_db)
    desc = vectors.pattern_descriptor(pattern, 0, SLOT, CELL_ID)
    if ptrs_mask is not None:
        desc.ptrs_mask = ptrs_mask
    rng = np.random.default_rng(seed)
    grid, _ = vectors.transmit(desc, rng, CELL_ID, [])
    sigma = np.sqrt(10.0 ** (-np.asarray(snr_db, dtype=float) / 10) / 2)
    if sigma.ndim:
        sigma = sigma[:, None]
    noise = sigma * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    return desc, GAIN * (grid + noise) * 512


def own_estimates(result):
    return {s: t["v"] for s, t in result.debug["noise_terms"].items()}


def test_short_form():
    for short, value in ((0x800, 1.0), (0x760, 2.0 ** -10), (0x80F, 1.9375), (0x7F8, 0.75)):
        assert twin.word_value(fixed.short_word(short)) == value


@pytest.mark.parametrize("count", [16, 32])
def test_fitted_residual(count):
    rng = np.random.default_rng(count)
    h = rng.standard_normal((1, count)) + 1j * rng.standard_normal((1, count))
    z = (0.3 - 0.7j) * h + 0.2 * (rng.standard_normal((1, count)) + 1j * rng.standard_normal((1, count)))
    terms = twin.residuals(z, h, (z * np.conj(h)).sum(axis=1), [5])[5]

    gain = np.linalg.lstsq(h.T, z.T, rcond=None)[0]
    residual = np.sum(np.abs(z.T - h.T @ gain) ** 2)
    G = np.sum(np.abs(h) ** 2)
    assert terms["E"] == pytest.approx(residual, rel=1e-9)
    assert terms["v"] == pytest.approx(64 * residual / G * count / (count - 1), rel=1e-9)


# bias and spread of the dB estimate against the true variance, over the SNR of the error-rate runs
@pytest.mark.parametrize("spacing, spread", [(24, 1.1), (48, 1.6)])
@pytest.mark.parametrize("power_db", [0, 3])
def test_estimate_against_true_noise(spacing, spread, power_db):
    for snr_db in (-3.0, 3.0, 9.0):
        error = []
        for seed in range(10):
            desc, y = received(snr_db, power_db, spacing, seed=seed)
            estimates = own_estimates(twin.process_slot(y, desc))
            assert len(estimates) == 12
            error += [10 * np.log10(v) + snr_db for v in estimates.values()]
        assert abs(np.mean(error)) < 1.0, snr_db
        assert np.std(error) < spread, snr_db


def test_hold_rule():
    snr = np.full(14, 6.0)
    snr[9] = -3.0
    desc, y = received(snr, ptrs_mask=(1 << 5) | (1 << 9))
    assert desc.ptrs_symbols == [5, 9]
    result = twin.process_slot(y, desc)
    own = own_estimates(result)
    assert own[9] > 4 * own[5]
    assert not result.noise_default
    assert np.array_equal(result.noise, [own[5]] * 9 + [own[9]] * 5)


@pytest.mark.parametrize("density", [2, 4])
def test_hold_at_time_density(density):
    desc, y = received(np.linspace(-3.0, 9.0, 14), density=density, seed=3)
    result = twin.process_slot(y, desc)
    own = own_estimates(result)
    symbols = desc.ptrs_symbols
    assert symbols[0] == 0 and len(symbols) < 12
    for s in range(14):
        assert result.noise[s] == own[max(p for p in symbols if p <= s)], s


def test_slot_without_ptrs():
    desc, y = received(3.0, ptrs_mask=0)
    for control, value in ((RESET, 1.0), (ENABLE | 0x07F80760, 0.75)):
        result = twin.process_slot(y, desc, noise_control=control)
        assert result.noise_default
        assert result.debug["noise_terms"] == {}
        assert np.all(result.noise == value)
    assert np.all(result.scale == 256 * 32 / 0.75)


@pytest.mark.parametrize("control, floor", [(RESET, 2.0 ** -10), (0x080007A0, 2.0 ** -6)])
def test_floor(control, floor):
    desc, y = received(300.0)
    result = twin.process_slot(y, desc, noise_control=control)
    assert max(own_estimates(result).values()) < floor
    assert np.all(result.noise == floor)

    zero = twin.process_slot(np.zeros_like(y), desc, noise_control=control)
    assert all(t["G"] == 0 for t in zero.debug["noise_terms"].values())
    assert np.all(zero.noise == floor)


def test_negative_residual_takes_the_floor():
    terms = {4: {"G": 1.0, "E": -1e-9, "v": -1e-9}, 7: {"G": 1.0, "E": 0.0, "v": 0.0}}
    noise, default = twin.symbol_noise(terms, 0x08000800)
    assert not default and np.all(noise == 1.0)


def ack_distances(result):
    s, k = np.nonzero(result.classes == ACK)
    return s, twin.distances(result.x[s, k, 0], result.x[s, k, 1], result.qm)


@pytest.mark.parametrize("uci_scale", [32, 100])
def test_soft_bits_scaled(uci_scale):
    desc, y = received(np.linspace(-2.0, 8.0, 14), seed=4)
    off = twin.process_slot(y, desc, uci_scale=uci_scale)
    on = twin.process_slot(y, desc, uci_scale=uci_scale, noise_control=ENABLE | RESET)
    assert np.array_equal(off.noise, on.noise)
    assert np.all(off.scale == 256 * uci_scale)

    s, D = ack_distances(on)
    expected_off = np.clip(D * uci_scale / 256, -127, 127).reshape(-1)
    expected_on = np.clip(D * uci_scale / (256 * on.noise[s, None]), -127, 127).reshape(-1)
    assert np.allclose(off.soft["ack"], expected_off)
    assert np.allclose(on.soft["ack"], expected_on)
    assert not np.allclose(on.soft["ack"], off.soft["ack"])


def test_scale_limit():
    desc, y = received(300.0)
    result = twin.process_slot(y, desc, noise_control=ENABLE | RESET)
    assert np.all(result.scale == fixed.SCALE_LIMIT)
    s, D = ack_distances(result)
    assert np.allclose(result.soft["ack"], np.clip(D * 131071 / 65536, -127, 127).reshape(-1))


def test_part2_soft_bits_scaled():
    pattern = dict(PATTERN, csi1_res=40, csi2_res=[800, 900])
    desc = vectors.pattern_descriptor(pattern, 0, SLOT, CELL_ID)
    rng = np.random.default_rng(6)
    grid, _ = vectors.transmit(desc, rng, CELL_ID, [])
    snr = np.linspace(0.0, 9.0, 14)[:, None]
    noise = np.sqrt(10.0 ** (-snr / 10) / 2) * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    result = twin.process_slot(GAIN * (grid + noise) * 512, desc, noise_control=ENABLE | RESET)
    for size in (0, 1):
        s, k = np.nonzero((result.sizes >> size) & 1)
        assert np.unique(s).size > 1
        D = twin.distances(result.x[s, k, 0], result.x[s, k, 1], result.qm)
        expected = np.clip(D * 32 / (256 * result.noise[s, None]), -127, 127).reshape(-1)
        assert np.allclose(twin.part2_soft(result, size), expected)


@pytest.mark.parametrize("spacing", [24, 48])
@pytest.mark.parametrize("power_db", [0, 3])
def test_twin_against_model(spacing, power_db):
    for snr_db in (-3.0, 3.0, 9.0, 20.0):
        desc, y = received(np.linspace(snr_db - 6, snr_db + 6, 14), power_db, spacing, seed=int(snr_db) + 50)
        quantized = channel.quantize(y, 1.0)
        model = fixed.process_slot(quantized, desc, noise_control=ENABLE | RESET)
        result = twin.process_slot(quantized[..., 0] + 1j * quantized[..., 1], desc, noise_control=ENABLE | RESET)
        assert np.allclose(twin.word_value(model.noise), result.noise, rtol=0.01), snr_db

        # RG[j] is 2^15 / m at the lower edge of the bin, so the model's scale is up to 1.6% high
        ratio = model.scale / result.scale
        assert np.all((ratio > 0.99) & (ratio < 1.027)), snr_db

        # the model's thresholds are rounded, which moves D by half a unit at most
        s, k = np.nonzero(model.classes == ACK)
        expected = twin.scaled(model.x, s, k, model.qm, model.scale.astype(float))
        bound = 0.5 + 0.5 * np.repeat(model.scale[s], model.qm) / 65536
        assert np.all(np.abs(model.soft["ack"] - expected) <= bound + 1e-9), snr_db
