import argparse
import json
import math
import multiprocessing
import subprocess
import sys
import time
from dataclasses import asdict, dataclass
from pathlib import Path

import numpy as np

from . import channel, fixed, harq, twin, vectors
from .classify import DMRS, PTRS, classify
from .descriptor import HARQ_ACK, Run
from .nrmap import free_subcarriers

TARGET = 0.01
LIMIT_DB = 0.5
REPEAT_DB = 0.01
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

SCALING_OFF = fixed.NOISE_CONTROL_RESET
SCALING_ON = fixed.NOISE_CONTROL_RESET | fixed.NOISE_ENABLE
SPREAD_DB = 6.0
# the ACK REs of the spread layout, four on each of six symbols, so that they see different noise powers
SPREAD_SYMBOLS = (3, 4, 5, 6, 7, 8)


@dataclass(frozen=True)
class Case:
    run: str
    bits: int
    power: int = 0
    spread_db: float = 0.0
    spread_layout: bool = False

    @property
    def label(self):
        name = str(self.bits) if self.power == 0 else f"{self.bits}/{self.power}dB"
        return name + "/six symbols" if self.spread_layout else name

    @property
    def stream(self):
        # the phase-noise seeds are those of the release 1.0 runs
        base = [self.bits] + ([self.power] if self.power else [])
        if self.run == "phase":
            return base
        return base + [int(self.spread_db * 100), 1 + int(self.spread_layout)]


RUNS = {
    "phase": {"columns": ("fixed_off", "float_off", "fixed_on", "float_on"),
              "cases": [Case("phase", bits, power) for power in POWERS_DB for bits in PAYLOADS]},
    "changing": {"columns": ("fixed_off", "fixed_on"),
                 "cases": [Case("changing", 2, 0, SPREAD_DB), Case("changing", 11, 0, SPREAD_DB),
                           Case("changing", 11, 0, SPREAD_DB, True)]},
}


def spread_runs(desc):
    runs = []
    for s in SPREAD_SYMBOLS:
        free = free_subcarriers(desc, s).size
        runs.append(Run(HARQ_ACK, 0, s, free // 4, 4, 0))
    return runs


class Link:
    def __init__(self, case):
        bits = case.bits
        pattern = dict(SETUP, **(BOOSTED if case.power else {}), ack_bits=bits, ack_res=PAYLOADS[bits])
        self.bits = bits
        self.desc = vectors.pattern_descriptor(pattern, 0, SLOT, CELL_ID)
        if case.spread_layout:
            self.desc.runs = spread_runs(self.desc)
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


def _link(case):
    if case not in _links:
        _links[case] = Link(case)
    return _links[case]


def simulate(job):
    case, snr_db, seed, count = job
    link = _link(case)
    columns = RUNS[case.run]["columns"]
    rng = np.random.default_rng(seed)
    medium = channel.Channel(snr_db, frequency_offset=FREQUENCY_OFFSET, snr_spread_db=case.spread_db)
    scale = channel.agc_scale(snr_db)
    errors = [0] * len(columns)
    for _ in range(count):
        index = int(rng.integers(0, 1 << case.bits))
        received = medium.apply(link.grid(rng, index), SLOT, rng)
        quantized = channel.quantize(received, scale)
        for column, name in enumerate(columns):
            control = SCALING_ON if name.endswith("_on") else SCALING_OFF
            if name.startswith("fixed"):
                result = fixed.process_slot(quantized, link.desc, noise_control=control)
            else:
                result = twin.process_slot(received * scale, link.desc, noise_control=control)
            errors[column] += link.decode(result.soft["ack"]) != index
    return (count, *errors)


class Runner:
    def __init__(self, workers, seed):
        self.pool = multiprocessing.Pool(workers)
        self.seed = seed
        self.points = {case: {} for run in RUNS.values() for case in run["cases"]}
        self.start = time.time()

    def columns(self, case):
        return RUNS[case.run]["columns"]

    def run(self, case, snr_db, trials):
        snr_db = round(snr_db, 2)
        point = self.points[case].setdefault(snr_db, [0] * (1 + len(self.columns(case))))
        chunks = math.ceil(trials / CHUNK)
        base = point[0] // CHUNK
        stream = [self.seed] + case.stream
        jobs = [(case, snr_db, stream + [int(round(snr_db * 100)) + 100000, base + i], CHUNK)
                for i in range(chunks)]
        for counts in self.pool.imap_unordered(simulate, jobs):
            for column, value in enumerate(counts):
                point[column] += value
        rates = "  ".join(f"{name} {point[1 + i] / point[0]:.4f}" for i, name in enumerate(self.columns(case)))
        print(f"[{time.time() - self.start:7.0f} s] {case.run:8s} {case.label:16s} {snr_db:6.2f} dB  "
              f"{point[0]:6d} slots  {rates}", flush=True)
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
    columns = range(1, 1 + len(runner.columns(case)))
    snr = START_DB[case.bits] + (case.spread_db / 2 if case.spread_db else 0.0)
    for _ in range(24):
        runner.run(case, snr, trials)
        rates = sorted(runner.points[case].items())
        above = any(min(p[c] for c in columns) / p[0] > 2 * TARGET for _, p in rates)
        below = any(max(p[c] for c in columns) / p[0] < TARGET / 3 for _, p in rates)
        if above and below:
            return True
        snr = max(s for s, _ in rates) + step if not below else min(s for s, _ in rates) - step
    return False


def refine(runner, case, trials, spacing):
    columns = range(1, 1 + len(runner.columns(case)))
    estimates = [crossing(runner.rates(case, column)) for column in columns]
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
        fine = [crossing(_fine(runner, case, column, trials)) for column in columns]
        if None not in fine:
            return True
        rates = [r for column in columns for r in _fine(runner, case, column, trials)]
        edge = max(s for s, *_ in rates) + spacing if min(r[1] for r in rates) >= TARGET else \
            min(s for s, *_ in rates) - spacing
        runner.run(case, edge, trials)
    return False


def _fine(runner, case, column, trials):
    return [r for r in runner.rates(case, column) if r[2] >= trials]


def measure(runner, case, args):
    bracketed = coarse(runner, case, args.coarse_slots, 1.0) and refine(runner, case, args.fine_slots, args.spacing)
    entry = {"ack_res": PAYLOADS[case.bits], "bracketed": bracketed}
    for column, name in enumerate(runner.columns(case), 1):
        found = crossing(_fine(runner, case, column, args.fine_slots))
        if found:
            entry[f"{name}_db"], entry[f"{name}_spread_db"] = found[0], found[1]
    return entry


def judge_phase(entry):
    problems = []
    if not entry["bracketed"]:
        problems.append("the 1% point is not bracketed")
    for state in ("off", "on"):
        if f"fixed_{state}_db" in entry and f"float_{state}_db" in entry:
            gap = entry[f"gap_{state}_db"] = entry[f"fixed_{state}_db"] - entry[f"float_{state}_db"]
            if abs(gap) > LIMIT_DB:
                problems.append(f"scaling {state}: gap {gap:+.2f} dB beyond {LIMIT_DB} dB")
        else:
            problems.append(f"scaling {state}: no 1% point")
    return problems


def judge_changing(entry):
    if not entry["bracketed"] or "fixed_off_db" not in entry or "fixed_on_db" not in entry:
        return ["the 1% point is not bracketed"]
    entry["gain_db"] = entry["fixed_off_db"] - entry["fixed_on_db"]
    entry["gain_spread_db"] = math.hypot(entry["fixed_off_spread_db"], entry["fixed_on_spread_db"])
    return []


def repeat_release(points, release):
    # every point of the release 1.0 record that this run measured on as many slots has the same errors
    compared = differ = 0
    for case in RUNS["phase"]["cases"]:
        for row in release["points"].get(case.label, []):
            point = points[case].get(row["snr_db"])
            if point is None or point[0] != row["slots"]:
                continue
            compared += 1
            differ += (point[1], point[2]) != (row["fixed_errors"], row["float_errors"])
    figures = {}
    for case in RUNS["phase"]["cases"]:
        before = release["summary"].get(case.label, {})
        figures[case.label] = {name: before.get(f"{name}_db") for name in ("fixed", "float")}
    return {"points_compared": compared, "points_differing": differ, "release_figures": figures}


def commit():
    model = Path(__file__).resolve().parents[1]
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=model, capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "."], cwd=model,
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + ("+modified" if dirty else "")


def figure(entry, name):
    value = entry.get(f"{name}_db")
    return "not bracketed" if value is None else f"{value:.2f} ± {entry[f'{name}_spread_db']:.2f}"


def signed(entry, name):
    return f"{entry[name]:+.2f}" if name in entry else ""


def write_record(out, record):
    out.mkdir(parents=True, exist_ok=True)
    (out / "results.json").write_text(json.dumps(record, indent=1) + "\n")
    config = record["config"]
    summary = record["summary"]
    repeat = summary["release"]

    lines = ["<!-- generated by python3 -m pusch.errorrate, do not edit -->",
             "# HARQ-ACK error rate with the per-symbol noise estimate", ""]
    lines += [
        "The fixed-point model and its floating-point twin decode the same received grids, and the twin "
        "takes the grid before the 12-bit quantizer. Each slot is a type A PUSCH of 14 symbols with DM-RS on "
        "symbols 2 and 11, PT-RS every 24 subcarriers on each of the other symbols and "
        f"{config['modulation']}. At 0 dB the DM-RS has the power of the data and data on the other comb. "
        "At 3 dB the other comb is empty and the DM-RS is sent sqrt 2 above the data (descriptor W2 bit 9 "
        "set). The channel is the model's phase-noise channel "
        f"({config['phase_noise_rms_degrees']:.2f} degrees rms), a two-path beam-combined response, "
        f"a residual offset of {FREQUENCY_OFFSET:.0f} Hz and AWGN at the stated SNR per RE. The host "
        "decodes the HARQ-ACK by correlation over every codeword. Every slot is decoded with the scaling "
        f"off (NOISE_CONTROL {SCALING_OFF:08X}) and on ({SCALING_ON:08X}), at the reset floor of 2^-10 "
        "and UCI_SCALE 32.",
        "",
        f"Command: `{config['command']}` at {config['commit']}, {config['workers']} "
        f"worker{'s' if config['workers'] != 1 else ''}, {config['runtime_s']:.0f} s. "
        f"Result: {'pass' if summary['pass'] else 'FAIL'}.",
        "",
        "## Phase-noise channel",
        "",
        "The gap is the fixed-point 1% SNR less the floating-point one and must lie within "
        f"±{LIMIT_DB} dB with the scaling off and on. The ± figures are one standard deviation of the "
        "binomial counts carried through the interpolation.",
        "",
        "| Payload | DM-RS (dB) | Fixed off (dB) | Float off (dB) | Gap off (dB) | Fixed on (dB) | Float on (dB) "
        "| Gap on (dB) | Result |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    for case in RUNS["phase"]["cases"]:
        entry = summary[case.run][case.label]
        lines.append(f"| {case.bits} bits | {case.power} | {figure(entry, 'fixed_off')} | "
                     f"{figure(entry, 'float_off')} | {signed(entry, 'gap_off_db')} | {figure(entry, 'fixed_on')} | "
                     f"{figure(entry, 'float_on')} | {signed(entry, 'gap_on_db')} | "
                     f"{'pass' if not entry['problems'] else '; '.join(entry['problems'])} |")

    lines += ["", "With the scaling off the run must repeat the release 1.0 record (`release-1.0.json`, "
              "the record of this run before the noise estimate). "
              f"Of its points, {repeat['points_compared']} were measured here on as many slots, and "
              f"{repeat['points_differing']} of them differ in a fixed-point or floating-point error count.", "",
              "| Payload | DM-RS (dB) | Release 1.0 fixed (dB) | Fixed off (dB) | Release 1.0 float (dB) "
              "| Float off (dB) |",
              "|---|---|---|---|---|---|"]
    for case in RUNS["phase"]["cases"]:
        entry = summary[case.run][case.label]
        before = repeat["release_figures"][case.label]
        cells = []
        for name in ("fixed", "float"):
            value = before[name]
            cells += ["" if value is None else f"{value:.2f}", figure(entry, f"{name}_off")]
        lines.append(f"| {case.bits} bits | {case.power} | " + " | ".join(cells) + " |")

    lines += ["", "## Changing noise", "",
              f"The same link with the DM-RS at 0 dB, but every symbol's SNR is offset in each slot by a value "
              f"drawn uniformly within ±{SPREAD_DB:.0f} dB of the stated SNR, which is the axis. Only the "
              "fixed-point model is run. The gain is the 1% SNR with the scaling off less that with it on. "
              "With the ACK REs of the NR mapping every ACK RE lies on symbol 3, and in the six-symbol layout "
              f"the ACK REs are four on each of symbols {', '.join(map(str, SPREAD_SYMBOLS))}.", "",
              "| Payload | ACK layout | Fixed off (dB) | Fixed on (dB) | Gain (dB) |",
              "|---|---|---|---|---|"]
    for case in RUNS["changing"]["cases"]:
        entry = summary[case.run][case.label]
        gain = f"{entry['gain_db']:+.2f} ± {entry['gain_spread_db']:.2f}" if "gain_db" in entry else \
            "; ".join(entry["problems"])
        layout = "six symbols" if case.spread_layout else "NR, symbol 3"
        lines.append(f"| {case.bits} bits | {layout} | {figure(entry, 'fixed_off')} | "
                     f"{figure(entry, 'fixed_on')} | {gain} |")

    if record.get("note"):
        lines += ["", "## Notes", "", record["note"]]

    lines += ["", "## Points", ""]
    for name, run in RUNS.items():
        columns = run["columns"]
        lines += [f"| Run | Case | SNR (dB) | Slots | " + " | ".join(c.replace("_", " ") for c in columns) + " |",
                  "|---|---|---|---|" + "---|" * len(columns)]
        for case in run["cases"]:
            for row in record["points"][name][case.label]:
                lines.append(f"| {name} | {case.label} | {row['snr_db']:.2f} | {row['slots']} | "
                             + " | ".join(str(row[c]) for c in columns) + " |")
        lines.append("")
    (out / "README.md").write_text("\n".join(lines))


def table(points):
    return {name: {case.label: [dict(snr_db=snr, slots=p[0], **dict(zip(run["columns"], p[1:])))
                                for snr, p in sorted(points[case].items())] for case in run["cases"]}
            for name, run in RUNS.items()}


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

    if args.rewrite:
        if not (out / "results.json").exists():
            print(f"no {out / 'results.json'} to rewrite", flush=True)
            return 1
        record = json.loads((out / "results.json").read_text())
        if args.note is not None:
            record["note"] = args.note
        write_record(out, record)
        return 0 if record["summary"]["pass"] else 1

    release_path = out / "release-1.0.json"
    if not release_path.exists():
        print(f"no {release_path}: the scaling-off run has nothing to repeat", flush=True)
        return 1
    release = json.loads(release_path.read_text())
    if args.coarse_slots < CHUNK or args.fine_slots < CHUNK or args.spacing <= 0:
        parser.error(f"slot counts must be at least {CHUNK} and the spacing positive")
    workers = max(1, min(args.workers, MAX_WORKERS))

    runner = Runner(workers, args.seed)
    summary = {}
    ok = True
    for name, run in RUNS.items():
        judge = judge_phase if name == "phase" else judge_changing
        summary[name] = {}
        for case in run["cases"]:
            entry = measure(runner, case, args)
            entry["problems"] = judge(entry)
            summary[name][case.label] = entry
            ok = ok and not entry["problems"]
            print(f"{name} {case.label}: " + ", ".join(f"{key} {value:+.2f}" for key, value in entry.items()
                                                       if key.endswith("_db") and "spread" not in key)
                  + (f"  {'; '.join(entry['problems'])}" if entry["problems"] else ""), flush=True)
    runner.pool.close()
    runner.pool.join()

    repeat = repeat_release(runner.points, release)
    summary["release"] = repeat
    if repeat["points_differing"] or not repeat["points_compared"]:
        ok = False
    for case in RUNS["phase"]["cases"]:
        entry = summary["phase"][case.label]
        for name in ("fixed", "float"):
            before = repeat["release_figures"][case.label][name]
            now = entry.get(f"{name}_off_db")
            if before is None or now is None or abs(now - before) > REPEAT_DB:
                entry["problems"].append(f"{name} off does not repeat release 1.0")
                ok = False
    summary["pass"] = ok

    config = {"modulation": SETUP["modulation"], "setup": SETUP, "boosted": BOOSTED, "dmrs_power_db": POWERS_DB,
              "ack_res": PAYLOADS, "seed": args.seed, "workers": workers, "coarse_slots": args.coarse_slots,
              "fine_slots": args.fine_slots, "spacing_db": args.spacing, "frequency_offset_hz": FREQUENCY_OFFSET,
              "phase_noise_rms_degrees": channel.PhaseNoise().rms_degrees(), "limit_db": LIMIT_DB,
              "noise_control": {"off": SCALING_OFF, "on": SCALING_ON}, "spread_db": SPREAD_DB,
              "spread_symbols": SPREAD_SYMBOLS, "cases": [asdict(c) for r in RUNS.values() for c in r["cases"]],
              "commit": commit(), "runtime_s": time.time() - runner.start,
              "command": f"python3 -m pusch.errorrate --out {args.out} --workers {workers} --seed {args.seed} "
                         f"--coarse-slots {args.coarse_slots} --fine-slots {args.fine_slots} --spacing {args.spacing}"}
    record = {"config": config, "summary": summary, "points": table(runner.points), "note": args.note or ""}
    write_record(out, record)
    print("pass" if ok else "FAIL", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
