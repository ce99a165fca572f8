import struct

from . import fixed, frames

EVENT_PART2_REFUSED = 2

SIZE_RANGE = 1
NOT_QUEUED = 2
DROPPED = 3
EXPIRED = 4
REPEATED = 5
TOO_MANY = 6
BUSY = 7

REPORT_LIMIT = 1024


def soft_bits(result, size):
    return fixed.part2_soft(result, size)


def report_body(slot, result, size):
    return frames.part2_report_body(slot, size, soft_bits(result, size))


def event_body(carrier, reason, slot):
    return struct.pack(">BBBBH", EVENT_PART2_REFUSED, carrier, reason, 0, slot & 0xFFFF)


class Carrier:
    """Outcome of part 2 requests on one carrier, slot by slot.

    A request sent during the symbols of slot t meets the UCI unit after the reader has started
    slot t - 1 (so a good t - 1 has claimed its buffer half) and before the UCI report of t - 1 is
    queued, while a dropped t - 1 has been reported already. Slots are case indices.
    """

    def __init__(self, first_slot):
        self.first_slot = first_slot
        self.good = {}
        self.served = set()

    def number(self, index):
        return (self.first_slot + index) & 0xFFFF

    def add_slot(self, index, result):
        # result is None for a dropped slot
        self.good[index] = result

    def _state(self, at):
        if at - 1 not in self.good or at - 2 not in self.good:
            raise ValueError(f"part 2 request at slot {at} needs the two slots before it in the case")
        last = at - 1 if self.good[at - 1] is None else at - 2
        good = sorted((i for i, r in self.good.items() if r is not None and i <= at - 1), reverse=True)
        halves = good[:2]
        known_after = good[2] if len(good) > 2 else None
        return last, halves, known_after

    def request(self, at, index, size, held):
        """Returns (reason, soft bits) for a request for slot index, reason 0 when served."""
        last, halves, known_after = self._state(at)
        if size > 3:
            return SIZE_RANGE, None
        if index > last:
            return NOT_QUEUED, None
        if index < 0:
            raise ValueError("part 2 request for a slot before the case")
        if index not in halves or self.good.get(index) is None:
            if known_after is None or index > known_after:
                return DROPPED, None
            return EXPIRED, None
        if index in self.served:
            return REPEATED, None
        result = self.good[index]
        control = len(result.soft["ack"]) + len(result.soft["csi1"])
        bits = soft_bits(result, size)
        if control + len(bits) > REPORT_LIMIT:
            return TOO_MANY, None
        if held:
            return BUSY, None
        self.served.add(index)
        return 0, bits


def outcomes(requests, carriers):
    """Expected part 2 reports and refusal events of a case.

    requests is a list of dicts with carrier, slot, size and at_slot (case indices), in the order
    in which the host sends them. Returns (reports, events): reports[c] is a list of (index, body)
    and events a list of (carrier, body).
    """
    reports = [[] for _ in carriers]
    events = []
    held = set()
    last_at = None
    for request in sorted(requests, key=lambda r: r["at_slot"]):
        at = request["at_slot"]
        if at != last_at:
            # a served request has left by the next slot
            held = set()
            last_at = at
        carrier = request["carrier"]
        index = request["slot"]
        size = request["size"]
        tracker = carriers[carrier]
        reason, bits = tracker.request(at, index, size, carrier in held)
        slot_number = tracker.number(index)
        if reason:
            events.append((carrier, event_body(carrier, reason, slot_number)))
        else:
            held.add(carrier)
            reports[carrier].append((index, frames.part2_report_body(slot_number, size, bits)))
    return reports, events
