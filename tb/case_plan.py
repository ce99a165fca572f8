#!/usr/bin/env python3
import inspect
import json
import sys
from pathlib import Path

RESETS = {"core_reset": "core", "rx_reset": "rx", "tx_reset": "tx", "host_reset": "host"}
RELOCK_SLOTS = 10

# what else than a CONTROL bit may reset each domain
SOURCES = {"core_reset": ("control", "pin", "pll"), "rx_reset": ("control",), "tx_reset": ("control", "pll"),
           "host_reset": ("control", "pll")}


TRACE_WORDS = 4096

# a padded descriptor frame this long leaves more than the 526 bytes in the receive FIFO that a
# frame may find at its start, for longer than the next three descriptor frames take
RX_DROP_LENGTH = 1000

# a UCI report taken into the transmit FIFO when the link falls: bit 0 one that carries a gap
# count, bit 1 one that waits behind a frame on the wire, bit 2 one that leaves at once
FIFO_REPORT_MODES = {"with_gap": 1, "waiting": 2, "leaving": 4}


def trace_words(description, fault):
    """Words of a capture from symbol 0 of the fault's slot on, as the model gives them."""
    import numpy as np

    from pusch import fixed
    from pusch.classify import ACK, CSI1, CSI2
    from pusch.vectors import slot_stimulus

    carrier, point, length = fault["carrier"], fault["point"], fault["length"]
    drops = {(f["carrier"], f["slot"]) for f in description.get("faults", [])
             if f["type"] in ("bad_crc", "no_descriptor", "repeat_symbol0")}
    words = []
    index = fault["slot"]
    while len(words) < length:
        if index >= description["slots"]:
            sys.exit(f"case_plan.py: the trace of {length} words runs past the last slot")
        if (carrier, index) in drops:
            index += 1
            continue
        stimulus = slot_stimulus(description, carrier, index)
        result = fixed.process_slot(stimulus["y"], stimulus["desc"], uci_scale=description.get("uci_scale", 32))
        if point in (0, 1):
            grid = stimulus["y"] if point == 0 else result.x
            for symbol in range(14):
                for k in range(768):
                    i, q = (int(v) & 0xFFF for v in grid[symbol, k])
                    words.append((k == 0) << 31 | symbol << 27 | int(result.classes[symbol, k]) << 24 | i << 12 | q)
        else:
            qm = result.qm
            for symbol, k in zip(*np.nonzero(np.isin(result.classes, (ACK, CSI1, CSI2)))):
                xi, xq = result.x[symbol, k, 0], result.x[symbol, k, 1]
                distance = fixed.distances(np.array([xi]), np.array([xq]), qm).reshape(-1)
                soft = [int(b) & 0xFF for b in fixed.sat(fixed.rshr(distance * result.debug["uci_scale"], 8), 127)]
                soft += [0] * (-len(soft) % 4)
                for w in range(0, len(soft), 4):
                    words.append(soft[w] << 24 | soft[w + 1] << 16 | soft[w + 2] << 8 | soft[w + 3])
        index += 1
    return words[:length]


def spread_runs(desc, wanted):
    """Runs spread over every PUSCH symbol outside the DM-RS, a few REs each, no two of a kind in
    a symbol."""
    from pusch.descriptor import CSI_PART1, CSI_PART2, HARQ_ACK, Run

    symbols = [s for s in range(desc.first_symbol, desc.first_symbol + desc.num_symbols)
               if s not in desc.dmrs_symbols]
    kinds = [(HARQ_ACK, 0, 37, 1), (CSI_PART1, 0, 29, 2)] + [(CSI_PART2, z, 23 + 2 * z, 3) for z in range(4)]
    runs = [Run(cls, size, s, spacing, 4, offset) for cls, size, spacing, offset in kinds for s in symbols]
    if len(runs) < wanted:
        sys.exit(f"case_plan.py: {len(symbols)} symbols give {len(runs)} runs, fewer than {wanted}")
    return sorted(runs[:wanted], key=lambda run: (run.symbol, run.cls, run.size))


def long_runs(desc, wanted):
    """A valid descriptor with the most run entries the specification allows."""
    from pusch.descriptor import MAX_RUNS, Descriptor

    if not 1 <= wanted <= MAX_RUNS:
        sys.exit(f"case_plan.py: uci_runs {wanted} is not 1 to {MAX_RUNS}")
    fields = dict(vars(desc))
    fields["runs"] = spread_runs(desc, wanted)
    return Descriptor(**fields)


# long descriptors sent in one batch, one for each carrier
LONG_BATCH = 4


def long_descriptors(description, fault, folder):
    """Descriptor frames with more run entries than the specification allows, every word valid in
    itself, written to long_descriptors.txt. Batch b goes out in slot "slot" + b and replaces the
    accepted descriptor of the next slot, so a reject leaves that slot good. Each entry of
    "descriptors" gives E and, for a padded frame, the words of the frame."""
    from pusch import frames, vectors
    from pusch.descriptor import BAD_RUN, HEADER_WORDS, MAX_RUNS, check_words

    cell_ids = description.get("cell_ids", vectors.DEFAULT_CELL_IDS)
    patterns = description["patterns"]
    batches = (len(fault["descriptors"]) + LONG_BATCH - 1) // LONG_BATCH
    if fault["slot"] + batches >= description["slots"]:
        sys.exit(f"case_plan.py: {batches} batches of long descriptors from slot {fault['slot']} name slots "
                 "past the case")
    lines = []
    for i, entry in enumerate(fault["descriptors"]):
        carrier, batch = i % LONG_BATCH, i // LONG_BATCH
        index = fault["slot"] + batch + 1
        number = (description["first_slot"] + index) & 0xFFFF
        entries = entry["entries"]
        length = entry.get("words", HEADER_WORDS + entries)
        if not MAX_RUNS < entries <= 63 or length < HEADER_WORDS + entries:
            sys.exit(f"case_plan.py: long descriptor of {entries} entries in {length} words")

        desc = vectors.pattern_descriptor(patterns[(index + carrier) % len(patterns)], carrier, number,
                                          cell_ids[carrier])
        words = desc.encode()[:HEADER_WORDS]
        words[1] = (words[1] & ~0x3F) | entries
        words += [run.encode() for run in spread_runs(desc, entries)]
        message = frames.descriptor_message(carrier, i, words + [0] * (length - len(words)))

        # the model's intake takes the 7 + E words that the image forwards
        reason = check_words(frames.descriptor_words(message[4:]), carrier=carrier)
        if reason != BAD_RUN:
            sys.exit(f"case_plan.py: the model rejects the descriptor of {entries} entries with reason {reason}, "
                     f"not {BAD_RUN}")
        frame = frames.ethernet_frame(message)
        if len(frame) > 1522:
            sys.exit(f"case_plan.py: long descriptor frame of {len(frame)} bytes")
        lines.append(f"{batch} {carrier} {number} {reason} {entries} {length} {frame.hex()}\n")
    (folder / "long_descriptors.txt").write_text("".join(lines))
    return batches


def part2_runs(desc, count):
    """One CSI part 2 run of count REs on every PUSCH symbol outside the DM-RS, and no other UCI."""
    from pusch.descriptor import CSI_PART2, Descriptor, Run

    spacing = 23
    if not 1 <= count <= (768 - 1) // spacing:
        sys.exit(f"case_plan.py: part2_runs {count} is not 1 to {(768 - 1) // spacing}")
    symbols = [s for s in range(desc.first_symbol, desc.first_symbol + desc.num_symbols)
               if s not in desc.dmrs_symbols]
    fields = dict(vars(desc))
    fields["runs"] = [Run(CSI_PART2, 0, s, spacing, count, 0) for s in symbols]
    return Descriptor(**fields)


UCI_SCALE = 0x010
UCI_SCALE_RESET = 32
NOISE_CONTROL = 0x048
NOISE_CONTROL_RESET = 0x08000760
NOISE_CONTROL_KEPT = 0x8FFF0FFF
NOISE_DEFAULT_FLAG = 0x04
FRAME_VERSION = 2


def slot_noise_control(description, index):
    """NOISE_CONTROL as the slot of this index samples it. The register is sampled with UCI_SCALE,
    so a write in any symbol of slot k reaches slot k, while slot k - 1 is being read."""
    value = description.get("noise_control", NOISE_CONTROL_RESET) & NOISE_CONTROL_KEPT
    for fault in description.get("faults", []):
        if fault["type"] == "register_write" and fault["address"] == NOISE_CONTROL and fault["slot"] <= index:
            value = fault["value"] & NOISE_CONTROL_KEPT
    return value


def noise_word(short):
    return (short >> 4) << 16 | (1 << 15) + ((short & 0xF) << 11)


def sets_noise_control(description):
    return "noise_control" in description or any(
        f["type"] == "register_write" and f["address"] == NOISE_CONTROL for f in description.get("faults", []))


CHANNEL_SETTINGS = {"noise", "phase_noise", "gain_db", "range"}
LEGAL_RANGE = (-2048, 2047)


def quiet(settings):
    return not settings.get("noise", True) and not settings.get("phase_noise", True) and \
        "gain_db" not in settings and "range" not in settings


def quiet_channel(settings):
    """The model's channel with its additive noise or its phase noise off. With both off, the
    residual left to the noise estimate (rounding and the channel estimate's own error) lies
    below the floor."""
    from pusch import channel

    unknown = set(settings) - CHANNEL_SETTINGS
    if unknown:
        sys.exit(f"case_plan.py: channel has no setting {sorted(unknown)}")
    base = channel.Channel

    class Quiet(base):
        def __init__(self, snr_db, frequency_offset=800.0, phase_noise=None, multipath=None):
            if not settings.get("phase_noise", True):
                phase_noise = False
            super().__init__(snr_db, frequency_offset, phase_noise, multipath)

        def noise_variance(self):
            return super().noise_variance() if settings.get("noise", True) else 0.0

    return Quiet


def clipping_quantize(settings):
    """The radio unit's output stage with "gain_db" above the AGC level and clipped to "range".
    The model's own stage clips symmetrically at 2,047, so it never gives -2,048."""
    import numpy as np

    gain = 10.0 ** (settings.get("gain_db", 0.0) / 20.0)
    low, high = settings.get("range", (-LEGAL_RANGE[1], LEGAL_RANGE[1]))
    if not LEGAL_RANGE[0] <= low < high <= LEGAL_RANGE[1]:
        sys.exit(f"case_plan.py: channel range {low} to {high} is not inside {LEGAL_RANGE[0]} to {LEGAL_RANGE[1]}")

    def quantize(grid, scale):
        scaled = np.asarray(grid) * (scale * gain)
        out = np.stack([np.rint(scaled.real), np.rint(scaled.imag)], axis=-1)
        return np.clip(out, low, high).astype(np.int64)

    return quantize


def write_vectors(description, folder):
    """The vectors again, from the model's own writer, with what its case description does not
    carry: descriptors of "uci_runs" run entries in a pattern (the model places UCI by NR's rule,
    which gives a few runs a slot), a CSI part 2 run on every symbol for "part2_runs", and a channel
    of its own, quiet or clipping. The NOISE_CONTROL that the model gives each slot is checked on
    the way."""
    from pusch import channel, fixed, vectors

    plain_descriptor = vectors.pattern_descriptor
    plain_process = fixed.process_slot
    plain_channel = channel.Channel
    plain_quantize = channel.quantize
    signature = inspect.signature(plain_process)
    if sets_noise_control(description) and "noise_control" not in signature.parameters:
        sys.exit("case_plan.py: the model's process_slot takes no noise_control")

    def with_runs(pattern, carrier, slot, cell_id):
        desc = plain_descriptor(pattern, carrier, slot, cell_id)
        if "uci_runs" in pattern:
            return long_runs(desc, pattern["uci_runs"])
        if "part2_runs" in pattern:
            return part2_runs(desc, pattern["part2_runs"])
        return desc

    # the model must agree on the slot that a write reaches
    def with_noise_control(y, desc, *args, **kwargs):
        arguments = signature.bind(y, desc, *args, **kwargs).arguments
        wanted = slot_noise_control(description, (desc.slot - description["first_slot"]) & 0xFFFF)
        given = arguments.get("noise_control", NOISE_CONTROL_RESET)
        if given != wanted:
            sys.exit(f"case_plan.py: the model gives slot {desc.slot} NOISE_CONTROL {given:08x}, "
                     f"the register holds {wanted:08x}")
        return plain_process(y, desc, *args, **kwargs)

    vectors.pattern_descriptor = with_runs
    if sets_noise_control(description):
        fixed.process_slot = with_noise_control
    if "channel" in description:
        channel.Channel = quiet_channel(description["channel"])
        channel.quantize = clipping_quantize(description["channel"])
    try:
        vectors.run_case(description, folder)
    finally:
        vectors.pattern_descriptor = plain_descriptor
        fixed.process_slot = plain_process
        channel.Channel = plain_channel
        channel.quantize = plain_quantize


def check_noise_fields(description, folder):
    """H0, H8 and bytes 17 to 19 of every expected decoder-link frame against the frame format and
    the hold rule, so that vectors of a model that ignores NOISE_CONTROL, or a case that does not
    reach the floor it names, stop the case here."""
    from pusch import frames, vectors

    def bad(carrier, slot, symbol, what):
        sys.exit(f"case_plan.py: carrier {carrier} slot {slot} symbol {symbol} of the vectors: {what}")

    cell_ids = description.get("cell_ids", vectors.DEFAULT_CELL_IDS)
    noise_free = "channel" in description and quiet(description["channel"])
    for carrier in range(vectors.CARRIERS):
        slots = {}
        for line in (folder / f"dl_c{carrier}.txt").read_text().splitlines():
            if line.strip():
                slot, symbol, text = line.split()
                slots.setdefault(int(slot), {})[int(symbol)] = bytes.fromhex(text)
        for slot, symbols in slots.items():
            index = (slot - description["first_slot"]) & 0xFFFF
            control = slot_noise_control(description, index)
            for symbol, frame in symbols.items():
                if frame[8] >> 4 != FRAME_VERSION:
                    bad(carrier, slot, symbol, f"frame version {frame[8] >> 4}")
            if frames.DROP_SYMBOL in symbols:
                frame = symbols[frames.DROP_SYMBOL]
                if frame[16] & NOISE_DEFAULT_FLAG or any(frame[17:20]):
                    bad(carrier, slot, frames.DROP_SYMBOL, f"drop frame with H8 {frame[16]:02x} and noise word "
                        f"{frame[17:20].hex()}")
                continue
            if sorted(symbols) != list(range(14)):
                bad(carrier, slot, "-", f"frames of symbols {sorted(symbols)}")
            pattern = description["patterns"][(index + carrier) % len(description["patterns"])]
            ptrs = vectors.pattern_descriptor(pattern, carrier, slot, cell_ids[carrier]).ptrs_symbols
            floor = noise_word(control & 0xFFF)
            default = noise_word((control >> 16) & 0xFFF)
            words = [int.from_bytes(symbols[s][17:20], "big") for s in range(14)]
            for s in range(14):
                flag = bool(symbols[s][16] & NOISE_DEFAULT_FLAG)
                if flag != (not ptrs):
                    bad(carrier, slot, s, f"NOISE_DEFAULT flag {int(flag)} in a slot with PT-RS on {ptrs}")
                if not ptrs:
                    if words[s] != default:
                        bad(carrier, slot, s, f"noise word {words[s]:06x} for NOISE_DEFAULT {default:06x}")
                    continue
                held = max([p for p in ptrs if p <= s], default=ptrs[0])
                if words[s] != words[held]:
                    bad(carrier, slot, s, f"noise word {words[s]:06x}, symbol {held} has {words[held]:06x}")
                if not (1 << 15) <= words[s] & 0xFFFF < 1 << 16 or words[s] < floor:
                    bad(carrier, slot, s, f"noise word {words[s]:06x} with the floor at {floor:06x}")
                if noise_free and words[s] != floor:
                    bad(carrier, slot, s, f"noise word {words[s]:06x} above the floor {floor:06x} "
                        "without noise")


def full_scale_ptrs(folder):
    """PT-RS REs of I = Q = -2,048 whose reference bits from DM-RS index 0 give (a, b) = (-1, -1),
    so that zr = +4,096, in the good slots of the vectors as the testbench sends them."""
    import numpy as np

    from pusch import fixed, frames
    from pusch.classify import PTRS, classify
    from pusch.descriptor import Descriptor

    descriptors = {}
    for line in (folder / "host.txt").read_text().splitlines():
        if not line.strip():
            continue
        message = frames.parse_message(frames.parse_ethernet(bytes.fromhex(line.split()[1]))["payload"])
        if message["type"] == frames.MSG_DESCRIPTOR:
            desc = Descriptor.decode(frames.descriptor_words(message["body"]))
            descriptors[(message["carrier"], desc.slot)] = desc

    count = 0
    symbols = 0
    for carrier in range(4):
        good = {int(line.split()[0]) for line in (folder / f"dl_c{carrier}.txt").read_text().splitlines()
                if line.strip() and int(line.split()[1]) != frames.DROP_SYMBOL}
        for line in (folder / f"fh_c{carrier}.txt").read_text().splitlines():
            if not line.strip():
                continue
            slot, symbol, text = line.split()
            desc = descriptors.get((carrier, int(slot)))
            if int(slot) not in good or desc is None or int(symbol) not in desc.ptrs_symbols:
                continue
            y = frames.parse_fronthaul(bytes.fromhex(text))["res"]
            k = np.nonzero(classify(desc).classes[int(symbol)] == PTRS)[0]
            reference = fixed.references(desc)[0][0, (k - desc.comb) >> 1]
            hits = int(np.sum(np.all(y[k] == -2048, axis=1) & np.all(reference == -1, axis=1)))
            count += hits
            symbols += hits > 0
    return count, symbols


def check_dmrs_power(description):
    """W2 bit 9 must follow "dmrs_power_db" in every pattern, so that a model without the key
    stops the case here instead of writing vectors at 0 dB."""
    from pusch import vectors

    for number, pattern in enumerate(description["patterns"]):
        power = pattern.get("dmrs_power_db", 0)
        if power not in (0, 3):
            sys.exit(f"case_plan.py: pattern {number} has dmrs_power_db {power}, not 0 or 3")
        words = vectors.pattern_descriptor(pattern, 0, description["first_slot"], 101).encode()
        if (words[2] >> 9) & 1 != (power == 3):
            sys.exit(f"case_plan.py: pattern {number} at {power} dB gives W2 bit 9 = {(words[2] >> 9) & 1}, "
                     "the model does not take dmrs_power_db")


SWEEP_REPLACEMENT = 0
SWEEP_NEW = 1

# the earlier descriptor of a replacement takes the DM-RS states of the slot half a frame away
EARLIER_SLOT_SHIFT = 40


def descriptor_sweep(description, fault, folder):
    """Sweep points from the fault's slot on, one a carrier and slot, each a descriptor frame timed
    to end a set time before its slot's first fronthaul bit. In slot k of the sweep the even
    carrier of each pair ends span - k step before, the odd one half the span later, and the two
    pairs take the two kinds in turn, so each kind meets every step of the span once. A
    replacement's earlier descriptor goes out with the descriptors of the slot before, which are
    sent a slot ahead, and the usual descriptor of every point is left out. Written: sweep.txt and,
    for a rejected sweep descriptor, the earlier descriptor's outputs or the drop with reason 1."""
    from pusch import fixed, frames, gold, vectors
    from pusch.descriptor import Descriptor

    first = fault["slot"]
    span_ps = round(fault.get("span_us", 2.0) * 1.0e6)
    step_ps = round(fault.get("step_ns", 8.0) * 1.0e3)
    half_ps = span_ps // 2
    count = half_ps // step_ps
    if span_ps % 2 or half_ps % step_ps or count < 1:
        sys.exit(f"case_plan.py: a sweep span of {span_ps} ps is not an even number of {step_ps} ps steps")
    if first < 2 or first + count + 2 > description["slots"]:
        sys.exit(f"case_plan.py: a sweep of {count} slots from slot {first} does not fit in {description['slots']}")

    first_slot = description["first_slot"]
    cell_ids = description.get("cell_ids", vectors.DEFAULT_CELL_IDS)
    uci_scale = description.get("uci_scale", 32)
    noise_control = description.get("noise_control", fixed.NOISE_CONTROL_RESET) & vectors.REGISTER_MASKS[
        vectors.NOISE_CONTROL]

    def number(index):
        return (first_slot + index) & 0xFFFF

    primary = {}
    for carrier in range(vectors.CARRIERS):
        for line in (folder / f"dl_c{carrier}.txt").read_text().splitlines():
            if line.strip():
                slot, symbol, text = line.split()
                primary.setdefault((carrier, int(slot)), {})[int(symbol)] = text

    points = []
    earlier = {}
    lengths = set()
    alternative_dl = [[] for _ in range(vectors.CARRIERS)]
    alternative_uci = [[] for _ in range(vectors.CARRIERS)]
    sequence = 0x8000
    for step in range(count):
        index = first + step
        slot = number(index)
        for carrier in range(vectors.CARRIERS):
            kind = (step + carrier // 2) % 2
            before = span_ps - step * step_ps - (half_ps if carrier % 2 else 0)
            stimulus = vectors.slot_stimulus(description, carrier, index)
            desc = stimulus["desc"]
            words = desc.encode()
            lengths.add(len(words))
            frame = frames.ethernet_frame(frames.descriptor_message(carrier, sequence, words))
            sequence += 1
            points.append(f"{carrier} {index} {kind} {before} {frame.hex()}")
            if kind == SWEEP_NEW:
                alternative_dl[carrier].append(f"{slot} {frames.DROP_SYMBOL} "
                                               f"{frames.build_drop_frame(carrier, slot, vectors.DROP_NO_DESCRIPTOR).hex()}")
                alternative_uci[carrier].append(
                    f"{slot} {frames.report_body(slot, [], [], drop_reason=vectors.DROP_NO_DESCRIPTOR).hex()}")
                continue

            fields = dict(vars(desc))
            fields["dmrs_states"] = [gold.x2_state(vectors.dmrs_init(slot + EARLIER_SLOT_SHIFT, s, cell_ids[carrier]))
                                     for s in desc.dmrs_symbols] + [0] * (4 - len(desc.dmrs_symbols))
            prior = Descriptor(**fields)
            if prior.check() != 0 or len(prior.encode()) != len(words) or prior.encode() == words:
                sys.exit(f"case_plan.py: no earlier descriptor of {len(words)} words for carrier {carrier} slot {slot}")
            earlier[(carrier, index)] = frames.ethernet_frame(
                frames.descriptor_message(carrier, sequence, prior.encode())).hex()
            sequence += 1
            result = fixed.process_slot(
                stimulus["y"], prior, uci_scale=vectors.slot_register(description, index, vectors.UCI_SCALE, uci_scale),
                noise_control=vectors.slot_register(description, index, vectors.NOISE_CONTROL, noise_control))
            written = [frame.hex() for frame in frames.decoder_frames(carrier, slot, result)]
            if dict(enumerate(written)) == primary.get((carrier, slot)):
                sys.exit(f"case_plan.py: carrier {carrier} slot {slot} gives the same output with either descriptor")
            alternative_dl[carrier] += [f"{slot} {symbol} {text}" for symbol, text in enumerate(written)]
            alternative_uci[carrier].append(f"{slot} {frames.slot_report_body(slot, result).hex()}")
    if len(lengths) != 1:
        sys.exit(f"case_plan.py: sweep descriptors of {sorted(lengths)} words, one length expected")

    # host frames without the usual descriptor of a point, and with the earlier ones
    swept = {(int(line.split()[0]), int(line.split()[1])) for line in points}
    host = folder / "host.txt"
    groups = {}
    for line in host.read_text().splitlines():
        if not line.strip():
            continue
        tag, text = line.split()
        raw = bytes.fromhex(text)
        if raw[14] == frames.MSG_DESCRIPTOR and (raw[15] & 3, (((raw[20] << 8) | raw[21]) - first_slot) & 0xFFFF) in swept:
            continue
        groups.setdefault((int(tag) - first_slot) & 0xFFFF, []).append(line)
    for (carrier, index), text in sorted(earlier.items()):
        groups.setdefault(index - 1, []).append(f"{number(index - 1)} {text}")
    host.write_text("".join(f"{line}\n" for index in sorted(groups) for line in groups[index]))

    (folder / "sweep.txt").write_text("".join(f"{line}\n" for line in points))
    for carrier in range(vectors.CARRIERS):
        (folder / f"sweep_dl_c{carrier}.txt").write_text("".join(f"{line}\n" for line in alternative_dl[carrier]))
        (folder / f"sweep_uci_c{carrier}.txt").write_text("".join(f"{line}\n" for line in alternative_uci[carrier]))
    return span_ps


# a slot jump moves both carriers of a pair or one carrier
def jump_carriers(fault):
    if ("pair" in fault) == ("carrier" in fault):
        sys.exit("case_plan.py: a slot jump names either a pair or a carrier")
    if "pair" in fault:
        return 3 << 2 * fault["pair"]
    return 1 << fault["carrier"]


# "later" counts the slots from the last slot before the jump to the first one after it
def jump_delta(fault):
    if ("delta" in fault) == ("later" in fault):
        sys.exit("case_plan.py: a slot jump gives either delta or later")
    if "later" in fault:
        return fault["later"] - 1
    return fault["delta"]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: case_plan.py <case folder>/case.json [tests/cases/<case>.json]")
    with open(sys.argv[1]) as f:
        case = json.load(f)
    description = json.loads(Path(sys.argv[2]).read_text()) if len(sys.argv) == 3 else None
    if description is not None:
        if any("dmrs_power_db" in pattern for pattern in description["patterns"]):
            check_dmrs_power(description)
        folder = Path(sys.argv[1]).parent
        if any("uci_runs" in pattern or "part2_runs" in pattern for pattern in description["patterns"]) or \
                "channel" in description:
            write_vectors(description, folder)
        if sets_noise_control(description) or "channel" in description:
            check_noise_fields(description, folder)
        if "full_scale_ptrs" in description:
            count, symbols = full_scale_ptrs(folder)
            print(f"case_plan.py: {count} PT-RS REs with zr = +4096 in {symbols} symbols", file=sys.stderr)
            if count < description["full_scale_ptrs"]:
                sys.exit(f"case_plan.py: {count} PT-RS REs with zr = +4096, the case needs "
                         f"{description['full_scale_ptrs']}")

    print(f"slots {case['slots']}")
    print(f"first_slot {case['first_slot']}")
    for pair, ppm in enumerate(case.get("ppm", [0.0, 0.0])):
        print(f"ppm {pair} {float(ppm)}")
    if description is not None:
        if "drift_ppm" in description:
            print(f"drift {float(description['drift_ppm'])}")
        for pair, delay in enumerate(description.get("pair_delay_us", [])):
            print(f"pair_delay {pair} {float(delay)}")

    # values in force from the first slot, written in the lead slot before it
    for address, key, reset in ((UCI_SCALE, "uci_scale", UCI_SCALE_RESET),
                                (NOISE_CONTROL, "noise_control", NOISE_CONTROL_RESET)):
        if case.get(key, reset) != reset:
            print(f"write -1 0 {address:x} {case[key]:08x} 0")

    for fault in case.get("faults", []):
        kind = fault["type"]
        if kind == "clock_cut":
            print(f"clock_cut {fault['pair']} {fault['slot']} {fault.get('symbol', 0)} {float(fault['duration_us'])}")
            if fault.get("access", False):
                print(f"event rx{fault['pair']}_access {fault['slot']} {fault.get('symbol', 0)} 0 0.0")
        elif kind == "lane_slip":
            print(f"lane_slip {fault['carrier']} {fault['slot']}")
        elif kind in RESETS:
            name = f"rx{fault['pair']}" if kind == "rx_reset" else RESETS[kind]
            source = fault.get("source", "control")
            if source not in SOURCES[kind]:
                sys.exit(f"case_plan.py: {kind} has no source {source}")
            if source != "control":
                name = f"{name}_{source}"
            elif kind == "host_reset" and fault.get("access", False):
                name = "host_access"
            print(f"event {name} {fault['slot']} {fault.get('symbol', 0)} 0 {float(fault.get('duration_us', 0.0))}")
        elif kind == "link_loss":
            print(f"event link_loss {fault['slot']} {fault.get('symbol', 0)} 0 {float(fault['duration_us'])}")
        elif kind == "stall":
            print(f"stall {fault.get('pair', -1)} {fault['slot']} {fault.get('symbol', 0)} {fault['symbols']}")
        elif kind == "lane_garble":
            # bad CRCs on consecutive symbols make a lane fault
            first = (case["first_slot"] + fault["slot"]) & 0xFFFF
            print(f"garble {fault['carrier']} {fault['slot']} {fault['symbol']} {fault['symbols']}")
            print(f"window {fault['carrier']} {first} {(first + RELOCK_SLOTS) & 0xFFFF} {first}")
        elif kind == "register_write":
            print(f"write {fault['slot']} {fault.get('symbol', 0)} {fault['address']:x} {fault['value']:08x} "
                  f"{int(fault.get('in_flight', False))}")
        elif kind in ("parser_cut", "host_tx_cut", "busy_tx"):
            print(f"event {kind} {fault['slot']} {fault.get('symbol', 0)} 0 {float(fault.get('duration_us', 0.0))}")
        elif kind == "slot_jump":
            print(f"slot_jump {jump_carriers(fault)} {fault['slot']} {jump_delta(fault)}")
        elif kind == "register_map":
            print("registers")
        elif kind == "trace":
            if description is None:
                sys.exit("case_plan.py: a trace needs the case description")
            length = fault["length"]
            if not 1 <= length <= TRACE_WORDS:
                sys.exit(f"case_plan.py: trace length {length}")
            words = trace_words(description, fault)
            (Path(sys.argv[1]).parent / "trace.txt").write_text("".join(f"{w:08x}\n" for w in words))
            print(f"trace {fault['carrier']} {fault['point']} {fault['slot']} {length} {fault['at_slot']} "
                  f"{fault.get('at_symbol', 0)}")
        elif kind == "report_in_fifo":
            mode = FIFO_REPORT_MODES.get(fault.get("report", "leaving"))
            if mode is None:
                sys.exit(f"case_plan.py: report_in_fifo has no report kind {fault['report']}")
            print(f"event report_in_fifo {fault['slot']} {fault.get('symbol', 0)} {mode} {float(fault['duration_us'])}")
            print("gaps_exact")
        elif kind == "descriptor_reads":
            print("burst_reads")
            print("host_frames_bad 0")
            print("descriptors_counted")
        elif kind == "rx_fifo_drop":
            followers = fault.get("followers", 3)
            print(f"rx_drop {fault['slot']} {fault.get('length', RX_DROP_LENGTH)} {followers}")
            print(f"host_frames_bad {followers}")
            print("descriptors_counted")
        elif kind == "long_descriptor":
            if description is None:
                sys.exit("case_plan.py: long descriptors need the case description")
            print("long_descriptors")
            for batch in range(long_descriptors(description, fault, Path(sys.argv[1]).parent)):
                print(f"event long_descriptor {fault['slot'] + batch} {fault.get('symbol', 3)} {batch} 0.0")
            print("host_frames_bad 0")
            print("descriptors_counted")
        elif kind == "no_buffer":
            if fault["slot"] < 1 or fault["slot"] + 3 >= case["slots"]:
                sys.exit(f"case_plan.py: a buffer test in slot {fault['slot']} needs slots {fault['slot'] - 1} to "
                         f"{fault['slot'] + 3} in the case")
            print(f"event no_buffer {fault['slot']} {fault.get('symbol', 6)} 0 0.0")
            print("host_frames_bad 0")
            print("descriptors_counted")
        elif kind == "descriptor_sweep":
            if description is None:
                sys.exit("case_plan.py: a descriptor sweep needs the case description")
            print(f"sweep {descriptor_sweep(description, fault, Path(sys.argv[1]).parent)}")
            print("host_frames_bad 0")
        elif kind not in ("bad_crc", "no_descriptor", "repeat_symbol0"):
            sys.exit(f"case_plan.py: fault type {kind} has no testbench support")

    if case.get("part2_requests", 0):
        print(f"part2 {case['part2_requests']}")
    if description is not None and description.get("waiting_frames", 0):
        print(f"waiting_frames {description['waiting_frames']}")

    # a window without a required drop names slot -1
    for window in case.get("windows", []):
        must = window.get("must_drop", [])
        for carrier in window["carriers"]:
            print(f"window {carrier} {window['first_slot']} {window['last_slot']} {must[0] if must else -1}")


if __name__ == "__main__":
    main()
