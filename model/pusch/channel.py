import math

import numpy as np

SUBCARRIER_SPACING = 120e3
FFT_SIZE = 1024
USED = 768
SYMBOLS = 14
SAMPLE_RATE = SUBCARRIER_SPACING * FFT_SIZE
CP = 72
CP_EXTRA = 64
SLOTS_PER_HALF_SUBFRAME = 4

RMS_LEVEL = 512.0
FULL_SCALE = 2047

BINS = (np.arange(USED) - USED // 2) % FFT_SIZE


def cyclic_prefixes(slot):
    # the first symbol of every half subframe carries 16 kappa more prefix, 64 samples at this rate
    extra = CP_EXTRA if slot % SLOTS_PER_HALF_SUBFRAME == 0 else 0
    return [CP + (extra if symbol == 0 else 0) for symbol in range(SYMBOLS)]


def slot_samples(slot):
    return sum(cyclic_prefixes(slot)) + SYMBOLS * FFT_SIZE


def modulate(grid, slot):
    grid = np.asarray(grid, dtype=np.complex128)
    spectrum = np.zeros((SYMBOLS, FFT_SIZE), dtype=np.complex128)
    spectrum[:, BINS] = grid
    body = np.fft.ifft(spectrum, axis=1) * math.sqrt(FFT_SIZE)
    return np.concatenate([np.concatenate([body[s, FFT_SIZE - cp:], body[s]])
                           for s, cp in enumerate(cyclic_prefixes(slot))])


def demodulate(samples, slot):
    out = np.empty((SYMBOLS, USED), dtype=np.complex128)
    start = 0
    for symbol, cp in enumerate(cyclic_prefixes(slot)):
        start += cp
        out[symbol] = (np.fft.fft(samples[start:start + FFT_SIZE]) / math.sqrt(FFT_SIZE))[BINS]
        start += FFT_SIZE
    return out


class PhaseNoise:
    # single-sideband pole-zero model L(f) = L0 (1 + (f/fz)^2) / ((1 + (f/fp1)^2) (1 + (f/fp2)^2)) + floor
    def __init__(self, plateau_dbc=-90.0, pole1=1.0e6, pole2=5.0e6, zero=30.0e6, floor_dbc=-150.0):
        self.plateau = 10.0 ** (plateau_dbc / 10.0)
        self.pole1 = pole1
        self.pole2 = pole2
        self.zero = zero
        self.floor = 10.0 ** (floor_dbc / 10.0)
        self._shaping = {}

    def ssb(self, frequency):
        f = np.abs(np.asarray(frequency, dtype=np.float64))
        shape = (1 + (f / self.zero) ** 2) / ((1 + (f / self.pole1) ** 2) * (1 + (f / self.pole2) ** 2))
        return self.plateau * shape + self.floor

    def variance(self, bandwidth=SAMPLE_RATE / 2, points=2_000_001):
        f = np.linspace(0.0, bandwidth, points)
        values = self.ssb(f)
        return 2.0 * float(np.sum((values[1:] + values[:-1]) * 0.5 * np.diff(f)))

    def rms_degrees(self):
        return math.degrees(math.sqrt(self.variance()))

    def shaping(self, block):
        if block not in self._shaping:
            frequency = np.fft.rfftfreq(block, 1.0 / SAMPLE_RATE)
            self._shaping[block] = np.sqrt(self.ssb(frequency) * SAMPLE_RATE)
        return self._shaping[block]

    def generate(self, count, rng, block=1 << 15):
        # a circular block longer than the slot, so offsets down to SAMPLE_RATE / block are kept
        while block < count:
            block *= 2
        white = rng.standard_normal(block)
        phase = np.fft.irfft(np.fft.rfft(white) * self.shaping(block), n=block)
        start = int(rng.integers(0, block - count + 1))
        return phase[start:start + count]


class Multipath:
    # beam-combined channel, a main path and one weaker echo inside the cyclic prefix
    def __init__(self, delays=(0, 7), powers_db=(0.0, -13.0)):
        self.delays = np.array(delays, dtype=np.int64)
        powers = 10.0 ** (np.array(powers_db) / 10.0)
        self.amplitudes = np.sqrt(powers / powers.sum())

    def draw(self, rng):
        phases = rng.uniform(0.0, 2 * math.pi, self.delays.shape[0])
        taps = np.zeros(int(self.delays.max()) + 1, dtype=np.complex128)
        taps[self.delays] = self.amplitudes * np.exp(1j * phases)
        return taps

    @staticmethod
    def response(taps):
        spectrum = np.fft.fft(taps, FFT_SIZE)
        return spectrum[BINS]


class Channel:
    # snr_spread_db draws every symbol's SNR offset uniformly within +-spread in each slot, and
    # snr_offsets_db fixes the offsets of the 14 symbols, both in dB about the nominal snr_db
    def __init__(self, snr_db, frequency_offset=800.0, phase_noise=None, multipath=None, snr_spread_db=0.0,
                 snr_offsets_db=None):
        self.snr_db = snr_db
        self.frequency_offset = frequency_offset
        self.phase_noise = PhaseNoise() if phase_noise is None else phase_noise
        self.multipath = Multipath() if multipath is None else multipath
        self.snr_spread_db = float(snr_spread_db)
        self.snr_offsets_db = np.zeros(SYMBOLS) if snr_offsets_db is None else \
            np.asarray(snr_offsets_db, dtype=np.float64)
        if self.snr_spread_db < 0 or self.snr_offsets_db.shape != (SYMBOLS,):
            raise ValueError("the spread must be positive and the offsets one per symbol")

    def noise_variance(self):
        return 10.0 ** (-self.snr_db / 10.0)

    def symbol_offsets(self, rng):
        offsets = self.snr_offsets_db
        if self.snr_spread_db:
            offsets = offsets + rng.uniform(-self.snr_spread_db, self.snr_spread_db, SYMBOLS)
        return offsets

    def apply(self, grid, slot, rng, taps=None):
        transmitted = modulate(grid, slot)
        count = transmitted.shape[0]
        if taps is None:
            taps = self.multipath.draw(rng)
        received = np.convolve(transmitted, taps)[:count]

        n = np.arange(count)
        phase = 2 * math.pi * self.frequency_offset * n / SAMPLE_RATE + rng.uniform(0.0, 2 * math.pi)
        if self.phase_noise is not False:
            phase = phase + self.phase_noise.generate(count, rng)
        received = received * np.exp(1j * phase)

        # each symbol keeps one noise power over its prefix and its FFT window
        offsets = self.symbol_offsets(rng)
        lengths = [cp + FFT_SIZE for cp in cyclic_prefixes(slot)]
        sigma = np.repeat(np.sqrt(self.noise_variance() * 10.0 ** (-offsets / 10.0) / 2.0), lengths)
        received = received + sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        return demodulate(received, slot)


def agc_scale(snr_db):
    # gain that brings the expected received power, signal and noise, to RMS_LEVEL
    return RMS_LEVEL / math.sqrt(1.0 + 10.0 ** (-snr_db / 10.0))


def quantize(grid, scale):
    scaled = np.asarray(grid) * scale
    out = np.stack([np.rint(scaled.real), np.rint(scaled.imag)], axis=-1)
    return np.clip(out, -FULL_SCALE, FULL_SCALE).astype(np.int64)
