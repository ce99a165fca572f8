import argparse
import json
import math
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

from . import channel, fixed, harq, twin, vectors
from .classify import DMRS, PTRS, classify

TARGET = 0.01
LIMIT_DB = 0.5
MAX_WORKERS = 12
CELL_ID = 101
SLOT = 1
CHUNK = 200

SETUP = {"mapping": "A", "first_symbol": 0, "num_symbols": 14, "additional_positions": 1, "typea_position": 2,
         "comb": 0, "data_on_dmrs": 1, "modulation": "16QAM", "ptrs_time_density": 1,
         "ptrs_frequency_density": 24, "csi1_res": 0, "csi2_res": []}
PAYLOADS = {2: 6, 11: 24}
START_DB = {2: -2.0, 11: 0.0}
FREQUENCY_OFFSET = 800.0

# a DM-RS 3 dB above the data goes with an empty other comb, as a host that follows the standard sends it
POWERS_DB = (0, 3)
BOOSTED = {"data_on_dmrs": 0, "dmrs_power_db": 3}
CASES = [(bits, power) for power in POWERS_DB for bits in PAYLOADS]


def label(bits, power):
    return str(bits) if power == 0 else f"{bits}/{power}dB"


class Link:
    def __init__(self, bits, power):
        pattern = dict(SETUP, **(BOOSTED if power else {}), ack_bits=bits, ack_res=PAYLOADS[bits])
        self.bits = bits
        self.desc = vectors.pattern_descriptor(pattern, 0, SLOT, CELL_ID)
        self.classes = classify(self.desc)[0]
        self.qm = self.desc.qm

        # everything but the coded bits is the same in every trial
        template, _ = vectors.transmit(self.desc, np.random.default_rng(0), CELL_ID, [0] * bits)
        self.template = np.where(np.isin(self.classes, (DMRS, PTRS)), template, 0)
        self.positions = vectors.codeword_positions(self.classes)
        self.ack_index = vectors.ack_bit_indices(self.classes, self.qm)
        self.sequence = harq.scrambling_sequence(harq.scrambling_init(CELL_ID), self.positions[0].size * self.qm)
        self.book = harq.codebook(bits, self.qm, self.ack_index.size, self.sequence[self.ack_index])
        self.coded = [harq.rate_match(harq.encode(harq.payload_bits(i, bits), self.qm), self.ack_index.size)
                      for i in range(1 << bits)]

    def grid(self, rng, index):
        raw = rng.integers(0, 2, self.sequence.size).astype(np.int64)
        raw[self.ack_index] = self.coded[index]
        grid = self.template.copy()
        grid[self.positions] = vectors.qam(harq.scramble(raw, self.sequence), self.qm)
        return grid

    def decode(self, soft):
        return int(np.argmax(self.book @ np.asarray(soft, dtype=np.float64)))


_links = {}


def _link(bits, power):
    if (bits, power) not in _links:
        _links[bits, power] = Link(bits, power)
    return _links[bits, power]


def simulate(job):
    bits, power, snr_db, seed, count = job
    link = _link(bits, power)
    rng = np.random.default_rng(seed)
    medium = channel.Channel(snr_db, frequency_offset=FREQUENCY_OFFSET)
    scale = channel.agc_scale(snr_db)
    errors = [0, 0, 0]
    for _ in range(count):
        index = int(rng.integers(0, 1 << bits))
        received = medium.apply(link.grid(rng, index), SLOT, rng)
        fixed_result = fixed.process_slot(channel.quantize(received, scale), link.desc)
        twin_result = twin.process_slot(received * scale, link.desc)
        errors[0] += link.decode(fixed_result.soft["ack"]) != index
        errors[1] += link.decode(twin_result.soft["ack"]) != index
        errors[2] += link.decode(np.clip(twin_result.soft["ack"], -127, 127)) != index
    return (count, *errors)


class Runner:
    def __init__(self, workers, seed):
        self.pool = multiprocessing.Pool(workers)
        self.seed = seed
        self.points = {case: {} for case in CASES}
        self.start = time.time()

    def run(self, case, snr_db, trials):
        bits, power = case
        snr_db = round(snr_db, 2)
        point = self.points[case].setdefault(snr_db, [0, 0, 0, 0])
        chunks = math.ceil(trials / CHUNK)
        base = point[0] // CHUNK
        # the seeds of the 0 dB points are those of the runs before the boosted DM-RS
        stream = [self.seed, bits] + ([power] if power else [])
        jobs = [(bits, power, snr_db, stream + [int(round(snr_db * 100)) + 100000, base + i], CHUNK)
                for i in range(chunks)]
        for counts in self.pool.imap_unordered(simulate, jobs):
            for column, value in enumerate(counts):
                point[column] += value
        print(f"[{time.time() - self.start:7.0f} s] {bits:2d} bits  DM-RS +{power} dB  {snr_db:6.2f} dB  "
              f"{point[0]:6d} slots  "
              f"fixed {point[1] / point[0]:.4f}  float {point[2] / point[0]:.4f}  "
              f"float saturated {point[3] / point[0]:.4f}", flush=True)
        return point

    def rates(self, case, column):
        rows = sorted(self.points[case].items())
        return [(snr, max(p[column], 0.5) / p[0], p[0], p[column]) for snr, p in rows]


def crossing(rates):
    # log(error) linear in SNR between the two neighbouring points that bracket the target
    for (s0, p0, n0, e0), (s1, p1, n1, e1) in zip(rates, rates[1:]):
        if p0 >= TARGET > p1 and e0 > 0:
            slope = (math.log(p1) - math.log(p0)) / (s1 - s0)
            snr = s0 + (math.log(TARGET) - math.log(p0)) / slope
            spread = math.sqrt((1 - TARGET) / (TARGET * ((n0 + n1) / 2))) / abs(slope)
            return snr, spread, (s0, s1)
    return None


def coarse(runner, case, trials, step):
    snr = START_DB[case[0]]
    for _ in range(24):
        runner.run(case, snr, trials)
        rates = sorted(runner.points[case].items())
        above = any(min(p[1], p[2]) / p[0] > 2 * TARGET for _, p in rates)
        below = any(max(p[1], p[2]) / p[0] < TARGET / 3 for _, p in rates)
        if above and below:
            return True
        snr = max(s for s, _ in rates) + step if not below else min(s for s, _ in rates) - step
    return False


def refine(runner, case, trials, spacing):
    estimates = [crossing(runner.rates(case, column)) for column in (1, 2)]
    if None in estimates:
        return False
    low = min(e[0] for e in estimates) - spacing
    high = max(e[0] for e in estimates) + spacing
    grid = np.arange(math.floor(low / spacing) * spacing, high + spacing / 2, spacing)
    for snr in grid:
        point = runner.points[case].get(round(float(snr), 2))
        if point is None or point[0] < trials:
            runner.run(case, float(snr), trials - (point[0] if point else 0))
    for _ in range(4):
        fine = [crossing(_fine(runner, case, column, trials)) for column in (1, 2)]
        if None not in fine:
            return True
        rates = _fine(runner, case, 1, trials) + _fine(runner, case, 2, trials)
        edge = max(s for s, *_ in rates) + spacing if min(r[1] for r in rates) >= TARGET else \
            min(s for s, *_ in rates) - spacing
        runner.run(case, edge, trials)
    return False


def _fine(runner, case, column, trials):
    return [r for r in runner.rates(case, column) if r[2] >= trials]


def write_record(out, points, summary, config, note="", previous=None):
    out.mkdir(parents=True, exist_ok=True)
    table = {label(*case): [{"snr_db": snr, "slots": p[0], "fixed_errors": p[1], "float_errors": p[2],
                             "float_saturated_errors": p[3]}
                            for snr, p in sorted(points[case].items())] for case in CASES}
    record = {"config": config, "summary": summary, "points": table, "previous": previous, "note": note}
    (out / "results.json").write_text(json.dumps(record, indent=1) + "\n")

    def figure(entry, name):
        value = entry.get(f"{name}_db")
        return "not bracketed" if value is None else f"{value:.2f} ± {entry[f'{name}_spread_db']:.2f}"

    lines = ["<!-- generated by python3 -m pusch.errorrate, do not edit -->",
             "# HARQ-ACK error rate, fixed point against floating point", ""]
    lines += [
        "The fixed-point model and its floating-point twin decode the same received grids, and the twin "
        "takes the grid before the 12-bit quantizer. Each slot is a type A PUSCH of 14 symbols with DM-RS on "
        "symbols 2 and 11, PT-RS every 24 subcarriers on each of the other symbols and "
        f"{config['modulation']}. At 0 dB the DM-RS has the power of the data and data on the other comb. "
        "At 3 dB the other comb is empty and the DM-RS is sent sqrt 2 above the data (descriptor W2 bit 9 "
        "set), which the fixed-point estimator removes with 181/256 and the twin with 1/sqrt 2. "
        f"The channel is the model's phase-noise channel "
        f"({config['phase_noise_rms_degrees']:.2f} degrees rms), a two-path beam-combined response, "
        f"a residual offset of {FREQUENCY_OFFSET:.0f} Hz and AWGN at the stated SNR per RE. The host "
        "decodes the HARQ-ACK by correlation over every codeword. The last column of the first table "
        "is a diagnostic only, the twin's soft bits saturated to the signed byte of the report.",
        "",
        f"Command: `{config.get('command', 'python3 -m pusch.errorrate --out runs/errorrate')}`, "
        f"{config['workers']} worker{'s' if config['workers'] != 1 else ''}, {config['runtime_s']:.0f} s.",
        "",
        "| Payload | DM-RS (dB) | ACK REs | Fixed 1% SNR (dB) | Float 1% SNR (dB) | Gap (dB) | Result "
        "| Float saturated (dB) |",
        "|---|---|---|---|---|---|---|---|",
    ]
    for bits, power in CASES:
        entry = summary[label(bits, power)]
        gap = f"{entry['gap_db']:+.2f}" if "gap_db" in entry else ""
        lines.append(f"| {bits} bits | {power} | {PAYLOADS[bits]} | {figure(entry, 'fixed')} | "
                     f"{figure(entry, 'float')} | {gap} | {'pass' if entry.get('pass') else 'fail'} | "
                     f"{figure(entry, 'float_saturated')} |")
    if previous:
        lines += ["", f"The previous run in this folder (seed {previous['seed']}), for comparison:", "",
                  "| Payload | DM-RS (dB) | Fixed 1% SNR (dB) | Float 1% SNR (dB) | Gap (dB) | Result |",
                  "|---|---|---|---|---|---|"]
        for bits, power in CASES:
            entry = previous["summary"].get(label(bits, power))
            if entry is None:
                continue
            gap = f"{entry['gap_db']:+.2f}" if "gap_db" in entry else ""
            lines.append(f"| {bits} bits | {power} | {figure(entry, 'fixed')} | {figure(entry, 'float')} | {gap} | "
                         f"{'pass' if entry.get('pass') else 'fail'} |")
    if note:
        lines += ["", note]
    lines += ["", f"The gap is the fixed-point 1% SNR less the floating-point one and must lie within "
              f"±{LIMIT_DB} dB. The ± figures are one standard deviation of the binomial counts carried "
              "through the interpolation.", "",
              "| Payload | DM-RS (dB) | SNR (dB) | Slots | Fixed errors | Float errors | Float saturated errors |",
              "|---|---|---|---|---|---|---|"]
    for bits, power in CASES:
        for snr, p in sorted(points[(bits, power)].items()):
            lines.append(f"| {bits} bits | {power} | {snr:.2f} | {p[0]} | {p[1]} | {p[2]} | {p[3]} |")
    (out / "README.md").write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m pusch.errorrate")
    parser.add_argument("--out", default="runs/errorrate")
    parser.add_argument("--workers", type=int, default=MAX_WORKERS)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--coarse-slots", type=int, default=600)
    parser.add_argument("--fine-slots", type=int, default=15000)
    parser.add_argument("--spacing", type=float, default=0.5)
    parser.add_argument("--note", default=None, help="paragraph on cause and fix for the record")
    parser.add_argument("--rewrite", action="store_true", help="rewrite the record from results.json only")
    args = parser.parse_args(argv)
    out = Path(args.out)
    earlier = json.loads((out / "results.json").read_text()) if (out / "results.json").exists() else None

    if args.rewrite:
        if earlier is None:
            print(f"no {out / 'results.json'} to rewrite", flush=True)
            return 1
        points = {case: {row["snr_db"]: [row["slots"], row["fixed_errors"], row["float_errors"],
                                         row["float_saturated_errors"]] for row in earlier["points"][label(*case)]}
                  for case in CASES}
        note = earlier.get("note", "") if args.note is None else args.note
        write_record(out, points, earlier["summary"], earlier["config"], note, earlier.get("previous"))
        return 0 if earlier["summary"]["pass"] else 1

    if args.coarse_slots < CHUNK or args.fine_slots < CHUNK or args.spacing <= 0:
        parser.error(f"slot counts must be at least {CHUNK} and the spacing positive")
    workers = max(1, min(args.workers, MAX_WORKERS))

    runner = Runner(workers, args.seed)
    summary = {}
    ok = True
    for case in CASES:
        bits, power = case
        title = f"{bits} bits, DM-RS +{power} dB"
        bracketed = coarse(runner, case, args.coarse_slots, 1.0) and \
            refine(runner, case, args.fine_slots, args.spacing)
        fine = {name: crossing(_fine(runner, case, column, args.fine_slots))
                for column, name in ((1, "fixed"), (2, "float"), (3, "float_saturated"))}
        entry = {"ack_res": PAYLOADS[bits]}
        for name, found in fine.items():
            if found:
                entry[f"{name}_db"], entry[f"{name}_spread_db"] = found[0], found[1]
        if not bracketed or fine["fixed"] is None or fine["float"] is None:
            print(f"{title}: the 1% point is not bracketed", flush=True)
            entry["pass"] = False
        else:
            entry["gap_db"] = entry["fixed_db"] - entry["float_db"]
            entry["pass"] = abs(entry["gap_db"]) <= LIMIT_DB
            print(f"{title}: fixed {entry['fixed_db']:.2f} dB, float {entry['float_db']:.2f} dB, "
                  f"gap {entry['gap_db']:+.2f} dB", flush=True)
        ok = ok and entry["pass"]
        summary[label(bits, power)] = entry
    runner.pool.close()
    runner.pool.join()

    config = {"modulation": SETUP["modulation"], "setup": SETUP, "boosted": BOOSTED, "dmrs_power_db": POWERS_DB,
              "ack_res": PAYLOADS, "seed": args.seed,
              "workers": workers, "coarse_slots": args.coarse_slots, "fine_slots": args.fine_slots,
              "spacing_db": args.spacing, "frequency_offset_hz": FREQUENCY_OFFSET,
              "phase_noise_rms_degrees": channel.PhaseNoise().rms_degrees(), "limit_db": LIMIT_DB,
              "runtime_s": time.time() - runner.start,
              "command": f"python3 -m pusch.errorrate --out {args.out} --workers {workers} --seed {args.seed} "
                         f"--coarse-slots {args.coarse_slots} --fine-slots {args.fine_slots} --spacing {args.spacing}"}
    summary["pass"] = ok
    previous = {"seed": earlier["config"]["seed"], "summary": earlier["summary"]} if earlier else None
    write_record(out, runner.points, summary, config, args.note or "", previous)
    print("pass" if ok else "FAIL", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
