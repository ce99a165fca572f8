# Routed delay of every net to every sink pin, run inside nextpnr-ecp5 on a routed image:
#   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json RUN/routed.json --lpf ... --run flow/route_delays.py
# Environment: ROUTE_DELAYS_OUT (the table, default route_delays.tsv), one line per sink:
# cell, port, delay in ns. Fails when a net with sinks holds no wire.

import os
import sys


def fail(message):
    print("route_delays: FAIL: " + message)
    sys.stdout.flush()
    os._exit(1)


def stepped(iterator):
    # the pybind iterators are not themselves iterable
    found = []
    step = iterator.__iter__()
    while True:
        try:
            found.append(step.__next__())
        except StopIteration:
            return found


lines = []
unrouted = []
for name, net in stepped(ctx.nets):
    sinks = stepped(net.users)
    if not sinks:
        continue
    if net.driver.cell is None:
        continue
    if not stepped(net.wires):
        unrouted.append(name)
        continue
    for user in sinks:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        lines.append("%s\t%s\t%.3f" % (user.cell.name, user.port, delay))

if unrouted:
    fail("%d nets hold no wire, first %s" % (len(unrouted), unrouted[0]))
with open(os.environ.get("ROUTE_DELAYS_OUT", "route_delays.tsv"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("route_delays: %d sinks written" % len(lines))
