"""Cycle model of the interpolation request scheduling of est_read.

Checks, for request patterns that keep to the estimate port's request rules, that every group
result is in its entry of the four-entry result buffer when the request reads it and has not
been overwritten by a later group. The stage timing follows est_read: a request in cycle t
reaches the group queue in t + 3, its groups can issue from t + 3 on even cycles only (an empty
queue passes a group on in the cycle it is pushed), a group issued in cycle i is readable from
i + 8 and the request reads the buffer in t + H_LATENCY - 2.
"""
import argparse
import itertools
import random
import sys

GROUPS = 192
ENTRIES = 4


def taps(k, nearest, comb):
    if nearest:
        g = min(GROUPS - 1, (k + 1 - comb) >> 2)
        return g, g
    u = k - 1 - comb
    low = min(max(u >> 2, 0), GROUPS - 1)
    return low, min(low + 1, GROUPS - 1)


def schedule(requests, comb, parity):
    queue = []
    issued = {}
    needs = []
    run = None
    sequence = 0
    times = {t: (k, n) for t, k, n in requests}
    end = max(times) + 64
    for t in range(end):
        if (t + parity) % 2 == 0 and queue and queue[0][1] <= t:
            issued[queue.pop(0)[0]] = t
        if t not in times:
            continue
        k, nearest = times[t]
        low, high = taps(k, nearest, comb)
        ready = t + 3
        if nearest:
            queue.append((sequence, ready))
            needs.append((t, [sequence]))
            sequence += 1
            run = None
        elif run and (low, high) == run[:2]:
            needs.append((t, list(run[2:])))
        elif run and low == run[1]:
            if high != low:
                queue.append((sequence, ready))
                needs.append((t, [run[3], sequence]))
                run = (low, high, run[3], sequence)
                sequence += 1
            else:
                needs.append((t, [run[3]]))
                run = (low, high, run[3], run[3])
        else:
            first = sequence
            queue.append((sequence, ready))
            sequence += 1
            second = first
            if high != low:
                second = sequence
                queue.append((sequence, ready))
                sequence += 1
            needs.append((t, [first, second]))
            run = (low, high, first, second)
    return issued, needs


def check(requests, comb, parity, latency):
    issued, needs = schedule(requests, comb, parity)
    for t, groups in needs:
        for g in groups:
            earlier = g - ENTRIES
            if earlier >= 0 and (earlier not in issued or issued[earlier] > t + 3):
                return f"group queue full when the request in cycle {t} pushes group {g}"
        read = t + latency - 2
        for g in groups:
            if g not in issued or issued[g] + 8 > read:
                return f"group {g} of the request in cycle {t} is not ready"
            later = g + ENTRIES
            if later in issued and issued[later] + 8 <= read:
                return f"group {g} of the request in cycle {t} is overwritten"
    return None


def symbol_patterns(rng, repeats):
    # nearest-group requests first, at least two cycles apart, then one run of consecutive k
    for comb, parity, count, gap, start in itertools.product(
            (0, 1), (0, 1), (0, 1, 2, 3, 4, 5, 8, 31, 32), (1, 2, 3, 4), range(16)):
        for _ in range(repeats):
            requests = []
            t = 0
            for _ in range(count):
                requests.append((t, rng.randrange(768), True))
                t += rng.choice((2, 2, 3))
            if count:
                t = requests[-1][0] + gap
            for k in range(start, min(768, start + 64)):
                requests.append((t, k, False))
                t += 1 if rng.random() < 0.8 else rng.randint(2, 4)
            yield comb, parity, requests


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", type=int, default=18)
    parser.add_argument("--repeats", type=int, default=4)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args(argv)
    rng = random.Random(args.seed)
    cases = 0
    for comb, parity, requests in symbol_patterns(rng, args.repeats):
        cases += 1
        problem = check(requests, comb, parity, args.latency)
        if problem:
            print(f"FAIL at H_LATENCY {args.latency}: {problem} (comb {comb}, start parity {parity})")
            return 1
    if cases == 0:
        print("FAIL: no request pattern was checked")
        return 1
    print(f"PASS: {cases} request patterns at H_LATENCY {args.latency}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
