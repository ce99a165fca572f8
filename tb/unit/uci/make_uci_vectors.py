"""Equalized stream and expected UCI reports for the uci_demap testbench, from the fixed-point model.

stream.txt holds one record a line: "0 slot modulation ack_res csi1_res scale" followed by a line
"enable word0 ... word13" (the scaling enable and the noise word of each symbol in hex) and
14 x 768 lines "x class sizes" (x as I and Q, 6 hex digits, sizes the part 2 size set that the
slot writer gives the RE), "1 slot reason 0 0 0" for a drop, "2 hold 0 0 0 0" to stop (1) or
resume (0) taking reports, "3 symbol 0 0 0 0" to cut the next slot inside that symbol by a core
reset, "4 slot size symbol 0 0" for a part 2 request sent after the REs of that symbol of the next
slot (or at once for symbol 15) and "5 0 0 0 0 0" to wait until no part 2 request is held.
reports.txt holds, for every report that the host must take, "slot length candidates" followed by
the body bytes and the candidate soft bits that must sit in the buffer, one hex byte a line.
part2.txt holds every part 2 report as "slot length" and its body bytes, refusals.txt every
refused request as "reason slot", trace.txt the soft bits of every UCI RE of the slots that
are not cut, "slot count" and then "qm bytes" a line, and scales.txt "enable uci_scale word S"
for every symbol of those slots that carries UCI REs.
"""

import argparse
import dataclasses
import math
import sys
from pathlib import Path

import numpy as np

from pusch import fixed, frames, gold, nrmap, part2
from pusch.classify import DMRS, PTRS, UNUSED, classify
from pusch.descriptor import CSI_PART1, CSI_PART2, HARQ_ACK, Descriptor, Run
from pusch.frames import SYMBOLS
from pusch.vectors import qam

FIRST_SLOT = 65533
RE_SCALE = 512.0
MODULATIONS = {"QPSK": 0, "16QAM": 1, "64QAM": 2, "256QAM": 3}
QUEUE_DEPTH = 4


def descriptor(slot, modulation, dmrs=(2, 11), ptrs=False, runs=None, ack=0, csi1=0, csi2=(), check=True):
    desc = Descriptor(carrier=0, slot=slot, first_symbol=0, num_symbols=14, dmrs_mask=nrmap.mask(dmrs), comb=0,
                      data_on_dmrs=0, modulation=MODULATIONS[modulation],
                      ptrs_mask=nrmap.mask(nrmap.ptrs_symbols(0, 14, list(dmrs), 2)) if ptrs else 0,
                      ptrs_offset=0, ptrs_spacing_code=1 if ptrs else 0,
                      dmrs_states=[gold.x2_state(1000 + 7 * d + slot) for d in range(4)], runs=[])
    desc = nrmap.with_uci(desc, ack, csi1, list(csi2)) if runs is None else Descriptor(**dict(vars(desc), runs=runs))
    if check and desc.check() != 0:
        raise ValueError(f"slot {slot}: descriptor check {desc.check()}")
    return desc


def synthesize(desc, rng, snr_db, turn):
    # random QAM on every PUSCH RE, pilots on DM-RS and PT-RS, one complex gain and white noise
    classes, _, malformed = classify(desc)
    assert not malformed
    bits = rng.integers(0, 2, size=(14, 768, desc.qm))
    tx = qam(bits.reshape(-1, desc.qm), desc.qm).reshape(14, 768)
    tx[classes == UNUSED] = 0
    reference = None
    for d, s in enumerate(desc.dmrs_symbols):
        c = gold.sequence(desc.dmrs_states[d], 768).reshape(-1, 2).astype(np.float64)
        value = ((1 - 2 * c[:, 0]) + 1j * (1 - 2 * c[:, 1])) / math.sqrt(2)
        tx[s, desc.comb::2] = value
        if d == 0:
            reference = value
    ptrs = np.nonzero(classes == PTRS)
    tx[ptrs] = reference[(ptrs[1] - desc.comb) >> 1]
    assert np.all(tx[classes == DMRS] != 0)

    noise = RE_SCALE * 10 ** (-snr_db / 20)
    rx = tx * RE_SCALE * 0.9 * np.exp(1j * turn)
    rx = rx + noise * (rng.standard_normal(rx.shape) + 1j * rng.standard_normal(rx.shape)) / math.sqrt(2)
    return np.stack([np.rint(rx.real), np.rint(rx.imag)], axis=-1).clip(-2048, 2047).astype(np.int64)


def burst_runs():
    # 149 UCI REs within the first 184 subcarriers of symbol 3, the peak write rate at 256QAM
    return [Run(HARQ_ACK, 0, 3, 1, 24, 0), Run(CSI_PART1, 0, 3, 1, 30, 0),
            Run(CSI_PART2, 0, 3, 1, 60, 0), Run(CSI_PART2, 1, 3, 2, 65, 1)]


def spread_runs():
    # a few UCI REs on every symbol but the DM-RS symbols 2 and 11, so that every symbol's scale is
    # seen, and candidates on eight of them (32 runs, the most a descriptor takes)
    runs = []
    for symbol in (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13):
        runs += [Run(HARQ_ACK, 0, symbol, 10, 4, 0), Run(CSI_PART1, 0, symbol, 10, 4, 3)]
        if symbol <= 8:
            runs.append(Run(CSI_PART2, 0, symbol, 10, 2, 6))
    return runs


def word(e, m):
    return (e << 16) | m


# Noise words by symbol that take S through both shift directions, the saturation at 131,071 with
# every uci_scale but 0, and 0 from e = 144 up. Symbols 2 and 11 are DM-RS symbols and carry no UCI.
WORDS_SHIFTS = [word(100, 0x8000), word(111, 0xFFFF), word(128, 0x8000), word(112, 0x9234),
                word(124, 0x8000), word(126, 0xC000), word(127, 0xFFFF), word(128, 0x8000),
                word(131, 0xA5A5), word(140, 0xF000), word(143, 0x8000), word(0, 0x8000),
                word(144, 0x8000), word(200, 0xFFFF)]
WORDS_LEFT = [word(121, 0x8000), word(122, 0xFE00), word(128, 0x8000), word(123, 0x81FF),
              word(125, 0xBFFF), word(127, 0x8000), word(118, 0x8000), word(119, 0xF7FF),
              word(120, 0x9000), word(126, 0xE000), word(129, 0x8800), word(255, 0xFFFF),
              word(130, 0xC123), word(127, 0xA000)]


# hold stops the host from taking reports from before that slot until after it, so that reports
# are lost to a reclaimed buffer half (slots 2 to 5) and to a full queue (slots 8 to 12), slot 14
# is cut by a core reset, and the drop of slot 15 arrives in the first cycle after that reset
SLOTS = [
    {"modulation": "QPSK", "ack": 64, "csi1": 200, "csi2": (100, 150), "scale": 32, "snr": 18.0},
    {"modulation": "16QAM", "ack": 40, "csi1": 100, "csi2": (60, 90), "scale": 200, "snr": 22.0, "ptrs": True,
     "noise": "model"},
    {"drop": 3},
    {"modulation": "64QAM", "ack": 30, "csi1": 100, "csi2": (20, 35), "scale": 7, "snr": 26.0,
     "noise": WORDS_SHIFTS, "enable": False},
    {"modulation": "256QAM", "runs": "burst", "scale": 32, "snr": 30.0},
    {"modulation": "QPSK", "ack": 8, "csi1": 20, "scale": 255, "snr": 10.0, "hold": "start"},
    {"modulation": "16QAM", "ack": 12, "csi1": 0, "scale": 1, "snr": 20.0, "requests": [(3, [(-1, 0)])]},
    {"modulation": "64QAM", "ack": 0, "csi1": 30, "csi2": (20,), "scale": 64, "snr": 20.0},
    {"modulation": "256QAM", "ack": 10, "csi1": 40, "scale": 32, "snr": 30.0, "hold": "end",
     "requests": [(2, [(-1, 0)])]},
    {"drop": 1},
    {"modulation": "256QAM", "ack": 30, "csi1": 50, "csi2": (40, 45), "scale": 40, "snr": 28.0,
     "noise": WORDS_LEFT[::-1], "enable": False},
    {"drop": 4, "hold": "start"},
    {"drop": 5},
    {"drop": 2},
    {"drop": 3},
    {"drop": 1, "hold": "end"},
    {"modulation": "QPSK", "ack": 0, "csi1": 0, "scale": 32, "snr": 20.0},
    {"modulation": "16QAM", "ack": 20, "csi1": 30, "csi2": (10,), "scale": 32, "snr": 20.0, "reset": 5},
    {"drop": 2},
    {"modulation": "64QAM", "ack": 16, "csi1": 50, "csi2": (30,), "scale": 90, "snr": 24.0},
    # part 2: the review case (16QAM, 16 CSI part 1 REs, 720 free REs, sizes of 144 and 240 REs)
    {"modulation": "16QAM", "ptrs": True, "ack": 0, "csi1": 16, "csi2": (144, 240), "scale": 32, "snr": 22.0,
     "noise": "model"},
    {"modulation": "QPSK", "ack": 10, "csi1": 20, "csi2": (100, 60, 140, 0), "scale": 48, "snr": 14.0,
     "requests": [(4, [(-1, 1), (-1, 0), (0, 0), (-1, 4), (-2, 0)])]},
    {"modulation": "64QAM", "ack": 6, "csi1": 20, "csi2": (30, 45, 20, 60), "scale": 32, "snr": 24.0,
     "requests": [(2, [(-1, 3), (-1, 2)])]},
    {"drop": 3},
    {"modulation": "256QAM", "ack": 8, "csi1": 16, "csi2": (24, 40, 32, 10), "scale": 20, "snr": 30.0,
     "requests": [(1, [(-1, 0), (-2, 2), (-2, 3), (-3, 0)])]},
    {"modulation": "16QAM", "ptrs": True, "ack": 0, "csi1": 16, "csi2": (144, 240), "scale": 60, "snr": 18.0,
     "noise": [word(125, 0x8000)] + WORDS_SHIFTS[1:], "after": [[(0, 0), (-1, 1)], [(-1, 1), (-1, 3)]]},
    {"modulation": "QPSK", "ack": 0, "csi1": 100, "csi2": (200, 150, 0, 90), "scale": 32, "snr": 12.0},
    # beyond the check on the descriptor, so the request is refused for its soft bits
    {"modulation": "QPSK", "ack": 100, "csi1": 300, "csi2": (200,), "scale": 32, "snr": 12.0, "unchecked": True,
     "requests": [(12, [(-1, 1)])], "after": [[(0, 0), (-1, 0)]]},
    {"modulation": "16QAM", "ack": 4, "csi1": 8, "scale": 32, "snr": 20.0},
    # the scaling on, with the estimates of the model and with chosen noise words
    {"modulation": "256QAM", "runs": "spread", "scale": 32, "snr": 24.0, "noise": WORDS_SHIFTS},
    {"modulation": "16QAM", "runs": "spread", "scale": 3, "snr": 16.0, "noise": WORDS_LEFT},
    {"modulation": "QPSK", "runs": "spread", "scale": 255, "snr": 8.0, "noise": WORDS_LEFT, "after": [[(0, 0)]]},
    {"modulation": "64QAM", "runs": "spread", "scale": 0, "snr": 20.0, "noise": WORDS_SHIFTS},
    {"modulation": "64QAM", "runs": "spread", "scale": 90, "snr": 18.0, "noise": WORDS_SHIFTS[::-1]},
]


def hexbyte(value):
    return f"{int(value) & 0xFF:02x}"


def with_noise(result, entry, scale):
    # the soft bits of the slot from the model's estimate or chosen words, the scaling on unless
    # the entry turns it off
    noise = entry.get("noise")
    if noise is None:
        return result, False
    enable = entry.get("enable", True)
    words = result.noise if isinstance(noise, str) else np.array(noise, dtype=np.int64)
    per_symbol = fixed.soft_scale(words, scale, enable)
    soft = {kind: fixed.soft_bits(result.x, result.classes, code, result.qm, per_symbol)
            for kind, code in (("ack", fixed.ACK), ("csi1", fixed.CSI1), ("csi2", fixed.CSI2))}
    return dataclasses.replace(result, noise=words, scale=per_symbol, soft=soft), enable


def slot_stream(slot, desc, result, scale, enable):
    classes = result.classes
    lines = [f"0 {slot} {desc.modulation} {int((classes == 4).sum())} {int((classes == 5).sum())} {scale}"]
    lines.append(f"{int(enable)} " + " ".join(f"{int(w):06x}" for w in result.noise))
    for s in range(14):
        for k in range(768):
            xi, xq = (int(v) & 0xFFF for v in result.x[s, k])
            lines.append(f"{(xi << 12) | xq:06x} {int(classes[s, k])} {int(result.sizes[s, k]):x}")
    return lines


def trace_lines(slot, result):
    # soft bits of every UCI RE in stream order, as the demapper writes them
    s, k = np.nonzero(np.isin(result.classes, (4, 5, 6)))
    D = fixed.distances(result.x[s, k, 0], result.x[s, k, 1], result.qm)
    soft = fixed.scaled(D, result.scale[s][:, None]).reshape(len(s), result.qm).astype(np.int64)
    lines = [f"{slot} {len(s)}"]
    lines += [f"{result.qm} " + "".join(hexbyte(b) for b in row) for row in soft]
    return lines


def later(a, b):
    difference = (a - b) & 0xFFFF
    return difference != 0 and difference < 0x8000


class UnitPart2:
    """The request checks of the UCI unit, event by event, as the testbench meets them."""

    def __init__(self):
        self.reset()
        self.reports = []
        self.refusals = []

    def reset(self):
        self.halves = [None, None]
        self.last = None
        self.known_after = None
        self.held = False
        self.pending = None

    def claim(self, half):
        if self.halves[half] is not None:
            self.known_after = self.halves[half]["slot"]
        self.halves[half] = None
        if self.pending is not None and self.pending["half"] == half and not self.pending["copied"]:
            self.refusals.append((part2.EXPIRED, self.pending["slot"]))
            self.pending = None
            self.held = False

    def complete(self, slot, half=None, result=None):
        if self.last is None:
            self.known_after = (slot - 1) & 0xFFFF
        self.last = slot
        if result is not None:
            self.halves[half] = {"slot": slot, "result": result, "served": False}

    def request(self, slot, size, holding):
        found = [h for h in (0, 1) if self.halves[h] is not None and self.halves[h]["slot"] == slot]
        if size > 3:
            reason = part2.SIZE_RANGE
        elif self.last is None or later(slot, self.last):
            reason = part2.NOT_QUEUED
        elif not found:
            reason = part2.DROPPED if later(slot, self.known_after) else part2.EXPIRED
        elif self.halves[found[0]]["served"]:
            reason = part2.REPEATED
        else:
            entry = self.halves[found[0]]
            result = entry["result"]
            bits = part2.soft_bits(result, size)
            if len(result.soft["ack"]) + len(result.soft["csi1"]) + len(bits) > part2.REPORT_LIMIT:
                reason = part2.TOO_MANY
            elif self.held:
                reason = part2.BUSY
            else:
                entry["served"] = True
                self.held = True
                self.pending = {"half": found[0], "slot": slot, "copied": False,
                                "body": frames.part2_report_body(slot, size, bits)}
                if not holding:
                    self.copied()
                return
        self.refusals.append((reason, slot))

    def copied(self):
        if self.pending is not None and not self.pending["copied"]:
            self.pending["copied"] = True
            self.reports.append(self.pending["body"])

    def wait(self):
        self.held = False
        self.pending = None


def requests_now(stream, unit, slot, requests, holding):
    # a request names its slot relative to the slot record it belongs to
    if not holding:
        stream.append("5 0 0 0 0 0")
        unit.wait()
    for offset, size in requests:
        target = (slot + offset) & 0xFFFF
        stream.append(f"4 {target} {size} 15 0 0")
        unit.request(target, size, holding)
    # the next slot claims a buffer half, so it waits for the copy of a request served here
    if not holding:
        stream.append("5 0 0 0 0 0")
        unit.wait()


def build(out, seed, corrupt):
    out.mkdir(parents=True, exist_ok=True)
    stream, taken, trace, scales = [], [], [], []
    queue = []
    holding = False
    half = 0
    lost = 0
    expected_discards = 0
    unit = UnitPart2()
    for index, entry in enumerate(SLOTS):
        slot = (FIRST_SLOT + index) & 0xFFFF
        if entry.get("hold") == "start":
            stream.append("2 1 0 0 0 0")
            holding = True

        if "drop" in entry:
            stream.append(f"1 {slot} {entry['drop']} 0 0 0")
            report = [slot, bytearray(frames.report_body(slot, [], [], drop_reason=entry["drop"])), [], None]
            unit.complete(slot)
        else:
            runs = {"burst": burst_runs, "spread": spread_runs}.get(entry.get("runs"), lambda: None)()
            desc = descriptor(slot, entry["modulation"], ptrs=entry.get("ptrs", False), runs=runs,
                              ack=entry.get("ack", 0), csi1=entry.get("csi1", 0), csi2=entry.get("csi2", ()),
                              check=not entry.get("unchecked", False))
            rng = np.random.default_rng([seed, index])
            y = synthesize(desc, rng, entry["snr"], turn=0.3 * index)
            result = fixed.process_slot(y, desc, uci_scale=entry["scale"])
            result, enable = with_noise(result, entry, entry["scale"])
            assert len(result.noise) == SYMBOLS
            if "reset" in entry:
                # a core reset inside the slot clears the unit, and the slot is never reported
                stream.append(f"3 {entry['reset']} 0 0 0 0")
                stream += slot_stream(slot, desc, result, entry["scale"], enable)
                queue, half, lost = [], 0, 0
                unit.reset()
                continue

            # requests sent while the slot is read, after the REs of one symbol
            if "requests" in entry and not holding:
                stream.append("5 0 0 0 0 0")
                unit.wait()
            unit.claim(half)
            for symbol, requests in entry.get("requests", []):
                for offset, size in requests:
                    target = (slot + offset) & 0xFFFF
                    stream.append(f"4 {target} {size} {symbol} 0 0")
                    unit.request(target, size, holding)
            stream += slot_stream(slot, desc, result, entry["scale"], enable)
            trace += trace_lines(slot, result)
            for symbol in sorted(set(np.nonzero(np.isin(result.classes, (4, 5, 6)))[0])):
                scales.append(f"{int(enable)} {entry['scale']} {int(result.noise[symbol]):06x} "
                              f"{int(result.scale[symbol])}")
            unit.complete(slot, half, result)
            report = [slot, bytearray(frames.slot_report_body(slot, result)), list(result.soft["csi2"]), half]

            # the slot takes the next buffer half, and a report still queued there is lost with all older ones
            claimed = [i for i, r in enumerate(queue) if r[3] == half]
            if claimed:
                lost += claimed[0] + 1
                queue = queue[claimed[0] + 1:]
            half ^= 1

        if len(queue) == QUEUE_DEPTH:
            queue.pop(0)
            lost += 1
        queue.append(report)

        if entry.get("hold") == "end":
            stream.append("2 0 0 0 0 0")
            holding = False
            if unit.pending is not None:
                stream.append("5 0 0 0 0 0")
            unit.copied()
        for requests in entry.get("after", []):
            requests_now(stream, unit, slot, requests, holding)
        if not holding and queue:
            # the gap count goes into the first report taken after a loss
            if lost:
                queue[0][1][2] |= frames.STATUS_GAP
                queue[0][1][4:6] = min(lost, 0xFFFF).to_bytes(2, "big")
                expected_discards += lost
                lost = 0
            taken += queue
            queue = []

    lines = []
    for number, (slot, body, candidates, _) in enumerate(taken):
        if corrupt and number == 0:
            body[17] ^= 0x01
        lines.append(f"{slot} {len(body)} {len(candidates)}")
        lines += [hexbyte(b) for b in body]
        lines += [hexbyte(c) for c in candidates]

    if corrupt and unit.reports:
        body = bytearray(unit.reports[0])
        body[20] ^= 0x01
        unit.reports[0] = bytes(body)
    part2_lines = []
    for body in unit.reports:
        part2_lines.append(f"{int.from_bytes(body[:2], 'big')} {len(body)}")
        part2_lines += [hexbyte(b) for b in body]

    (out / "stream.txt").write_text("\n".join(stream) + "\n")
    (out / "reports.txt").write_text("\n".join(lines) + "\n")
    (out / "summary.txt").write_text(f"{len(taken)} {expected_discards} {len(unit.reports)} {len(unit.refusals)}\n")
    (out / "part2.txt").write_text("\n".join(part2_lines) + "\n")
    (out / "refusals.txt").write_text("".join(f"{reason} {slot}\n" for reason, slot in unit.refusals))
    (out / "trace.txt").write_text("\n".join(trace) + "\n")
    (out / "scales.txt").write_text("\n".join(scales) + "\n")
    return len(taken), expected_discards


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected soft bit")
    args = parser.parse_args(argv)
    count, discards = build(args.out, args.seed, args.corrupt)
    print(f"{count} reports and {discards} discards written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
