from dataclasses import dataclass, field

import numpy as np

from . import gold
from .classify import ACK, CSI1, CSI2, SUBCARRIERS, SYMBOLS, classify
from .tables import ATAN, COS, RECIP, RG, SIN, SOFT_THRESHOLDS

GROUPS = 192
UNITY = 16384

# 181 / 256 for 1/sqrt(2), 0.011% low, for a DM-RS sent 3 dB above the data
BOOST_SCALE = 181
BOOST_SHIFT = 8

NOISE_CONTROL_RESET = 0x08000760
NOISE_ENABLE = 1 << 31
NOISE_ONE = (128 << 16) | (1 << 15)
NOISE_TERMS = ("Z", "G", "Pr", "Pi", "s", "Zm", "Gm", "D", "nd", "ng", "Dn", "Gn", "Gc", "q", "k", "e", "m", "word")
SCALE_LIMIT = 131071


@dataclass
class SlotResult:
    classes: np.ndarray
    counts: np.ndarray
    x: np.ndarray
    soft: dict
    debug: dict = field(default_factory=dict)
    malformed: bool = False
    sizes: np.ndarray = None
    qm: int = 2
    noise: np.ndarray = None
    noise_default: bool = False
    scale: np.ndarray = None


def rshr(v, n):
    v = np.asarray(v, dtype=np.int64)
    if np.isscalar(n) or np.ndim(n) == 0:
        n = int(n)
        if n > 0:
            return (v + (1 << (n - 1))) >> n
        return v << -n if n < 0 else v
    n = np.asarray(n, dtype=np.int64)
    up = np.maximum(n, 0)
    half = np.where(up > 0, np.left_shift(1, np.maximum(up - 1, 0)), 0)
    return np.left_shift(np.right_shift(v + half, up), np.maximum(-n, 0))


def sat(v, m):
    return np.clip(v, -m, m)


def bitlen(v):
    v = np.asarray(v, dtype=np.int64)
    if np.any(v >= (1 << 52)):
        raise OverflowError("bitlen beyond 52 bits")
    return np.frexp(v.astype(np.float64))[1].astype(np.int64)


def _fits(v, bits, name):
    limit = 1 << (bits - 1)
    if v.size and (v.max() >= limit or v.min() < -limit):
        raise OverflowError(f"{name} exceeds {bits} bits")


def cordic_angle(x, y):
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    zero = (x == 0) & (y == 0)
    shift = np.maximum(0, bitlen(np.maximum(np.abs(x), np.abs(y))) - 20)
    x = x >> shift
    y = y >> shift

    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 32768, 0).astype(np.int64)

    for i in range(16):
        up = y >= 0
        xs = x >> i
        ys = y >> i
        x, y = np.where(up, x + ys, x - ys), np.where(up, y - xs, y + xs)
        z = np.where(up, z + ATAN[i], z - ATAN[i])
    return np.where(zero, 0, z % 65536)


def rotation_index(theta):
    return ((np.asarray(theta, dtype=np.int64) + 32) >> 6) % 1024


def references(desc):
    ref = np.ones((4, SUBCARRIERS // 2, 2), dtype=np.int64)
    bits = np.zeros((4, SUBCARRIERS // 2, 2), dtype=np.uint8)
    for d in range(len(desc.dmrs_symbols)):
        bits[d] = gold.sequence(desc.dmrs_states[d], SUBCARRIERS).reshape(-1, 2)
        ref[d] = 1 - 2 * bits[d].astype(np.int64)
    return ref, bits


def estimate(y, desc, ref):
    symbols = desc.dmrs_symbols
    count = len(symbols)
    pilots = y[symbols, desc.comb::2, :]
    a = ref[:count, :, 0]
    b = ref[:count, :, 1]
    yi = pilots[..., 0]
    yq = pilots[..., 1]
    ls = np.stack([yi * a + yq * b, yq * a - yi * b], axis=-1)
    _fits(ls, 14, "LS")

    group = ls[:, 0::2] + ls[:, 1::2]
    _fits(group, 15, "G")
    if desc.dmrs_boost:
        group = rshr(group * BOOST_SCALE, BOOST_SHIFT)
    padded = np.concatenate([group[:, :1], group, group[:, -1:]], axis=1)
    smooth = padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:]
    _fits(smooth, 17, "E")
    E = np.zeros((4, GROUPS, 2), dtype=np.int64)
    E[:count] = smooth

    # phase of each DM-RS symbol against the first
    er, ei = E[..., 0], E[..., 1]
    C = np.zeros((4, 2), dtype=np.int64)
    C[:, 0] = (er * er[0] + ei * ei[0]).sum(axis=1)
    C[:, 1] = (ei * er[0] - er * ei[0]).sum(axis=1)
    phi = cordic_angle(C[:, 0], C[:, 1])
    phi[0] = 0
    phi[count:] = 0
    C[count:] = 0
    return E, C, phi


def time_weights(desc, phi):
    positions = desc.dmrs_symbols
    last = len(positions) - 1
    index = np.zeros((SYMBOLS, 2), dtype=np.int64)
    weight = np.zeros((SYMBOLS, 2), dtype=np.int64)
    W = np.zeros((SYMBOLS, 2, 2), dtype=np.int64)
    idx = rotation_index(phi)
    for s in range(SYMBOLS):
        if s <= positions[0]:
            a = b = 0
            wb = 0
        elif s >= positions[last]:
            a = b = last
            wb = 0
        else:
            a = max(d for d in range(last + 1) if positions[d] <= s)
            b = a + 1
            span = positions[b] - positions[a]
            wb = (UNITY * (s - positions[a]) + span // 2) // span
        wa = UNITY - wb
        index[s] = (a, b)
        weight[s] = (wa, wb)
        W[s, 0] = (rshr(wa * COS[idx[a]], 14), rshr(-wa * SIN[idx[a]], 14))
        if wb:
            W[s, 1] = (rshr(wb * COS[idx[b]], 14), rshr(-wb * SIN[idx[b]], 14))
    _fits(W, 16, "W")
    return index, weight, W


def interpolate_time(E, index, W):
    Ea = E[index[:, 0]]
    Eb = E[index[:, 1]]
    war, wai = W[:, 0, 0, None], W[:, 0, 1, None]
    wbr, wbi = W[:, 1, 0, None], W[:, 1, 1, None]
    re = war * Ea[..., 0] - wai * Ea[..., 1] + wbr * Eb[..., 0] - wbi * Eb[..., 1]
    im = war * Ea[..., 1] + wai * Ea[..., 0] + wbr * Eb[..., 1] + wbi * Eb[..., 0]
    Hg = rshr(np.stack([re, im], axis=-1), 14)
    _fits(Hg, 18, "H(s, g)")
    return Hg


def _frequency_taps(comb):
    u = np.arange(SUBCARRIERS) - 1 - comb
    g = np.clip(u >> 2, 0, GROUPS - 1)
    f = np.where((u < 0) | (u >> 2 >= GROUPS - 1), 0, u & 3)
    return g, np.minimum(g + 1, GROUPS - 1), f


_TAPS = {comb: _frequency_taps(comb) for comb in (0, 1)}


def interpolate_frequency(Hg, comb):
    g0, g1, f = _TAPS[comb]
    f = f[None, :, None]
    H = rshr((4 - f) * Hg[:, g0] + f * Hg[:, g1], 2)
    _fits(H, 18, "H(k)")
    return H


def ptrs_samples(y, desc, ref, Hg):
    # z(k) and the nearest-group estimate of every PT-RS RE, [symbol, N, 2]
    k = np.arange(desc.ptrs_offset, SUBCARRIERS, desc.ptrs_spacing)
    m = (k - desc.comb) >> 1
    a = ref[0, m, 0]
    b = ref[0, m, 1]
    nearest = np.minimum(GROUPS - 1, (k + 1 - desc.comb) >> 2)
    yp = y[desc.ptrs_symbols][:, k, :]
    z = np.stack([yp[..., 0] * a + yp[..., 1] * b, yp[..., 1] * a - yp[..., 0] * b], axis=-1)
    return z, Hg[desc.ptrs_symbols][:, nearest, :]


def correlate(z, h):
    zr, zi = z[..., 0], z[..., 1]
    hr, hi = h[..., 0], h[..., 1]
    return np.stack([(zr * hr + zi * hi).sum(axis=-1), (zi * hr - zr * hi).sum(axis=-1)], axis=-1)


def common_phase(y, desc, ref, Hg, phi):
    sums = np.zeros((SYMBOLS, 2), dtype=np.int64)
    theta_ptrs = {}
    symbols = desc.ptrs_symbols
    if symbols:
        sums[symbols] = correlate(*ptrs_samples(y, desc, ref, Hg))
        angles = cordic_angle(sums[symbols, 0], sums[symbols, 1])
        theta_ptrs = dict(zip(symbols, angles.tolist()))

    theta = np.zeros(SYMBOLS, dtype=np.int64)
    dmrs = {s: d for d, s in enumerate(desc.dmrs_symbols)}
    current = 0
    for s in range(SYMBOLS):
        if s in dmrs:
            current = int(phi[dmrs[s]])
        elif s in theta_ptrs:
            current = theta_ptrs[s]
        theta[s] = current
    return theta, sums


def short_word(code):
    # 12-bit short form of NOISE_CONTROL, e in bits 11:4 and f in bits 3:0
    return ((code >> 4) & 0xFF) << 16 | ((1 << 15) + ((code & 0xF) << 11))


def noise_fields(noise_control):
    return (short_word(noise_control & 0xFFF), short_word((noise_control >> 16) & 0xFFF),
            bool(noise_control & NOISE_ENABLE))


def _to16(v):
    n = v.bit_length()
    return v >> (n - 16) if n >= 16 else v << (16 - n)


def noise_terms(z, h):
    # one PT-RS symbol, in Python integers so that no width is lost
    count = z.shape[0]
    Z = int((z[:, 0] ** 2 + z[:, 1] ** 2).sum())
    G = int((h[:, 0] ** 2 + h[:, 1] ** 2).sum())
    Pr, Pi = (int(v) for v in correlate(z, h))
    s = max(3, (G | 64 * Z).bit_length() - 17)
    Zm = (64 * Z) >> s
    Gm = G >> s
    D = Zm * Gm - (Pr >> (s - 3)) ** 2 - (Pi >> (s - 3)) ** 2
    terms = dict.fromkeys(NOISE_TERMS, 0)
    terms.update(Z=Z, G=G, Pr=Pr, Pi=Pi, s=s, Zm=Zm, Gm=Gm, D=D)
    if G == 0 or D <= 0:
        return terms

    nd = D.bit_length()
    ng = (Gm * Gm).bit_length()
    Dn = _to16(D)
    Gn = _to16(Gm * Gm)
    Gc = Gn - (Gn >> (5 if count == 32 else 4))
    q = (Dn << 16) // Gc
    k = q.bit_length() - 16
    m = q >> k
    e = 127 + nd - ng + k
    terms.update(nd=nd, ng=ng, Dn=Dn, Gn=Gn, Gc=Gc, q=q, k=k, e=e, m=m, word=(e << 16) | m)
    return terms


def noise_estimate(y, desc, ref, Hg, floor, default):
    symbols = desc.ptrs_symbols
    if not symbols:
        return np.full(SYMBOLS, default, dtype=np.int64), True, {}

    z, h = ptrs_samples(y, desc, ref, Hg)
    terms = {s: noise_terms(z[i], h[i]) for i, s in enumerate(symbols)}
    # a word of 0 stands for no ratio (G = 0 or D <= 0) and is below every floor
    own = {s: max(t["word"], floor) for s, t in terms.items()}

    noise = np.zeros(SYMBOLS, dtype=np.int64)
    current = own[symbols[0]]
    for s in range(SYMBOLS):
        current = own.get(s, current)
        noise[s] = current
    return noise, False, terms


def soft_scale(noise, uci_scale, enable):
    if not enable:
        return np.full(len(noise), 256 * uci_scale, dtype=np.int64)
    scale = np.zeros(len(noise), dtype=np.int64)
    for s, word in enumerate(int(w) for w in noise):
        e, m = word >> 16, word & 0xFFFF
        if not 1 << 15 <= m < 1 << 16:
            raise ValueError(f"noise word {word:06x} has no leading mantissa bit")
        value = uci_scale * int(RG[(m >> 9) - 64])
        value = value << (127 - e) if e <= 127 else value >> (e - 127)
        scale[s] = min(SCALE_LIMIT, value)
    return scale


def derotate(y, theta):
    i = rotation_index(theta)
    c = COS[i][:, None]
    s = SIN[i][:, None]
    yi = y[..., 0]
    yq = y[..., 1]
    yr = np.stack([rshr(yi * c + yq * s, 14), rshr(yq * c - yi * s, 14)], axis=-1)
    _fits(yr, 13, "y'")
    return yr


def equalize(yr, H):
    hr = H[..., 0]
    hi = H[..., 1]
    den = hr * hr + hi * hi
    n = bitlen(den)
    m = np.where(n >= 10, den >> np.maximum(n - 10, 0), den << np.maximum(10 - n, 0))
    valid = den > 0
    R = RECIP[np.where(valid, m - 512, 0)]
    s1 = np.maximum(0, ((n + 1) >> 1) - 7)
    pr = (hr * R) >> s1
    pi = (-hi * R) >> s1
    _fits(np.where(valid, pr, 0), 18, "p")
    _fits(np.where(valid, pi, 0), 18, "p")
    yi = yr[..., 0]
    yq = yr[..., 1]
    qr = yi * pr - yq * pi
    qi = yi * pi + yq * pr
    s2 = n - 4 - s1
    x = np.stack([sat(rshr(qr, s2), 2047), sat(rshr(qi, s2), 2047)], axis=-1)
    return np.where(valid[..., None], x, 0)


def distances(xi, xq, qm):
    D = [xi, xq]
    thresholds = SOFT_THRESHOLDS[qm]
    if thresholds:
        D += [thresholds[0] - np.abs(xi), thresholds[0] - np.abs(xq)]
        for t in thresholds[1:]:
            D += [t - np.abs(D[-2]), t - np.abs(D[-1])]
    return np.stack(D, axis=-1)


def scaled(D, scale):
    return sat(rshr(D * scale, 16), 127).astype(np.int8).reshape(-1)


def soft_bits(x, classes, code, qm, scale):
    s, k = np.nonzero(classes == code)
    return scaled(distances(x[s, k, 0], x[s, k, 1], qm), scale[s][:, None])


def part2_soft(result, size):
    s, k = np.nonzero((result.sizes >> size) & 1)
    return scaled(distances(result.x[s, k, 0], result.x[s, k, 1], result.qm), result.scale[s][:, None])


def process_slot(y, desc, uci_scale=32, noise_control=NOISE_CONTROL_RESET):
    y = np.asarray(y, dtype=np.int64)
    if y.shape != (SYMBOLS, SUBCARRIERS, 2):
        raise ValueError("y must be [14, 768, 2]")
    if y.max() > 2047 or y.min() < -2048:
        raise ValueError("y exceeds 12 bits")
    if not desc.dmrs_symbols:
        raise ValueError("descriptor without DM-RS")
    classes, counts, malformed = info = classify(desc)

    ref, ref_bits = references(desc)
    E, C, phi = estimate(y, desc, ref)
    index, weight, W = time_weights(desc, phi)
    Hg = interpolate_time(E, index, W)
    H = interpolate_frequency(Hg, desc.comb)
    theta, ptrs_sums = common_phase(y, desc, ref, Hg, phi)
    yr = derotate(y, theta)
    x = equalize(yr, H)

    floor, default, enable = noise_fields(noise_control)
    noise, noise_default, terms = noise_estimate(y, desc, ref, Hg, floor, default)
    scale = soft_scale(noise, uci_scale, enable)

    qm = desc.qm
    soft = {
        "ack": soft_bits(x, classes, ACK, qm, scale),
        "csi1": soft_bits(x, classes, CSI1, qm, scale),
        "csi2": soft_bits(x, classes, CSI2, qm, scale),
    }
    debug = {
        "E": E, "C": C, "phi": phi, "index": index, "weight": weight, "W": W, "Hg": Hg,
        "ptrs_sums": ptrs_sums, "theta": theta, "yr": yr, "ref0": ref_bits[0], "ref": ref_bits, "H": H,
        "uci_scale": uci_scale, "noise_control": noise_control, "noise_terms": terms,
    }
    return SlotResult(classes=classes, counts=counts, x=x, soft=soft, debug=debug,
                      malformed=malformed, sizes=info.sizes, qm=qm,
                      noise=noise, noise_default=noise_default, scale=scale)
