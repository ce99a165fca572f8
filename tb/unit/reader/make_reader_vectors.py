import argparse
import sys
from pathlib import Path

import numpy as np

from pusch import channel, fixed, vectors

CELL_ID = 101
SNR_DB = 25.0

SLOTS = [
    {"name": "dmrs 2 and 11, ptrs every symbol, data on dmrs, 3 kHz offset",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1,
                 "modulation": "16QAM", "ptrs_time_density": 1, "ptrs_frequency_density": 24,
                 "data_on_dmrs": 1, "ack_res": 24, "csi1_res": 40},
     "offset_hz": 3000.0},
    {"name": "dmrs 2, 7 and 11 on comb 1, ptrs every second symbol",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 2,
                 "modulation": "QPSK", "comb": 1, "ptrs_time_density": 2, "ptrs_frequency_density": 48,
                 "ack_res": 8},
     "offset_hz": -1200.0},
    {"name": "dropped, frame missing, after its estimates from dmrs 4, 7, 10 and 13",
     "reason": 3,
     "pattern": {"mapping": "B", "first_symbol": 4, "num_symbols": 10, "additional_positions": 3,
                 "modulation": "QPSK", "ptrs_time_density": 2, "ptrs_frequency_density": 24},
     "offset_hz": 500.0},
    {"name": "dmrs 2, 5, 8 and 11, ptrs every fourth symbol",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 3,
                 "modulation": "64QAM", "ptrs_time_density": 4, "ptrs_frequency_density": 24,
                 "csi1_res": 16},
     "offset_hz": 800.0},
    {"name": "type B from symbol 4, last dmrs on 13",
     "pattern": {"mapping": "B", "first_symbol": 4, "num_symbols": 10, "additional_positions": 3,
                 "modulation": "256QAM", "ptrs_time_density": 1, "ptrs_frequency_density": 48,
                 "data_on_dmrs": 1},
     "offset_hz": -2500.0},
    {"name": "dmrs 2 and 11 without ptrs, 3 kHz offset",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1,
                 "modulation": "QPSK", "ack_res": 12},
     "offset_hz": 3000.0},
    {"name": "dropped, no descriptor", "reason": 1},
    {"name": "dmrs 2 and 11 on comb 1, ptrs every symbol, data on dmrs",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1,
                 "modulation": "16QAM", "comb": 1, "ptrs_time_density": 1, "ptrs_frequency_density": 24,
                 "data_on_dmrs": 1, "ptrs_resource_offset": 3},
     "offset_hz": -3100.0},
    {"name": "dmrs 2, 5, 8 and 11 after a pos1 slot, ptrs every second symbol",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 3,
                 "modulation": "QPSK", "ptrs_time_density": 2, "ptrs_frequency_density": 48, "ack_res": 6},
     "offset_hz": 1800.0},
    {"name": "type B from symbol 8, last dmrs on 12",
     "pattern": {"mapping": "B", "first_symbol": 8, "num_symbols": 6, "additional_positions": 1,
                 "modulation": "16QAM", "comb": 1, "ptrs_time_density": 2, "ptrs_frequency_density": 24},
     "offset_hz": 1500.0},
    {"name": "noise-free, ptrs every fourth symbol at spacing 48, estimates at the floor",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1,
                 "modulation": "QPSK", "ptrs_time_density": 4, "ptrs_frequency_density": 48, "ack_res": 4},
     "offset_hz": 0.0, "snr_db": None},
    {"name": "dmrs 3 dB above the data, type B from symbol 2, ptrs every symbol",
     "pattern": {"mapping": "B", "first_symbol": 2, "num_symbols": 12, "additional_positions": 1,
                 "modulation": "16QAM", "ptrs_time_density": 1, "ptrs_frequency_density": 24,
                 "dmrs_power_db": 3},
     "offset_hz": -700.0, "snr_db": 12.0},
    {"name": "without ptrs, another NOISE_DEFAULT",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 12, "additional_positions": 0,
                 "modulation": "16QAM", "ack_res": 8},
     "offset_hz": 200.0, "noise_control": 0x07F30760},
    {"name": "dmrs 2, ptrs every fourth symbol at spacing 48, a floor amid the estimates",
     "pattern": {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 0,
                 "modulation": "QPSK", "ptrs_time_density": 4, "ptrs_frequency_density": 48},
     "offset_hz": 900.0, "noise_control": 0x0800078C},
]

NOISE_CONTROL = 0x08000760

FIRST_SLOT = 65533


def signed_hex(value, bits):
    return int(value) & ((1 << bits) - 1)


def build(out, seed, corrupt, corrupt_noise=False):
    out.mkdir(parents=True, exist_ok=True)
    ring, h_lines, hg_lines, ref_lines, x_lines, slot_lines, theta_lines = [], [], [], [], [], [], []
    for index, entry in enumerate(SLOTS):
        slot = (FIRST_SLOT + index) & 0xFFFF
        reason = entry.get("reason", 0)
        if "pattern" not in entry:
            slot_lines.append(" ".join(str(v) for v in [slot, reason] + [0] * 59))
            ring += ["0000000"] * (14 * 768)
            h_lines += ["000000000"] * (14 * 768)
            hg_lines += ["000000000"] * (14 * 192)
            ref_lines += ["0"] * 384
            x_lines += ["000000"] * (14 * 768)
            theta_lines.append(" ".join(["0"] * 14))
            continue

        rng = np.random.default_rng([seed, index])
        desc = vectors.pattern_descriptor(entry["pattern"], 0, slot, CELL_ID)
        if desc.check() != 0:
            raise ValueError(f"{entry['name']}: descriptor check {desc.check()}")
        grid, _ = vectors.transmit(desc, rng, CELL_ID, [])
        snr = entry.get("snr_db", SNR_DB)
        control = entry.get("noise_control", NOISE_CONTROL)
        if snr is None:
            link = channel.Channel(300.0, frequency_offset=entry["offset_hz"], phase_noise=False)
            y = channel.quantize(link.apply(grid, slot, rng), channel.agc_scale(300.0))
        else:
            link = channel.Channel(snr, frequency_offset=entry["offset_hz"])
            y = channel.quantize(link.apply(grid, slot, rng), channel.agc_scale(snr))
        result = fixed.process_slot(y, desc, noise_control=control)
        debug = result.debug
        noise, noise_default = [int(w) for w in result.noise], bool(result.noise_default)
        if corrupt_noise and index == 1:
            noise[6] ^= 1

        fields = [slot, reason, desc.comb, desc.ptrs_mask, desc.ptrs_offset, desc.ptrs_spacing_code, desc.dmrs_mask]
        fields += [int(p) for p in debug["phi"]]
        fields += [int(v) for v in result.counts.reshape(-1)]
        fields += [int(v) for v in desc.dmrs_states]
        fields += [control & 0xFFF, (control >> 16) & 0xFFF, int(noise_default)] + noise + [desc.dmrs_boost]
        slot_lines.append(" ".join(str(v) for v in fields))

        for s in range(14):
            for k in range(768):
                word = (signed_hex(y[s, k, 0], 12) << 15) | (signed_hex(y[s, k, 1], 12) << 3) | int(result.classes[s, k])
                ring.append(f"{word:07x}")
                h = (signed_hex(debug["H"][s, k, 0], 18) << 18) | signed_hex(debug["H"][s, k, 1], 18)
                h_lines.append(f"{h:09x}")
                x = result.x[s, k]
                if corrupt and index == 0 and s == 5 and k == 100:
                    x = (x[0] ^ 1, x[1])
                x_lines.append(f"{(signed_hex(x[0], 12) << 12) | signed_hex(x[1], 12):06x}")
            for g in range(192):
                hg = (signed_hex(debug["Hg"][s, g, 0], 18) << 18) | signed_hex(debug["Hg"][s, g, 1], 18)
                hg_lines.append(f"{hg:09x}")
        for m in range(384):
            bits = debug["ref0"][m]
            ref_lines.append(f"{(int(bits[1]) << 1) | int(bits[0]):x}")
        theta_lines.append(" ".join(str(int(t)) for t in debug["theta"]))

    (out / "slots.txt").write_text("\n".join(slot_lines) + "\n")
    (out / "ring.hex").write_text("\n".join(ring) + "\n")
    (out / "h.hex").write_text("\n".join(h_lines) + "\n")
    (out / "hg.hex").write_text("\n".join(hg_lines) + "\n")
    (out / "ref.hex").write_text("\n".join(ref_lines) + "\n")
    (out / "x.hex").write_text("\n".join(x_lines) + "\n")
    (out / "theta.txt").write_text("\n".join(theta_lines) + "\n")
    return len(SLOTS)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected RE")
    parser.add_argument("--corrupt-noise", action="store_true", help="flip one bit of one expected noise word")
    args = parser.parse_args(argv)
    count = build(args.out, args.seed, args.corrupt, args.corrupt_noise)
    print(f"{count} slots written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
