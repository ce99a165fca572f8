import math

import numpy as np
import pytest

from pusch import channel, fixed, vectors

CELL_ID = 101
SLOT = 1
SLOTS = 100

# the error-rate run's slot (16QAM, DM-RS on 2 and 11, PT-RS on the 12 other symbols), and its DM-RS 3 dB above
# the data with the other comb empty, over the SNR range of that run and up to 30 dB
PATTERN = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "typea_position": 2,
           "comb": 0, "data_on_dmrs": 1, "modulation": "16QAM", "ptrs_time_density": 1,
           "ptrs_frequency_density": 24, "ack_res": 6, "csi1_res": 0, "csi2_res": []}
BOOSTED = {"data_on_dmrs": 0, "dmrs_power_db": 3}
SNRS_DB = (-3.0, 0.0, 4.0, 10.0, 20.0, 30.0)
COUNTS = {32: 24, 16: 48}
POWERS_DB = (0, 3)
CHANNELS = {"flat": ((0,), (0.0,)), "two-path": None}

# The nearest-group estimate misses the slope of the echo's response across its 12 subcarriers, some 35 dB
# down, which adds about 0.35 dB at 30 dB on the two-path channel.
BIAS_LIMIT_DB = {"flat": (-1.0, 1.0), "two-path": (-1.0, 1.5)}
PREDICTION_LIMIT_DB = 0.25
SPREAD_BELOW_DB = 0.1
SPREAD_ABOVE_DB = 0.3
OFFSET_LIMIT_DB = 0.2

# noise power of a smoothed estimate E against its signal power 128, per unit noise variance of y
ESTIMATE_NOISE = {0: 24 / 128, 3: 12 / 128}


def digamma(x):
    total = 0.0
    while x < 8:
        total -= 1 / x
        x += 1
    return total + math.log(x) - 1 / (2 * x) - 1 / (12 * x ** 2) + 1 / (120 * x ** 4) - 1 / (252 * x ** 6)


def trigamma(x):
    total = 0.0
    while x < 8:
        total += 1 / x ** 2
        x += 1
    return total + 1 / x + 1 / (2 * x ** 2) + 1 / (6 * x ** 3) - 1 / (30 * x ** 5) + 1 / (42 * x ** 7)


DB = 10 / math.log(10)


def theory_spread(count):
    # the fitted residual of N complex REs is chi-square with 2 (N - 1) degrees of freedom
    return DB * math.sqrt(trigamma(count - 1))


def predicted_bias(count, power, weights, variance):
    # To first order the estimate's own noise beta sigma^2 adds to the fitted residual and to G, and the
    # mean of a logarithm of a chi-square variable lies below the logarithm of its mean.
    beta = ESTIMATE_NOISE[power] * float((weights ** 2).sum())
    ratio = (1 + beta / (1 + beta * variance)) / (1 + beta * variance)
    return DB * (math.log(ratio) + digamma(count - 1) - math.log(count - 1))


def value(word):
    return (word & 0xFFFF) * 2.0 ** ((word >> 16) - 143)


def measure(kind, snr_db, count, power):
    pattern = dict(PATTERN, ptrs_frequency_density=COUNTS[count], **(BOOSTED if power else {}))
    desc = vectors.pattern_descriptor(pattern, 0, SLOT, CELL_ID)
    paths = CHANNELS[kind]
    medium = channel.Channel(snr_db, frequency_offset=0.0, phase_noise=False,
                             multipath=channel.Multipath(*paths) if paths else None)
    rng = np.random.default_rng([21, count, power, int(snr_db * 10) + 100, len(kind)])
    variance = 10 ** (-snr_db / 10)
    errors = []
    predicted = []
    for _ in range(SLOTS):
        grid, _ = vectors.transmit(desc, rng, CELL_ID, [])
        y = channel.quantize(medium.apply(grid, SLOT, rng), channel.agc_scale(snr_db))
        result = fixed.process_slot(y, desc, noise_control=0x08000000)
        weights = result.debug["weight"] / fixed.UNITY
        for symbol in result.debug["noise_terms"]:
            errors.append(DB * math.log(value(int(result.noise[symbol])) / variance))
            predicted.append(predicted_bias(count, power, weights[symbol], variance))
    errors = np.array(errors)
    return {"kind": kind, "snr": snr_db, "count": count, "power": power, "symbols": errors.size,
            "bias": float(errors.mean()), "spread": float(errors.std()), "predicted": float(np.mean(predicted)),
            "error": float(errors.std() / math.sqrt(errors.size)), "theory": theory_spread(count)}


def table(rows):
    lines = ["channel   SNR dB  N  DM-RS dB  symbols  bias dB  (bound)        predicted  spread dB  (bound)",
             "--------  ------  --  --------  -------  -------  -------------  ---------  ---------  -------------"]
    for r in rows:
        low, high = BIAS_LIMIT_DB[r["kind"]]
        lines.append(f"{r['kind']:8s}  {r['snr']:6.1f}  {r['count']:2d}  {r['power']:8d}  {r['symbols']:7d}  "
                     f"{r['bias']:+7.2f}  ({low:+.1f}, {high:+.1f})  {r['predicted']:+9.2f}  {r['spread']:9.2f}  "
                     f"({r['theory'] - SPREAD_BELOW_DB:.2f}, {r['theory'] + SPREAD_ABOVE_DB:.2f})")
    lines.append("")
    lines.append("channel   SNR dB  N  offset changes the bias by  after the predicted change  (bound)")
    for kind, snr_db, count, raw, corrected in offset_changes(rows):
        lines.append(f"{kind:8s}  {snr_db:6.1f}  {count:2d}  {raw:+26.2f}  {corrected:+26.2f}  (±{OFFSET_LIMIT_DB:.1f})")
    return "\n".join(lines)


def pick(rows, kind, snr_db, count, power):
    return next(r for r in rows if (r["kind"], r["snr"], r["count"], r["power"]) == (kind, snr_db, count, power))


@pytest.fixture(scope="module")
def rows():
    found = [measure(kind, snr_db, count, power)
             for kind in CHANNELS for snr_db in SNRS_DB for count in COUNTS for power in POWERS_DB]
    print("\n" + table(found))
    return found


def test_figures_are_stable(rows):
    for r in rows:
        assert r["symbols"] == SLOTS * 12
        assert 2 * r["error"] < 0.1, r


def test_bias(rows):
    for r in rows:
        low, high = BIAS_LIMIT_DB[r["kind"]]
        assert low <= r["bias"] <= high, r


def test_bias_follows_the_estimate_noise(rows):
    for r in rows:
        if r["kind"] == "flat":
            assert abs(r["bias"] - r["predicted"]) <= PREDICTION_LIMIT_DB, r


def test_spread(rows):
    for r in rows:
        assert r["theory"] - SPREAD_BELOW_DB <= r["spread"] <= r["theory"] + SPREAD_ABOVE_DB, r


def offset_changes(rows):
    changes = []
    for kind in CHANNELS:
        for snr_db in SNRS_DB:
            for count in COUNTS:
                plain, boosted = (pick(rows, kind, snr_db, count, power) for power in POWERS_DB)
                raw = boosted["bias"] - plain["bias"]
                changes.append((kind, snr_db, count, raw, raw - (boosted["predicted"] - plain["predicted"])))
    return changes


def test_offset_enters_only_through_the_estimate_noise(rows):
    for change in offset_changes(rows):
        assert abs(change[4]) <= OFFSET_LIMIT_DB, change


@pytest.mark.xfail(strict=True, reason="the 3 dB DM-RS halves the noise of the channel estimate, which enters the "
                                       "fitted residual and G, so the bias moves by up to 0.3 dB as predicted")
def test_offset_changes_the_bias_by_at_most_0_2_db(rows):
    for change in offset_changes(rows):
        assert abs(change[3]) <= OFFSET_LIMIT_DB, change


if __name__ == "__main__":
    print(table([measure(kind, snr_db, count, power)
                 for kind in CHANNELS for snr_db in SNRS_DB for count in COUNTS for power in POWERS_DB]))
