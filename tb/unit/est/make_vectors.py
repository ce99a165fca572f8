import argparse
import json
import sys
from pathlib import Path

import numpy as np

from pusch.classify import DMRS, SUBCARRIERS, SYMBOLS
from pusch.descriptor import Descriptor
from pusch.fixed import process_slot

# (first symbol, symbols, DM-RS symbols, comb, PT-RS symbols, PT-RS offset, PT-RS spacing code)
PATTERNS = [
    (0, 14, (2, 11), 0, (1, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13), 0, 1),
    (0, 14, (2, 5, 8, 11), 1, (3, 6, 9, 12), 1, 2),
    (4, 10, (4, 7, 10, 13), 0, (5, 6, 8, 9, 11, 12), 2, 1),
    (8, 6, (8, 12), 1, (9, 10, 11, 13), 3, 1),
    (0, 14, (2, 7, 11), 0, (), 0, 0),
    (0, 14, (2, 11), 1, (4, 9, 12), 5, 1),
    (3, 1, (3,), 0, (), 0, 0),
    (0, 14, (2, 3, 10, 11), 1, (5,), 7, 2),
    (4, 10, (4, 8, 12), 0, (6, 13), 0, 2),
]


def slot_grid(rng, desc, drift):
    # smooth channel from a few taps, a phase step per symbol and a little noise
    k = np.arange(SUBCARRIERS)
    taps = rng.normal(size=3) + 1j * rng.normal(size=3)
    delays = np.array([0.0, 2.5, 6.0])
    response = (taps[:, None] * np.exp(-2j * np.pi * delays[:, None] * k / 768.0)).sum(axis=0)
    response /= np.abs(response).max()
    amplitude = rng.uniform(300.0, 900.0)
    grid = np.zeros((SYMBOLS, SUBCARRIERS), dtype=complex)
    phase = rng.uniform(0, 2 * np.pi)
    for s in range(SYMBOLS):
        symbols = (rng.choice([-1, 1], size=SUBCARRIERS) + 1j * rng.choice([-1, 1], size=SUBCARRIERS)) / np.sqrt(2)
        noise = (rng.normal(size=SUBCARRIERS) + 1j * rng.normal(size=SUBCARRIERS)) * 0.03
        grid[s] = amplitude * response * np.exp(1j * (phase + drift * s)) * (symbols + noise)
    if desc.dmrs_boost:
        grid[desc.dmrs_symbols, desc.comb::2] *= np.sqrt(2)
    y = np.stack([np.rint(grid.real), np.rint(grid.imag)], axis=-1).astype(np.int64)
    return np.clip(y, -2047, 2047)


def hex_value(value, bits):
    return f"{int(value) & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--first-slot", type=int, default=41)
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    slots = []
    for number, pattern in enumerate(PATTERNS):
        first, length, dmrs, comb, ptrs, offset, spacing = pattern
        slot = args.first_slot + number
        desc = Descriptor(
            carrier=0, slot=slot, first_symbol=first, num_symbols=length,
            dmrs_mask=sum(1 << s for s in dmrs), comb=comb, data_on_dmrs=number % 2,
            dmrs_boost=1 - number % 2,
            ptrs_mask=sum(1 << s for s in ptrs), ptrs_offset=offset, ptrs_spacing_code=spacing,
            dmrs_states=[int(v) for v in rng.integers(0, 1 << 31, size=4)])
        drift = rng.uniform(-0.4, 0.4)
        y = slot_grid(rng, desc, drift)
        result = process_slot(y, desc)
        debug = result.debug
        classes = result.classes
        index_of = {s: d for d, s in enumerate(desc.dmrs_symbols)}

        name = f"slot{number}"
        with open(args.out / f"{name}_stream.txt", "w") as f:
            for s in range(SYMBOLS):
                d = index_of.get(s, 0)
                state = desc.dmrs_states[d] if s in index_of else 0
                for k in range(SUBCARRIERS):
                    re = (int(y[s, k, 0]) & 0xFFF) << 12 | (int(y[s, k, 1]) & 0xFFF)
                    f.write(f"{s:x} {k:03x} {int(classes[s, k]):x} {re:06x} {d:x} {state:08x}\n")

        with open(args.out / f"{name}_expect.txt", "w") as f:
            count = len(desc.dmrs_symbols)
            for d in range(count):
                f.write(f"P {d:x} {int(debug['phi'][d]):04x}\n")
                for g in range(192):
                    E = debug["E"][d, g]
                    f.write(f"E {d:x} {g:02x} {hex_value(E[0], 18)} {hex_value(E[1], 18)}\n")
            for s in range(SYMBOLS):
                phi = int(debug["phi"][index_of[s]]) if s in index_of else 0
                f.write(f"Y {s:x} {int(s in index_of):x} {phi:04x}\n")
                for g in range(192):
                    Hg = debug["Hg"][s, g]
                    f.write(f"G {s:x} {g:02x} {hex_value(Hg[0], 18)} {hex_value(Hg[1], 18)}\n")
                for k in range(SUBCARRIERS):
                    H = debug["H"][s, k]
                    f.write(f"H {s:x} {k:03x} {hex_value(H[0], 18)} {hex_value(H[1], 18)}\n")
            for m in range(SUBCARRIERS // 2):
                bits = debug["ref0"][m]
                f.write(f"R {m:03x} {int(bits[0]) | int(bits[1]) << 1:x}\n")

        slots.append({"name": name, "slot": slot, "parity": slot & 1, "comb": comb, "boost": desc.dmrs_boost,
                      "mask": desc.dmrs_mask, "dmrs": list(desc.dmrs_symbols),
                      "dmrs_res": int((classes == DMRS).sum())})

    with open(args.out / "slots.txt", "w") as f:
        for entry in slots:
            f.write(f"{entry['name']} {entry['parity']:x} {entry['comb']:x} {entry['mask']:04x} {entry['boost']:x}\n")
    (args.out / "slots.json").write_text(json.dumps(slots, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
