import math

import numpy as np
import pytest

from pusch import channel

STATED_RMS_DEGREES = 2.94


def _flat():
    return channel.Multipath(delays=(0,), powers_db=(0.0,))


def test_slot_length():
    assert channel.slot_samples(1) == 15344
    assert sum(channel.slot_samples(slot) for slot in range(4)) == 61440
    assert channel.SAMPLE_RATE == 122.88e6


def test_ofdm_round_trip():
    rng = np.random.default_rng(1)
    grid = rng.standard_normal((14, 768)) + 1j * rng.standard_normal((14, 768))
    for slot in (0, 1):
        assert np.allclose(channel.demodulate(channel.modulate(grid, slot), slot), grid, atol=1e-9)


def test_noiseless_flat_channel_is_transparent():
    rng = np.random.default_rng(2)
    grid = np.exp(2j * math.pi * rng.random((14, 768)))
    link = channel.Channel(300.0, frequency_offset=0.0, phase_noise=False, multipath=_flat())
    received = link.apply(grid, 3, rng, taps=np.array([1.0 + 0j]))
    assert np.allclose(received / grid, (received / grid)[0, 0], atol=1e-9)


@pytest.mark.parametrize("snr_db", [-5.0, 0.0, 10.0, 30.0])
def test_noise_power_matches_snr(snr_db):
    rng = np.random.default_rng(3)
    link = channel.Channel(snr_db, phase_noise=False, frequency_offset=0.0)
    noise = np.concatenate([link.apply(np.zeros((14, 768)), slot, rng).reshape(-1) for slot in range(8)])
    measured = 10 * math.log10(np.mean(np.abs(noise) ** 2))
    assert measured == pytest.approx(-snr_db, abs=0.05)


def test_signal_power_is_unity():
    rng = np.random.default_rng(4)
    link = channel.Channel(300.0)
    power = []
    for slot in range(40):
        grid = np.exp(2j * math.pi * rng.random((14, 768)))
        power.append(np.mean(np.abs(link.apply(grid, slot, rng)) ** 2))
    assert np.mean(power) == pytest.approx(1.0, abs=0.03)


def test_stated_phase_noise_rms():
    assert channel.PhaseNoise().rms_degrees() == pytest.approx(STATED_RMS_DEGREES, abs=0.01)


def test_generated_phase_noise_rms():
    rng = np.random.default_rng(5)
    model = channel.PhaseNoise()
    phases = np.stack([model.generate(15344, rng) for _ in range(300)])
    phases -= phases.mean()
    measured = math.degrees(math.sqrt(np.mean(phases ** 2)))
    assert measured == pytest.approx(STATED_RMS_DEGREES, rel=0.05)


def test_generated_phase_noise_spectrum():
    rng = np.random.default_rng(6)
    model = channel.PhaseNoise()
    block = 1 << 15
    spectra = []
    for _ in range(200):
        phase = model.generate(block, rng, block=block)
        spectra.append(np.abs(np.fft.rfft(phase)) ** 2 / (block * channel.SAMPLE_RATE))
    density = np.mean(spectra, axis=0)
    frequency = np.fft.rfftfreq(block, 1.0 / channel.SAMPLE_RATE)
    for low, high in ((50e3, 500e3), (2e6, 5e6), (10e6, 30e6)):
        band = (frequency >= low) & (frequency < high)
        # a one-sided periodogram of a real process carries both sidebands
        measured = 2 * density[band].sum()
        stated = 2 * model.ssb(frequency[band]).sum()
        assert 10 * math.log10(measured / stated) == pytest.approx(0.0, abs=0.3)


def test_multipath_is_mildly_selective():
    rng = np.random.default_rng(7)
    model = channel.Multipath()
    for _ in range(20):
        taps = model.draw(rng)
        assert np.sum(np.abs(taps) ** 2) == pytest.approx(1.0)
        response = np.abs(channel.Multipath.response(taps))
        assert response.max() < 1.20 and response.min() > 0.75


def test_quantizer():
    grid = np.array([[0.5 + 0.25j, 10.0 - 10.0j, -0.001 + 0j]])
    out = channel.quantize(grid, 512.0)
    assert out.tolist() == [[[256, 128], [2047, -2047], [-1, 0]]]
    assert channel.agc_scale(300.0) == pytest.approx(512.0)
    assert channel.agc_scale(0.0) == pytest.approx(512.0 / math.sqrt(2))


def test_quantized_level_and_clipping():
    rng = np.random.default_rng(8)
    link = channel.Channel(30.0)
    grid = (rng.choice([-3, -1, 1, 3], (14, 768)) + 1j * rng.choice([-3, -1, 1, 3], (14, 768))) / math.sqrt(10)
    y = channel.quantize(link.apply(grid, 2, rng), channel.agc_scale(30.0))
    rms = math.sqrt(np.mean(np.sum(y.astype(float) ** 2, axis=-1)))
    assert rms == pytest.approx(512.0, rel=0.1)
    assert np.abs(y).max() < 2047


def _symbol_noise_db(link, rng, slots):
    power = np.zeros(14)
    for slot in range(slots):
        power += np.mean(np.abs(link.apply(np.zeros((14, 768)), slot, rng)) ** 2, axis=1)
    return 10 * np.log10(power / slots)


def test_symbol_noise_pattern():
    offsets = np.linspace(-6.0, 6.0, 14)
    link = channel.Channel(3.0, phase_noise=False, frequency_offset=0.0, snr_offsets_db=offsets)
    measured = _symbol_noise_db(link, np.random.default_rng(9), 8)
    assert np.allclose(measured, -(3.0 + offsets), atol=0.15)


def test_symbol_noise_spread():
    link = channel.Channel(0.0, phase_noise=False, frequency_offset=0.0, snr_spread_db=6.0)
    rng = np.random.default_rng(10)
    slots = np.stack([_symbol_noise_db(link, rng, 1) for _ in range(40)])
    # one slot of 768 REs measures a symbol's power to about 0.16 dB
    assert np.all(np.abs(slots) < 6.5)
    assert np.std(slots) == pytest.approx(6.0 / math.sqrt(3), abs=0.4)
    assert np.std(slots, axis=1).min() > 1.5
    assert np.abs(np.diff(slots, axis=0)).max() > 6.0


def test_symbol_noise_is_seeded():
    grid = np.exp(2j * math.pi * np.random.default_rng(11).random((14, 768)))
    link = channel.Channel(2.0, snr_spread_db=6.0)
    first = link.apply(grid, 1, np.random.default_rng(12))
    assert np.array_equal(first, link.apply(grid, 1, np.random.default_rng(12)))
    assert not np.array_equal(first, link.apply(grid, 1, np.random.default_rng(13)))


def test_constant_noise_keeps_the_random_stream():
    grid = np.exp(2j * math.pi * np.random.default_rng(14).random((14, 768)))
    plain = channel.Channel(1.0).apply(grid, 1, np.random.default_rng(15))
    flat = channel.Channel(1.0, snr_offsets_db=np.zeros(14)).apply(grid, 1, np.random.default_rng(15))
    assert np.array_equal(plain, flat)


def test_symbol_noise_arguments():
    with pytest.raises(ValueError):
        channel.Channel(0.0, snr_spread_db=-1.0)
    with pytest.raises(ValueError):
        channel.Channel(0.0, snr_offsets_db=np.zeros(13))
