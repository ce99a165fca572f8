import math

import numpy as np

from . import gold
from .classify import ACK, CSI1, CSI2, SUBCARRIERS, SYMBOLS, classify
from .fixed import GROUPS, NOISE_CONTROL_RESET, NOISE_ENABLE, SCALE_LIMIT, UNITY, SlotResult, short_word
from .tables import NOMINAL_SCALE

TURN = 65536.0

# exact decision thresholds of the unit-power constellations at the nominal scale
THRESHOLDS = {
    2: (),
    4: (2 * NOMINAL_SCALE / math.sqrt(10),),
    6: (4 * NOMINAL_SCALE / math.sqrt(42), 2 * NOMINAL_SCALE / math.sqrt(42)),
    8: (8 * NOMINAL_SCALE / math.sqrt(170), 4 * NOMINAL_SCALE / math.sqrt(170), 2 * NOMINAL_SCALE / math.sqrt(170)),
}


def _units(angle):
    return np.mod(np.asarray(angle) * TURN / (2 * math.pi), TURN)


def _pairs(z):
    return np.stack([z.real, z.imag], axis=-1)


def references(desc):
    ref = np.ones((4, SUBCARRIERS // 2), dtype=complex)
    for d in range(len(desc.dmrs_symbols)):
        c = gold.sequence(desc.dmrs_states[d], SUBCARRIERS).reshape(-1, 2).astype(np.float64)
        ref[d] = (1 - 2 * c[:, 0]) + 1j * (1 - 2 * c[:, 1])
    return ref


def estimate(y, desc, ref):
    symbols = desc.dmrs_symbols
    count = len(symbols)
    ls = y[symbols, desc.comb::2] * np.conj(ref[:count])
    group = ls[:, 0::2] + ls[:, 1::2]
    if desc.dmrs_boost:
        group = group / math.sqrt(2)
    padded = np.concatenate([group[:, :1], group, group[:, -1:]], axis=1)
    E = np.zeros((4, GROUPS), dtype=complex)
    E[:count] = padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:]
    C = (E * np.conj(E[0])).sum(axis=1)
    phi = np.angle(C)
    phi[0] = 0.0
    phi[count:] = 0.0
    C[count:] = 0.0
    return E, C, phi


def time_weights(desc, phi):
    positions = desc.dmrs_symbols
    last = len(positions) - 1
    index = np.zeros((SYMBOLS, 2), dtype=np.int64)
    weight = np.zeros((SYMBOLS, 2))
    W = np.zeros((SYMBOLS, 2), dtype=complex)
    for s in range(SYMBOLS):
        if s <= positions[0]:
            a = b = 0
            wb = 0.0
        elif s >= positions[last]:
            a = b = last
            wb = 0.0
        else:
            a = max(d for d in range(last + 1) if positions[d] <= s)
            b = a + 1
            wb = (s - positions[a]) / (positions[b] - positions[a])
        index[s] = (a, b)
        weight[s] = (1.0 - wb, wb)
        W[s, 0] = (1.0 - wb) * np.exp(-1j * phi[a])
        W[s, 1] = wb * np.exp(-1j * phi[b])
    return index, weight, W


def interpolate_frequency(Hg, comb):
    u = np.arange(SUBCARRIERS) - 1 - comb
    g0 = np.clip(u >> 2, 0, GROUPS - 1)
    g1 = np.minimum(g0 + 1, GROUPS - 1)
    f = np.where((u < 0) | (u >> 2 >= GROUPS - 1), 0, u & 3) / 4.0
    return (1 - f) * Hg[:, g0] + f * Hg[:, g1]


def common_phase(y, desc, ref, Hg, phi):
    sums = np.zeros(SYMBOLS, dtype=complex)
    measured = {}
    terms = {}
    symbols = desc.ptrs_symbols
    if symbols:
        k = np.arange(desc.ptrs_offset, SUBCARRIERS, desc.ptrs_spacing)
        z = y[symbols][:, k] * np.conj(ref[0, (k - desc.comb) >> 1])
        nearest = np.minimum(GROUPS - 1, (k + 1 - desc.comb) >> 2)
        hn = Hg[symbols][:, nearest]
        sums[symbols] = (z * np.conj(hn)).sum(axis=1)
        measured = dict(zip(symbols, np.angle(sums[symbols]).tolist()))
        terms = residuals(z, hn, sums[symbols], symbols)

    theta = np.zeros(SYMBOLS)
    dmrs = {s: d for d, s in enumerate(desc.dmrs_symbols)}
    current = 0.0
    for s in range(SYMBOLS):
        if s in dmrs:
            current = phi[dmrs[s]]
        elif s in measured:
            current = measured[s]
        theta[s] = current
    return theta, sums, terms


def residuals(z, hn, P, symbols):
    count = z.shape[1]
    Z = (np.abs(z) ** 2).sum(axis=1)
    G = (np.abs(hn) ** 2).sum(axis=1)
    divisor = np.where(G > 0, G, 1.0)
    E = np.where(G > 0, Z - np.abs(P) ** 2 / divisor, 0.0)
    v = 64 * E / divisor * count / (count - 1)
    return {s: {"Z": Z[i], "G": G[i], "Pr": P[i].real, "Pi": P[i].imag, "E": E[i], "v": v[i]}
            for i, s in enumerate(symbols)}


def word_value(word):
    word = np.asarray(word, dtype=np.int64)
    return (word & 0xFFFF) * 2.0 ** ((word >> 16) - 143)


def symbol_noise(terms, noise_control):
    floor = word_value(short_word(noise_control & 0xFFF))
    if not terms:
        return np.full(SYMBOLS, word_value(short_word((noise_control >> 16) & 0xFFF))), True

    # v is 0 for G of 0, so it takes the floor as a residual of 0 or below does
    own = {s: max(t["v"], floor) for s, t in terms.items()}
    noise = np.zeros(SYMBOLS)
    current = own[min(own)]
    for s in range(SYMBOLS):
        current = own.get(s, current)
        noise[s] = current
    return noise, False


def distances(xi, xq, qm):
    D = [xi, xq]
    thresholds = THRESHOLDS[qm]
    if thresholds:
        D += [thresholds[0] - np.abs(xi), thresholds[0] - np.abs(xq)]
        for t in thresholds[1:]:
            D += [t - np.abs(D[-2]), t - np.abs(D[-1])]
    return np.stack(D, axis=-1)


# The limits of the equalized value, the scale and a soft bit belong to the
# algorithm (the decoder sees clipped reliabilities either way); only the
# rounding is left out.
X_LIMIT = 2047.0
SOFT_LIMIT = 127.0


def symbol_scale(noise, uci_scale, noise_control):
    if not noise_control & NOISE_ENABLE:
        return np.full(SYMBOLS, 256.0 * uci_scale)
    return np.minimum(SCALE_LIMIT, 256.0 * uci_scale / noise)


def scaled(x, s, k, qm, scale):
    D = distances(x[s, k, 0], x[s, k, 1], qm)
    return np.clip(D * scale[s, None] / 65536.0, -SOFT_LIMIT, SOFT_LIMIT).reshape(-1)


def soft_bits(x, classes, code, qm, scale):
    s, k = np.nonzero(classes == code)
    return scaled(x, s, k, qm, scale)


def part2_soft(result, size):
    s, k = np.nonzero((result.sizes >> size) & 1)
    return scaled(result.x, s, k, result.qm, result.scale)


def process_slot(y, desc, uci_scale=32, noise_control=NOISE_CONTROL_RESET):
    y = np.asarray(y, dtype=complex)
    if y.shape != (SYMBOLS, SUBCARRIERS):
        raise ValueError("y must be [14, 768] complex")
    if not desc.dmrs_symbols:
        raise ValueError("descriptor without DM-RS")
    classes, counts, malformed = info = classify(desc)

    ref = references(desc)
    E, C, phi = estimate(y, desc, ref)
    index, weight, W = time_weights(desc, phi)
    Hg = W[:, 0, None] * E[index[:, 0]] + W[:, 1, None] * E[index[:, 1]]
    H = interpolate_frequency(Hg, desc.comb)
    theta, ptrs_sums, terms = common_phase(y, desc, ref, Hg, phi)
    noise, noise_default = symbol_noise(terms, noise_control)
    scale = symbol_scale(noise, uci_scale, noise_control)
    yr = y * np.exp(-1j * theta)[:, None]
    power = np.abs(H) ** 2
    x = np.where(power > 0, 2.0 ** 13 * yr * np.conj(H) / np.where(power > 0, power, 1.0), 0)
    x = np.clip(_pairs(x), -X_LIMIT, X_LIMIT)

    qm = desc.qm
    soft = {
        "ack": soft_bits(x, classes, ACK, qm, scale),
        "csi1": soft_bits(x, classes, CSI1, qm, scale),
        "csi2": soft_bits(x, classes, CSI2, qm, scale),
    }
    debug = {
        "E": _pairs(E), "C": _pairs(C), "phi": _units(phi), "index": index, "weight": weight * UNITY,
        "W": _pairs(W * UNITY), "Hg": _pairs(Hg), "ptrs_sums": _pairs(ptrs_sums), "theta": _units(theta),
        "yr": _pairs(yr), "ref0": ((1 - np.stack([ref[0].real, ref[0].imag], axis=-1)) / 2).astype(np.uint8),
        "H": _pairs(H), "uci_scale": uci_scale, "noise_control": noise_control, "noise_terms": terms,
    }
    return SlotResult(classes=classes, counts=counts, x=x, soft=soft, debug=debug,
                      malformed=malformed, sizes=info.sizes, qm=qm,
                      noise=noise, noise_default=noise_default, scale=scale)
