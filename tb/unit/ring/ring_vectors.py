import argparse
import random
from pathlib import Path

from pusch import descriptor as dsc
from pusch.classify import ACK, CSI1, classify
from pusch.descriptor import Descriptor, Run, check_words

CARRIER = 0
SLOT_CYCLES = 14062.5
SYMBOL_CYCLES = 1004.46
FIRST_SLOT = 100
START = 20000
WINDOW_EARLY = 50
WINDOW_LATE = 150


def slot_time(slot):
    return START + round((slot - FIRST_SLOT) * SLOT_CYCLES)


def symbol_time(slot, symbol):
    return slot_time(slot) + round(symbol * SYMBOL_CYCLES)


def layouts(rng):
    def states():
        return [rng.randrange(1 << 31) for _ in range(4)]

    return {
        # type A, DM-RS on 2 and 11, PT-RS every 48, HARQ-ACK and CSI part 1 sharing a symbol
        "a": Descriptor(carrier=CARRIER, slot=0, first_symbol=0, num_symbols=14, dmrs_mask=(1 << 2) | (1 << 11),
                        comb=0, data_on_dmrs=1, modulation=1, ptrs_mask=0b00011111111000, ptrs_offset=2,
                        ptrs_spacing_code=2, dmrs_states=states(),
                        runs=[Run(0, 0, 3, 10, 20, 3), Run(1, 0, 3, 4, 50, 0), Run(2, 0, 4, 5, 100, 1),
                              Run(2, 1, 4, 3, 30, 2), Run(0, 0, 12, 37, 8, 5)]),
        # type B from symbol 4, last DM-RS on symbol 13, four part 2 sizes on one symbol
        "b": Descriptor(carrier=CARRIER, slot=0, first_symbol=4, num_symbols=10,
                        dmrs_mask=(1 << 4) | (1 << 8) | (1 << 13), comb=1, data_on_dmrs=0, modulation=0,
                        ptrs_mask=(1 << 5) | (1 << 6) | (1 << 9), ptrs_offset=5, ptrs_spacing_code=1,
                        dmrs_states=states(),
                        runs=[Run(0, 0, 5, 7, 40, 6), Run(1, 0, 5, 2, 100, 1), Run(2, 0, 6, 9, 60, 0),
                              Run(2, 1, 6, 6, 70, 3), Run(2, 2, 6, 11, 50, 10), Run(2, 3, 6, 4, 90, 2),
                              Run(1, 0, 12, 1, 40, 0)]),
        # union of two part 2 sizes whose RE sets are not nested
        "c": Descriptor(carrier=CARRIER, slot=0, first_symbol=0, num_symbols=14, dmrs_mask=1 << 2, comb=0,
                        data_on_dmrs=1, modulation=1, ptrs_mask=1 << 5, ptrs_offset=0, ptrs_spacing_code=1,
                        dmrs_states=states(),
                        runs=[Run(1, 0, 5, 46, 16, 0), Run(2, 0, 5, 5, 144, 0), Run(2, 1, 5, 3, 240, 0)]),
        # a run past the end of its free list
        "m": Descriptor(carrier=CARRIER, slot=0, first_symbol=2, num_symbols=10, dmrs_mask=(1 << 3) | (1 << 9),
                        comb=1, data_on_dmrs=0, modulation=1, ptrs_mask=(1 << 4) | (1 << 6), ptrs_offset=3,
                        ptrs_spacing_code=2, dmrs_states=states(),
                        runs=[Run(1, 0, 5, 2, 3, 0), Run(0, 0, 6, 10, 77, 0)]),
        # one DM-RS symbol, no PT-RS and no UCI
        "e": Descriptor(carrier=CARRIER, slot=0, first_symbol=0, num_symbols=14, dmrs_mask=1, comb=1,
                        data_on_dmrs=1, modulation=2, dmrs_states=states()),
        # four DM-RS symbols, 256QAM, UCI on several symbols
        "f": Descriptor(carrier=CARRIER, slot=0, first_symbol=0, num_symbols=14,
                        dmrs_mask=(1 << 2) | (1 << 5) | (1 << 8) | (1 << 11), comb=1, data_on_dmrs=1,
                        modulation=3, ptrs_mask=(1 << 3) | (1 << 6) | (1 << 13), ptrs_offset=47,
                        ptrs_spacing_code=2, dmrs_states=states(),
                        runs=[Run(0, 0, 3, 12, 10, 11), Run(2, 2, 3, 20, 30, 4), Run(2, 3, 3, 25, 20, 0),
                              Run(1, 0, 4, 3, 50, 2), Run(0, 0, 13, 700, 2, 7), Run(2, 1, 13, 1, 60, 0)]),
    }


def build(out, corrupt=False, corrupt_uci=False, seed=1, scenario="main"):
    rng = random.Random(seed)
    kinds = layouts(rng)
    names = sorted(kinds)
    index = {name: i for i, name in enumerate(names)}
    if scenario == "revert":
        return build_revert(Path(out), kinds, names, index)
    if scenario == "restart_back":
        return build_restart(Path(out), kinds, names, index, -99)
    if scenario == "restart_forward":
        return build_restart(Path(out), kinds, names, index, 40001)
    if scenario == "restart_revert":
        return build_restart(Path(out), kinds, names, index, -99, first_bad=True)
    if scenario.startswith("jump_"):
        # jump_N follows slot 203 with slot 203 + N, jump_N_cut cuts 203 after symbol 6 with it
        fields = scenario.split("_")
        return build_restart(Path(out), kinds, names, index, int(fields[1]), cut=fields[-1] == "cut")
    if scenario == "repeat":
        return build_repeat(Path(out), kinds, names, index)
    if scenario == "repeat_outage":
        return build_repeat_outage(Path(out), kinds, names, index)
    if scenario == "repeat_queued":
        return build_repeat(Path(out), kinds, names, index, whole_slot=True)

    def desc(name, slot, **changes):
        d = kinds[name]
        fields = {f: getattr(d, f) for f in d.__dataclass_fields__}
        fields.update(slot=slot, **changes)
        return Descriptor(**fields)

    # classes, part 2 size sets, counts, HARQ-ACK and CSI part 1 sizes and DM-RS states of every layout
    classes, sets, counts, sizes, states = [], [], [], [], []
    for name in names:
        result = classify(kinds[name])
        assert result.malformed == (name == "m")
        classes += [int(c) for c in result.classes.reshape(-1)]
        sets += [int(z) for z in result.sizes.reshape(-1)]
        counts += [(int(m) << 10) | int(n) for n, m in result.counts]
        sizes.append([int((result.classes == ACK).sum()), int((result.classes == CSI1).sum())])
        states += list(kinds[name].dmrs_states)
    if corrupt:
        # a data RE of slot 100 is expected as HARQ-ACK
        position = index["a"] * 14 * 768 + 5 * 768 + 100
        classes[position] = 4
    if corrupt_uci:
        # one HARQ-ACK RE too many expected for layout a
        sizes[index["a"]][0] += 1

    sends = []

    def send(time, words, expected, note):
        sends.append((time, words, expected, note))

    # before the first slot the timer is not running, so no window check applies
    t = 1000
    good = kinds["a"]
    # RE counts that pass 2,048 and come back below 1,024 in an 11-bit sum
    large = ((3, 700), (4, 700), (5, 700), (6, 100))
    bad = {
        "short": (desc("a", 90).encode()[:-1], dsc.BAD_LENGTH),
        "symbols": (desc("a", 90, first_symbol=10, num_symbols=6).encode(), dsc.BAD_SYMBOLS),
        "dmrs": (desc("a", 90, dmrs_mask=0b11111).encode(), dsc.BAD_DMRS),
        "ptrs": (desc("a", 90, ptrs_mask=(1 << 2) | (1 << 4)).encode(), dsc.BAD_PTRS_MASK),
        "offset": (desc("a", 90, ptrs_offset=3).encode(), dsc.BAD_PTRS_OFFSET),
        "run": (desc("a", 90, runs=good.runs + [Run(0, 0, 11, 3, 3, 0)]).encode(), dsc.BAD_RUN),
        "duplicate": (desc("a", 90, runs=good.runs + [Run(0, 0, 3, 5, 5, 0)]).encode(), dsc.DUPLICATE_RUN),
        "softbits": (desc("a", 90, modulation=3, runs=[Run(0, 0, 3, 2, 130, 0)]).encode(), dsc.TOO_MANY_SOFT_BITS),
        "control count past 2,048 and back": (
            desc("a", 90, modulation=0, runs=[Run(0, 0, s, 1, n, 0) for s, n in large]).encode(),
            dsc.TOO_MANY_SOFT_BITS),
        "part 2 count past 2,048 and back": (
            desc("a", 90, modulation=0, runs=[Run(2, 1, s, 1, n, 0) for s, n in large]).encode(),
            dsc.TOO_MANY_SOFT_BITS),
        "part 2 size": (desc("a", 90, runs=good.runs[:2] + [Run(2, 0, 4, 1, 187, 0)]).encode(),
                        dsc.TOO_MANY_SOFT_BITS),
        "part 2 size over symbols": (
            desc("a", 90, runs=good.runs[:2] + [Run(2, 0, 4, 1, 100, 0), Run(2, 0, 5, 1, 87, 0),
                                                Run(2, 1, 4, 1, 150, 0)]).encode(),
            dsc.TOO_MANY_SOFT_BITS),
        "carrier": (desc("a", 90, carrier=1).encode(), dsc.WRONG_CARRIER),
    }
    for note, (words, reason) in bad.items():
        assert check_words(words, None, CARRIER) == reason, note
        send(t, words, reason, note)
        t += 200

    # fill the four buffers, then one too many, then replace and break one
    for slot, name in ((100, "a"), (101, "e"), (98, "c"), (99, "c")):
        send(t, desc(name, slot).encode(), 0, f"fill {slot}")
        t += 200
    send(t, desc("c", 97).encode(), 11, "no free buffer")
    t += 200
    send(t, desc("b", 101).encode(), 0, "replace 101")
    t += 200
    send(t, desc("c", 99, dmrs_mask=0).encode(), dsc.BAD_DMRS, "rejected replacement of 99")
    t += 200
    assert t < slot_time(99)

    frames = []
    queue = []
    starts = []
    stalls = []

    def frame(slot, symbol, kind="F", arg=0, label=None):
        frames.append((symbol_time(slot, symbol), kind, slot if label is None else label, symbol, arg))

    def good_slot(slot, name, label=None):
        for s in range(14):
            frame(slot, s, label=label)

    def next_descriptor(slot, name):
        d = desc(name, slot + 1)
        send(symbol_time(slot, 1), d.encode(), 0, f"descriptor {slot + 1}")

    # the link starts in the middle of slot 99
    frames.append((slot_time(99) - 2000, "L", 0, 0, 1))
    for s in range(7, 14):
        frame(99, s)

    good_slot(100, "a")
    queue.append((100, 0, index["a"], -1, -1))
    starts.append((100, index["a"]))

    good_slot(101, "b")
    queue.append((101, 0, index["b"], -1, -1))
    starts.append((101, index["b"]))

    # no descriptor
    good_slot(102, None)
    queue.append((102, 1, -1, -1, -1))

    # late descriptor
    good_slot(103, None)
    send(slot_time(103) + 60, desc("m", 103).encode(), dsc.SLOT_OUT_OF_WINDOW, "late 103")
    send(symbol_time(103, 1), desc("m", 104).encode(), 0, "descriptor 104")
    queue.append((103, 1, -1, -1, -1))

    # malformed in the slot writer
    good_slot(104, "m")
    next_descriptor(104, "c")
    queue.append((104, 2, -1, -1, -1))
    starts.append((104, index["m"]))

    # bad CRC on symbol 5
    for s in range(14):
        frame(105, s, "B" if s == 5 else "F")
    next_descriptor(105, "c")
    queue.append((105, 3, -1, -1, -1))
    starts.append((105, index["c"]))

    # a descriptor for the slot being written, then for the slot being read, changes neither
    good_slot(106, "c")
    next_descriptor(106, "a")
    send(symbol_time(106, 3), desc("e", 106).encode(), dsc.SLOT_OUT_OF_WINDOW, "106 while written")
    send(symbol_time(107, 2), desc("e", 106).encode(), dsc.SLOT_OUT_OF_WINDOW, "106 while read")
    queue.append((106, 0, index["c"], -1, -1))
    starts.append((106, index["c"]))

    # forwarded clock lost in symbol 5 of slot 107, back in symbol 7 of slot 112
    for s in range(5):
        frame(107, s)
    frame(107, 5, "A", 300)
    starts.append((107, index["a"]))
    queue.append((107, 4, -1, -1, -1))
    for slot in range(107, 113):
        next_descriptor(slot, "e" if slot < 112 else "f")
    for slot in range(108, 113):
        boundary = slot_time(slot + 1)
        queue.append((slot, 4, -1, boundary - WINDOW_EARLY, boundary + WINDOW_LATE))
    frames.append((symbol_time(112, 7) - 50, "L", 0, 0, 1))
    for s in range(7, 14):
        frame(112, s)

    # recovery with its own descriptor
    good_slot(113, "f")
    next_descriptor(113, "a")
    queue.append((113, 0, index["f"], -1, -1))
    starts.append((113, index["f"]))
    stalls.append((113, 0, 3200))

    # the writer reaches the position that the stalled reader holds
    good_slot(114, "a")
    next_descriptor(114, "b")
    queue.append((114, 5, -1, -1, -1))
    starts.append((114, index["a"]))

    good_slot(115, "b")
    next_descriptor(115, "f")
    send(symbol_time(115, 4), desc("e", 124).encode(), dsc.SLOT_OUT_OF_WINDOW, "too far ahead")
    queue.append((115, 0, index["b"], -1, -1))
    starts.append((115, index["b"]))

    # symbol 9 missing. A longer replacement for 117 writes every run before its length fails, and
    # 117 must still be written with its first descriptor.
    for s in range(14):
        if s != 9:
            frame(116, s)
    next_descriptor(116, "c")
    longer = desc("f", 117).encode()
    longer.append(longer[-1])
    assert check_words(longer, None, CARRIER) == dsc.BAD_LENGTH
    send(symbol_time(116, 3), longer, dsc.BAD_LENGTH, "rejected replacement of 117")
    queue.append((116, 3, -1, -1, -1))
    starts.append((116, index["f"]))

    good_slot(117, "c")
    send(symbol_time(117, 1), desc("e", 120).encode(), 0, "descriptor 120")
    queue.append((117, 0, index["c"], -1, -1))
    starts.append((117, index["c"]))

    # The radio unit skips two slot numbers, so 118 and 119 are dropped when 120 starts. Slot 120
    # lands 12 ring positions on, in symbols of 117 that are not yet read, and is dropped.
    good_slot(118, "e", label=120)
    send(symbol_time(118, 1), desc("a", 121).encode(), 0, "descriptor 121")
    queue.append((118, 3, -1, -1, -1))
    queue.append((119, 3, -1, -1, -1))
    queue.append((120, 5, -1, -1, -1))
    starts.append((120, index["e"]))
    good_slot(119, "a", label=121)
    queue.append((121, 0, index["a"], -1, -1))
    starts.append((121, index["a"]))

    # Frames back to back. The first RE of slot 122 follows the end of slot 121 at once, so an end
    # and a first marker share a word, and slot 123 alternates that with one cycle between them
    # and fails its CRC on symbol 7.
    send(symbol_time(119, 1), desc("b", 122).encode(), 0, "descriptor 122")
    send(symbol_time(119, 5), desc("f", 123).encode(), 0, "descriptor 123")
    packed = symbol_time(119, 13) + 10
    for s in range(14):
        frames.append((packed, "P", 122, s, 0))
    queue.append((122, 0, index["b"], -1, -1))
    starts.append((122, index["b"]))
    for s in range(14):
        frames.append((packed, "Q" if s == 7 else "P", 123, s, s % 2))
    queue.append((123, 3, -1, -1, -1))
    starts.append((123, index["f"]))

    # back to normal spacing
    send(slot_time(121) + 2000, desc("c", 124).encode(), 0, "descriptor 124")
    good_slot(122, "c", label=124)
    queue.append((124, 0, index["c"], -1, -1))
    starts.append((124, index["c"]))

    end = slot_time(123) + 13000
    frames.append((end, "X", 0, 0, 0))
    frames.sort(key=lambda f: f[0])
    sends.sort(key=lambda s: s[0])

    # 98 and 99 are retired unused, 99 because its rejected replacement left it in place, and so
    # are the five descriptors received during the outage
    accepted = sum(1 for s in sends if s[2] == 0)
    rejected = len(sends) - accepted
    stale = 2 + 5
    dropped = sum(1 for q in queue if q[1] != 0)
    last = max((q for q in queue if q[1] != 0), key=lambda q: q[0])

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "classes.hex").write_text("".join(f"{c:x}\n" for c in classes))
    (out / "size_sets.hex").write_text("".join(f"{z:x}\n" for z in sets))
    (out / "counts.hex").write_text("".join(f"{c:05x}\n" for c in counts))
    (out / "sizes.hex").write_text("".join(f"{(csi1 << 10) | ack:05x}\n" for ack, csi1 in sizes))
    (out / "states.hex").write_text("".join(f"{s:08x}\n" for s in states))
    (out / "sends.txt").write_text("".join(
        f"{time} {expected} {len(words)} " + " ".join(f"{w:08x}" for w in words) + "\n"
        for time, words, expected, _ in sends))
    (out / "frames.txt").write_text("".join(f"{time} {kind} {slot} {symbol} {arg}\n"
                                            for time, kind, slot, symbol, arg in frames))
    (out / "queue.txt").write_text("".join(f"{slot} {reason} {layout} {early} {late}\n"
                                           for slot, reason, layout, early, late in queue))
    (out / "starts.txt").write_text("".join(f"{slot} {layout}\n" for slot, layout in starts))
    (out / "stalls.txt").write_text("".join(f"{slot} {symbol} {cycles}\n" for slot, symbol, cycles in stalls))
    (out / "counters.txt").write_text(
        f"{accepted} {rejected} {stale} {dropped} {(last[0] << 16) | last[1]:08x} 1\n")
    return out


def write(out, kinds, names, sends, frames, queue, starts, stalls, stale, timer_starts):
    classes, sets, counts, sizes, states = [], [], [], [], []
    for name in names:
        result = classify(kinds[name])
        classes += [int(c) for c in result.classes.reshape(-1)]
        sets += [int(z) for z in result.sizes.reshape(-1)]
        counts += [(int(m) << 10) | int(n) for n, m in result.counts]
        sizes.append([int((result.classes == ACK).sum()), int((result.classes == CSI1).sum())])
        states += list(kinds[name].dmrs_states)
    frames.sort(key=lambda f: f[0])
    sends.sort(key=lambda s: s[0])
    accepted = sum(1 for s in sends if s[2] == 0)
    rejected = len(sends) - accepted
    dropped = sum(1 for q in queue if q[1] != 0)
    last = ([q for q in queue if q[1] != 0] or [(0, 0)])[-1]
    out.mkdir(parents=True, exist_ok=True)
    (out / "classes.hex").write_text("".join(f"{c:x}\n" for c in classes))
    (out / "size_sets.hex").write_text("".join(f"{z:x}\n" for z in sets))
    (out / "counts.hex").write_text("".join(f"{c:05x}\n" for c in counts))
    (out / "sizes.hex").write_text("".join(f"{(csi1 << 10) | ack:05x}\n" for ack, csi1 in sizes))
    (out / "states.hex").write_text("".join(f"{s:08x}\n" for s in states))
    (out / "sends.txt").write_text("".join(
        f"{time} {expected} {len(words)} " + " ".join(f"{w:08x}" for w in words) + "\n"
        for time, words, expected, _ in sends))
    (out / "frames.txt").write_text("".join(f"{time} {kind} {slot} {symbol} {arg}\n"
                                            for time, kind, slot, symbol, arg in frames))
    (out / "queue.txt").write_text("".join(f"{slot} {reason} {layout} {early} {late}\n"
                                           for slot, reason, layout, early, late in queue))
    (out / "starts.txt").write_text("".join(f"{slot} {layout}\n" for slot, layout in starts))
    (out / "stalls.txt").write_text("".join(f"{slot} {symbol} {cycles}\n" for slot, symbol, cycles in stalls))
    (out / "counters.txt").write_text(
        f"{accepted} {rejected} {stale} {dropped} {(last[0] << 16) | last[1]:08x} {timer_starts}\n")
    return out


def renumbered(kinds, name, slot):
    d = kinds[name]
    fields = {f: getattr(d, f) for f in d.__dataclass_fields__}
    fields.update(slot=slot % 65536)
    return Descriptor(**fields)


# the short scenarios start at slot time 200
def at(time_slot, symbol):
    return START + round((time_slot - 200) * SLOT_CYCLES) + round(symbol * SYMBOL_CYCLES)


def opening_sends(kinds):
    return [(1000, renumbered(kinds, "a", 200).encode(), 0, "descriptor 200"),
            (1200, renumbered(kinds, "b", 201).encode(), 0, "descriptor 201"),
            (at(201, 1), renumbered(kinds, "c", 202).encode(), 0, "descriptor 202"),
            (at(202, 1), renumbered(kinds, "f", 203).encode(), 0, "descriptor 203")]


def build_revert(out, kinds, names, index):
    # The first frame of the first slot fails its CRC, which stops the timer again and frees the
    # descriptor, and a repeat of that frame follows at once. The repeat starts the slot anew with
    # no descriptor, so the slot is dropped for that reason, and the next slot is good.
    sends = [(1000, renumbered(kinds, "a", 200).encode(), 0, "descriptor 200"),
             (1200, renumbered(kinds, "b", 201).encode(), 0, "descriptor 201")]
    frames = [(500, "L", 0, 0, 1), (at(200, 0), "B", 200, 0, 0), (at(200, 0), "P", 200, 0, 0)]
    frames += [(at(200, s), "F", 200, s, 0) for s in range(1, 14)]
    frames += [(at(201, s), "F", 201, s, 0) for s in range(14)]
    frames.append((at(201, 0) + 27000, "X", 0, 0, 0))
    queue = [(200, 1, -1, -1, -1), (201, 0, index["b"], -1, -1)]
    starts = [(200, index["a"]), (201, index["b"])]
    return write(out, kinds, names, sends, frames, queue, starts, [], 0, 2)


def build_restart(out, kinds, names, index, distance, first_bad=False, cut=False):
    # After slot 203 the radio unit carries on with the next slot time numbered 203 + distance. A
    # slot 1 to 8 later is followed, every slot in between is dropped with reason 3 and the new one
    # for want of a descriptor. Any other number restarts the timer, and the new slot is dropped
    # for want of a descriptor with no range before it. Either way the descriptors for 204 and 205
    # held from the old numbering are retired, one sent for the old numbering afterwards is out of
    # the window, and the slots after the first renumbered one are good.
    # When the first frame of the restart fails its CRC, the timer stops as after reset and the
    # slot is not queued. The descriptors then wait for the next start, so the one sent for 206
    # finds no free buffer, and 204 and 205 are retired once the next slot has started.
    # With cut, slot 203 stops after symbol 6 and is held when the new number arrives, so it is
    # dropped with reason 3 first.
    follows = 1 <= distance % 65536 <= 8
    assert not (follows and first_bad)

    def number(time_slot):
        return time_slot if time_slot < 204 else (time_slot - 1 + distance) % 65536

    layout = {200: "a", 201: "b", 202: "c", 203: "f", 205: "e", 206: "a", 207: "b"}
    sends = opening_sends(kinds) + [
        (at(203, 1), renumbered(kinds, "e", 204).encode(), 0, "descriptor 204, old numbering"),
        (at(203, 5), renumbered(kinds, "a", 205).encode(), 0, "descriptor 205, old numbering"),
        (at(204, 3), renumbered(kinds, "a", 206).encode(), 11 if first_bad else dsc.SLOT_OUT_OF_WINDOW,
         "descriptor 206, old numbering")]
    for time_slot in (204, 205, 206):
        words = renumbered(kinds, layout[time_slot + 1], number(time_slot + 1)).encode()
        sends.append((at(time_slot, 1), words, 0, f"descriptor {number(time_slot + 1)}"))

    frames = [(500, "L", 0, 0, 1)]
    queue = []
    starts = []
    for time_slot in range(200, 208):
        symbols = range(7) if cut and time_slot == 203 else range(14)
        frames += [(at(time_slot, s), "B" if first_bad and time_slot == 204 and s == 0 else "F",
                    number(time_slot), s, 0) for s in symbols]
        if time_slot == 203 and cut:
            queue.append((203, 3, -1, -1, -1))
            starts.append((203, index[layout[203]]))
        elif time_slot == 204:
            if follows:
                queue += [(slot % 65536, 3, -1, -1, -1) for slot in range(204, 203 + distance)]
            if not first_bad:
                queue.append((number(time_slot), 1, -1, -1, -1))
        else:
            queue.append((number(time_slot), 0, index[layout[time_slot]], -1, -1))
            starts.append((number(time_slot), index[layout[time_slot]]))
    frames.append((at(207, 0) + 27000, "X", 0, 0, 0))
    timer_starts = 1 if follows else (3 if first_bad else 2)
    return write(out, kinds, names, sends, frames, queue, starts, [], 2, timer_starts)


def build_repeat(out, kinds, names, index, whole_slot=False):
    # The radio unit sends symbol 0 of slot 203 again in place of symbols 6 and 10. The first
    # repeat drops 203 once, for the cut frame sequence, and the second meets 203 as the last slot
    # queued. Neither restarts the timer, the frames of 203 in between are ignored, and the
    # descriptors held for 204 and 205 stay in use.
    # With whole_slot, 203 is good and queued and is sent again whole in the next slot time, after
    # which the radio unit carries on with 205. The repeat starts nothing and leaves the timer
    # alone, so 204 gets no frame and is dropped with reason 3, at the boundary that ends it or
    # when 205 starts.
    layout = {200: "a", 201: "b", 202: "c", 203: "f", 204: "e", 205: "a", 206: "b"}
    later = (205, 206) if whole_slot else (204, 205)
    sends = opening_sends(kinds)
    for time_slot, slot in zip((203, 203 + whole_slot), later):
        sends.append((at(time_slot, 3), renumbered(kinds, layout[slot], slot).encode(), 0, f"descriptor {slot}"))
    frames = [(500, "L", 0, 0, 1)]
    queue = []
    starts = []
    for time_slot in range(200, later[1] + 1):
        slot = 203 if whole_slot and time_slot == 204 else time_slot
        frames += [(at(time_slot, s), "F", slot, 0 if not whole_slot and slot == 203 and s in (6, 10) else s, 0)
                   for s in range(14)]
        if whole_slot and time_slot == 204:
            queue.append((204, 3, -1, -1, -1))
        elif not whole_slot and slot == 203:
            queue.append((203, 3, -1, -1, -1))
            starts.append((203, index[layout[203]]))
        else:
            queue.append((slot, 0, index[layout[slot]], -1, -1))
            starts.append((slot, index[layout[slot]]))
    frames.append((at(later[1], 0) + 27000, "X", 0, 0, 0))
    return write(out, kinds, names, sends, frames, queue, starts, [], 0, 1)


def build_repeat_outage(out, kinds, names, index):
    # The forwarded clock is lost in symbol 5 of slot 203, which drops 203 with reason 4. When the
    # link is back, the radio unit sends 203 again from symbol 0 in its remaining symbol times. The
    # repeat meets 203 as the last slot queued and is ignored, the outage lasts until 204 starts,
    # and 204 and 205 are good with the descriptors held for them.
    layout = {200: "a", 201: "b", 202: "c", 203: "f", 204: "e", 205: "a"}
    sends = opening_sends(kinds) + [(at(203, 3), renumbered(kinds, "e", 204).encode(), 0, "descriptor 204"),
                                    (at(203, 4), renumbered(kinds, "a", 205).encode(), 0, "descriptor 205")]
    frames = [(500, "L", 0, 0, 1), (at(203, 5), "A", 203, 5, 300), (at(203, 7) - 50, "L", 0, 0, 1)]
    frames += [(at(203, s), "F", 203, s, 0) for s in range(5)]
    frames += [(at(203, s + 8), "F", 203, s, 0) for s in range(6)]
    queue = []
    starts = [(203, index["f"])]
    for slot in (200, 201, 202, 204, 205):
        frames += [(at(slot, s), "F", slot, s, 0) for s in range(14)]
        queue.append((slot, 0, index[layout[slot]], -1, -1))
        starts.append((slot, index[layout[slot]]))
    queue.insert(3, (203, 4, -1, -1, -1))
    starts.sort()
    frames.append((at(205, 0) + 27000, "X", 0, 0, 0))
    return write(out, kinds, names, sends, frames, queue, starts, [], 0, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--corrupt", action="store_true", help="expect one wrong class")
    parser.add_argument("--corrupt-uci", action="store_true", help="expect one HARQ-ACK RE too many")
    args = parser.parse_args()
    build(args.out, corrupt=args.corrupt, corrupt_uci=args.corrupt_uci)


if __name__ == "__main__":
    main()
