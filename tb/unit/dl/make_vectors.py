"""Stimulus and expected frames for the decoder-link framer testbench.

Writes stimulus.txt (one S or D line per symbol or dropped slot, each S line
with the symbol's noise word and default flag and followed by the 768 REs of
the symbol as class and 24-bit I/Q) and frames.txt (one expected frame per
line, in hex) from the model's frame writer.
"""
import sys
from pathlib import Path

import numpy as np

from pusch import frames

CARRIER = 2
SUBCARRIERS = frames.RE_COUNT
OTHER_CLASSES = [0, 2, 3, 4, 5]


def symbol_classes(rng, kept, candidates):
    classes = rng.choice(OTHER_CLASSES, size=SUBCARRIERS)
    where = rng.choice(SUBCARRIERS, size=kept, replace=False)
    classes[where] = frames.CLASS_DATA
    classes[rng.choice(where, size=candidates, replace=False)] = frames.CLASS_CANDIDATE
    return classes


def noise_word(rng, index):
    # every bit of the word in both states, and mostly words the reader can send
    extremes = [0x000000, 0xFFFFFF, 0x808000, 0x768000, 0xFF8000, 0x00FFFF]
    if index < len(extremes):
        return extremes[index]
    return (int(rng.integers(100, 160)) << 16) | int(rng.integers(1 << 15, 1 << 16))


def cases(rng):
    # payload sizes over every packing phase and bitmap fill, and the extremes
    fixed = [(768, 0), (768, 768), (0, 0), (1, 1), (2, 0), (3, 3), (4, 1), (5, 2), (31, 7), (32, 32),
             (33, 1), (63, 0), (64, 5), (65, 65), (767, 400), (766, 1), (192, 24), (96, 0)]
    for kept, candidates in fixed:
        yield kept, candidates
    for _ in range(30):
        kept = int(rng.integers(0, SUBCARRIERS + 1))
        candidates = int(rng.integers(0, kept + 1)) if rng.random() < 0.6 else 0
        yield kept, candidates


def main(out):
    rng = np.random.default_rng(20261221)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus = []
    expected = []
    slot = 0x7FF0
    symbol = 0
    for index, (kept, candidates) in enumerate(cases(rng)):
        if index % 9 == 4:
            reason = int(rng.integers(1, 6))
            stimulus.append(f"D {slot:04x} {reason:x}")
            expected.append(frames.build_drop_frame(CARRIER, slot, reason))
            slot = (slot + 1) & 0xFFFF
            symbol = 0
        classes = symbol_classes(rng, kept, candidates)
        res = rng.integers(-2048, 2048, size=(SUBCARRIERS, 2))
        keep = (classes == frames.CLASS_DATA) | (classes == frames.CLASS_CANDIDATE)
        marked = classes[keep] == frames.CLASS_CANDIDATE
        noise = noise_word(rng, index)
        noise_default = bool(rng.random() < 0.3) or index == 1
        expected.append(frames.build_decoder_frame(CARRIER, slot, symbol, res[keep], marked, noise, noise_default))
        stimulus.append(f"S {slot:04x} {symbol:x} {kept} {candidates} {noise:06x} {int(noise_default)}")
        for k in range(SUBCARRIERS):
            value = ((int(res[k, 0]) & 0xFFF) << 12) | (int(res[k, 1]) & 0xFFF)
            stimulus.append(f"{classes[k]} {value:06x}")
        symbol += 1
        if symbol == frames.SYMBOLS:
            slot = (slot + 1) & 0xFFFF
            symbol = 0
    (out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (out / "frames.txt").write_text("".join(frame.hex() + "\n" for frame in expected))
    print(f"{len(expected)} frames")


if __name__ == "__main__":
    main(sys.argv[1])
