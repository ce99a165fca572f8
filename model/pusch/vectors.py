import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

from . import channel, fixed, frames, gold, harq, nrmap, part2
from .classify import ACK, CSI1, CSI2, DATA, DMRS, PTRS, classify
from .descriptor import Descriptor

CARRIERS = 4
MODULATIONS = {"QPSK": 0, "16QAM": 1, "64QAM": 2, "256QAM": 3}
SLOTS_PER_FRAME = 80
SLOT_US = 125.0
SYMBOL_US = SLOT_US / 14
RELOCK_SLOTS = 10
DEFAULT_CELL_IDS = (101, 102, 103, 104)

DROP_NO_DESCRIPTOR = 1
DROP_FRAME = 3


def qam(bits, qm):
    # Gray mapping of NR; Physical channels and modulation, section 5.1
    b = 1 - 2 * np.asarray(bits, dtype=np.float64).reshape(-1, qm)
    i, q = b[:, 0], b[:, 1]
    if qm == 2:
        return (i + 1j * q) / math.sqrt(2)
    if qm == 4:
        return (i * (2 - b[:, 2]) + 1j * q * (2 - b[:, 3])) / math.sqrt(10)
    if qm == 6:
        return (i * (4 - b[:, 2] * (2 - b[:, 4])) + 1j * q * (4 - b[:, 3] * (2 - b[:, 5]))) / math.sqrt(42)
    if qm == 8:
        return (i * (8 - b[:, 2] * (4 - b[:, 4] * (2 - b[:, 6])))
                + 1j * q * (8 - b[:, 3] * (4 - b[:, 5] * (2 - b[:, 7])))) / math.sqrt(170)
    raise ValueError(f"no modulation with {qm} bits")


def dmrs_init(slot, symbol, cell_id):
    # n_SCID = 0, per NR; Physical channels and modulation, section 6.4.1.1.1.1
    slot_in_frame = slot % SLOTS_PER_FRAME
    return ((1 << 17) * (14 * slot_in_frame + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id) % (1 << 31)


def dmrs_boost(pattern):
    power = pattern.get("dmrs_power_db", 0)
    if power not in (0, 3):
        raise ValueError(f"dmrs_power_db {power} is neither 0 nor 3")
    return int(power == 3)


def pattern_descriptor(pattern, carrier, slot, cell_id):
    first = pattern["first_symbol"]
    length = pattern["num_symbols"]
    if "dmrs_symbols" in pattern:
        dmrs = list(pattern["dmrs_symbols"])
    else:
        dmrs = nrmap.dmrs_symbols(pattern["mapping"], first, length, pattern["additional_positions"],
                                  pattern.get("typea_position", 2))
    comb = pattern.get("comb", 0)
    density = pattern.get("ptrs_time_density", 0)
    if density:
        spacing = pattern.get("ptrs_frequency_density", 24)
        ptrs_mask = nrmap.mask(nrmap.ptrs_symbols(first, length, dmrs, density))
        offset = nrmap.ptrs_offset(comb, spacing, harq.RNTI, pattern.get("ptrs_resource_offset", 0))
        code = {24: 1, 48: 2}[spacing]
    else:
        ptrs_mask, offset, code = 0, 0, 0
    states = [gold.x2_state(dmrs_init(slot, s, cell_id)) for s in dmrs] + [0] * (4 - len(dmrs))
    desc = Descriptor(carrier=carrier, slot=slot & 0xFFFF, first_symbol=first, num_symbols=length,
                      dmrs_mask=nrmap.mask(dmrs), comb=comb, data_on_dmrs=int(pattern.get("data_on_dmrs", 0)),
                      modulation=MODULATIONS[pattern["modulation"]], ptrs_mask=ptrs_mask, ptrs_offset=offset,
                      ptrs_spacing_code=code, dmrs_boost=dmrs_boost(pattern), dmrs_states=states, runs=[])
    return nrmap.with_uci(desc, pattern.get("ack_res", 0), pattern.get("csi1_res", 0), pattern.get("csi2_res", []))


def codeword_positions(classes):
    return np.nonzero(np.isin(classes, (DATA, ACK, CSI1, CSI2)))


def ack_bit_indices(classes, qm):
    order = np.isin(classes, (DATA, ACK, CSI1, CSI2)).reshape(-1)
    rank = np.cumsum(order) - 1
    ack = np.nonzero((classes == ACK).reshape(-1))[0]
    return (rank[ack][:, None] * qm + np.arange(qm)).reshape(-1)


def transmit(desc, rng, cell_id, ack_payload):
    classes, _, malformed = classify(desc)
    if malformed:
        raise ValueError("descriptor is malformed")
    qm = desc.qm
    grid = np.zeros(classes.shape, dtype=np.complex128)

    symbols, subcarriers = codeword_positions(classes)
    raw = rng.integers(0, 2, symbols.size * qm).astype(np.int64)
    ack_index = ack_bit_indices(classes, qm)
    if ack_payload:
        raw[ack_index] = harq.rate_match(harq.encode(ack_payload, qm), ack_index.size)
    sequence = harq.scrambling_sequence(harq.scrambling_init(cell_id), raw.size)
    grid[symbols, subcarriers] = qam(harq.scramble(raw, sequence), qm)

    # the PT-RS keeps the power of the data when the DM-RS is boosted
    reference = None
    amplitude = math.sqrt(2) if desc.dmrs_boost else 1.0
    for d, s in enumerate(desc.dmrs_symbols):
        c = gold.sequence(desc.dmrs_states[d], 768).reshape(-1, 2).astype(np.float64)
        value = ((1 - 2 * c[:, 0]) + 1j * (1 - 2 * c[:, 1])) / math.sqrt(2)
        grid[s, desc.comb::2] = amplitude * value
        if d == 0:
            reference = value
    ptrs = np.nonzero(classes == PTRS)
    grid[ptrs] = reference[(ptrs[1] - desc.comb) >> 1]
    if np.any(grid[classes == DMRS] == 0):
        raise ValueError("DM-RS not placed")
    return grid, sequence[ack_index]


def fault_windows(case):
    windows = []
    first = case["first_slot"]
    for fault in case.get("faults", []):
        if fault["type"] not in ("clock_cut", "lane_slip"):
            continue
        start = fault["slot"]
        if fault["type"] == "clock_cut":
            carriers = [2 * fault["pair"], 2 * fault["pair"] + 1]
            end_us = start * SLOT_US + fault.get("symbol", 0) * SYMBOL_US + fault["duration_us"]
            last = int(math.ceil(end_us / SLOT_US)) + RELOCK_SLOTS
        elif fault["type"] == "lane_slip":
            carriers = [fault["carrier"]]
            last = start + RELOCK_SLOTS
        else:
            continue
        windows.append({"fault": fault["type"], "carriers": carriers,
                        "first_slot": (first + start) & 0xFFFF, "must_drop": [(first + start) & 0xFFFF],
                        "last_slot": (first + min(last, case["slots"] - 1)) & 0xFFFF, "reasons": [3, 4]})
    return windows


UCI_SCALE = 0x010
NOISE_CONTROL = 0x048
REGISTER_MASKS = {UCI_SCALE: 0xFF, NOISE_CONTROL: 0x8FFF0FFF}


def slot_register(case, index, address, value):
    # the reader samples UCI_SCALE and NOISE_CONTROL at the start of a slot's read, about a symbol
    # after the slot's last frame, so a write in any symbol of slot k applies from k
    for fault in case.get("faults", []):
        if fault["type"] == "register_write" and fault["address"] == address and fault["slot"] <= index:
            value = fault["value"] & REGISTER_MASKS[address]
    return value


def _deterministic_drops(case):
    drops = {}
    for fault in case.get("faults", []):
        if fault["type"] == "no_descriptor":
            drops[(fault["carrier"], fault["slot"])] = DROP_NO_DESCRIPTOR
        elif fault["type"] in ("bad_crc", "repeat_symbol0"):
            drops[(fault["carrier"], fault["slot"])] = DROP_FRAME
    return drops


def _repeats(case):
    # the frame at (carrier, slot, symbol) is the symbol 0 frame of an earlier or the same slot
    repeats = {}
    for fault in case.get("faults", []):
        if fault["type"] != "repeat_symbol0":
            continue
        slot, symbol, source = fault["slot"], fault["symbol"], fault["from_slot"]
        if not 0 <= source <= slot or (source == slot and symbol == 0):
            raise ValueError(f"repeat of symbol 0 of slot {source} at slot {slot} symbol {symbol}")
        repeats[(fault["carrier"], slot, symbol)] = source
    return repeats


def _corrupt(frame):
    # flip one payload bit and keep the old CRC
    frame = bytearray(frame)
    frame[100] ^= 0x10
    return bytes(frame)


def slot_stimulus(case, carrier, index):
    slot = (case["first_slot"] + index) & 0xFFFF
    cell_id = case.get("cell_ids", DEFAULT_CELL_IDS)[carrier]
    offset = case.get("frequency_offset_hz", [800.0, -600.0, 300.0, -1000.0])[carrier]
    rng = np.random.default_rng([case["seed"], carrier, index])
    pattern = case["patterns"][(index + carrier) % len(case["patterns"])]
    desc = pattern_descriptor(pattern, carrier, slot, cell_id)
    if desc.check() != 0:
        raise ValueError(f"slot {slot} carrier {carrier}: descriptor check {desc.check()}")
    payload = [int(b) for b in rng.integers(0, 2, pattern.get("ack_bits", 0))]
    grid, ack_sequence = transmit(desc, rng, cell_id, payload)
    received = channel.Channel(case["snr_db"], frequency_offset=offset).apply(grid, slot, rng)
    y = channel.quantize(received, channel.agc_scale(case["snr_db"]))
    return {"slot": slot, "desc": desc, "payload": payload, "ack_sequence": ack_sequence, "y": y}


# the request timing of the part 2 model holds only where slots follow each other undisturbed
PART2_FAULTS = ("bad_crc", "no_descriptor", "tx_reset")


def part2_requests(case):
    requests = case.get("part2_requests", [])
    if requests and any(f["type"] not in PART2_FAULTS for f in case.get("faults", [])):
        raise ValueError("part 2 requests need a case without link, clock or reset faults")
    for request in requests:
        # a request of at_slot t is sent with the host records of slot t + 1, which must exist
        if not 2 <= request["at_slot"] <= case["slots"] - 2:
            raise ValueError(f"part 2 request at slot {request['at_slot']} outside 2 to {case['slots'] - 2}")
        if not 0 <= request["carrier"] < CARRIERS or not 0 <= request["size"] <= 255:
            raise ValueError(f"bad part 2 request {request}")
    return requests


def run_case(case, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    drops = _deterministic_drops(case)
    requests = part2_requests(case)
    trackers = [part2.Carrier(case["first_slot"]) for _ in range(CARRIERS)]
    bad_frames = {(f["carrier"], f["slot"], f.get("symbol", 0)) for f in case.get("faults", [])
                  if f["type"] == "bad_crc"}
    repeats = _repeats(case)
    first_frames = {}
    uci_scale = case.get("uci_scale", 32)
    noise_control = case.get("noise_control", fixed.NOISE_CONTROL_RESET) & REGISTER_MASKS[NOISE_CONTROL]

    fh = [[] for _ in range(CARRIERS)]
    dl = [[] for _ in range(CARRIERS)]
    uci = [[] for _ in range(CARRIERS)]
    host = {}
    sequence = 0
    for index in range(case["slots"]):
        slot = (case["first_slot"] + index) & 0xFFFF
        for carrier in range(CARRIERS):
            stimulus = slot_stimulus(case, carrier, index)
            desc = stimulus["desc"]
            y = stimulus["y"]

            for symbol in range(14):
                frame = frames.build_fronthaul(carrier, slot, symbol, y[symbol])
                if symbol == 0:
                    first_frames[(carrier, index)] = frame
                if (carrier, index, symbol) in repeats:
                    frame = first_frames[(carrier, repeats[(carrier, index, symbol)])]
                if (carrier, index, symbol) in bad_frames:
                    frame = _corrupt(frame)
                fh[carrier].append(f"{slot} {symbol} {frame.hex()}")

            reason = drops.get((carrier, index), 0)
            if reason != DROP_NO_DESCRIPTOR:
                message = frames.descriptor_message(carrier, sequence, desc.encode())
                host.setdefault(index, []).append(f"{slot} {frames.ethernet_frame(message).hex()}")
                sequence += 1

            if reason:
                drop = frames.build_drop_frame(carrier, slot, reason)
                dl[carrier].append(f"{slot} {frames.DROP_SYMBOL} {drop.hex()}")
                uci[carrier].append(f"{slot} {frames.report_body(slot, [], [], drop_reason=reason).hex()}")
                trackers[carrier].add_slot(index, None)
                continue
            result = fixed.process_slot(y, desc, uci_scale=slot_register(case, index, UCI_SCALE, uci_scale),
                                        noise_control=slot_register(case, index, NOISE_CONTROL, noise_control))
            trackers[carrier].add_slot(index, result)
            for symbol, frame in enumerate(frames.decoder_frames(carrier, slot, result)):
                dl[carrier].append(f"{slot} {symbol} {frame.hex()}")
            uci[carrier].append(f"{slot} {frames.slot_report_body(slot, result).hex()}")
        print(f"slot {index + 1}/{case['slots']}", file=sys.stderr)

    # part 2 requests follow the descriptors that go out in the same slot
    for request in requests:
        index = request["at_slot"] + 1
        number = (case["first_slot"] + index) & 0xFFFF
        target = (case["first_slot"] + request["slot"]) & 0xFFFF
        message = frames.part2_request_message(request["carrier"], sequence, target, request["size"])
        host.setdefault(index, []).append(f"{number} {frames.ethernet_frame(message).hex()}")
        sequence += 1
    reports, events = part2.outcomes(requests, trackers)

    for carrier in range(CARRIERS):
        (out / f"fh_c{carrier}.txt").write_text("\n".join(fh[carrier]) + "\n")
        (out / f"dl_c{carrier}.txt").write_text("\n".join(dl[carrier]) + "\n")
        (out / f"uci_c{carrier}.txt").write_text("\n".join(uci[carrier]) + "\n")
        (out / f"p2_c{carrier}.txt").write_text(
            "".join(f"{trackers[carrier].number(index)} {body.hex()}\n" for index, body in reports[carrier]))
    (out / "events.txt").write_text("".join(f"{carrier} {body.hex()}\n" for carrier, body in events))
    (out / "host.txt").write_text("\n".join(line for index in sorted(host) for line in host[index]) + "\n")

    record = {key: case[key] for key in ("slots", "first_slot", "seed", "snr_db") if key in case}
    record["faults"] = case.get("faults", [])
    record["ppm"] = case.get("ppm", [0.0, 0.0])
    record["uci_scale"] = uci_scale
    record["noise_control"] = noise_control
    record["windows"] = fault_windows(case)
    record["part2_requests"] = len(requests)
    (out / "case.json").write_text(json.dumps(record, indent=2) + "\n")
    return record


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m pusch.vectors")
    parser.add_argument("case", help="case description, tests/cases/<case>.json")
    parser.add_argument("out", help="case folder, build/vectors/<case>")
    args = parser.parse_args(argv)
    run_case(json.loads(Path(args.case).read_text()), args.out)


if __name__ == "__main__":
    main()
