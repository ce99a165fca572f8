# Interface budgets of doc/budgets.rst recomputed from a routed image, run inside nextpnr-ecp5:
#   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json RUN/routed.json --lpf ... \
#     --run flow/budgets_routed.py        (or --post-route in a place-and-route run)
# Environment: BUDGETS_OUT (table file, default budgets_routed.rst), BUDGETS_RUN (run named in the
# table). Fails when a net or cell is missing, a net is not routed or a margin is gone.

import os
import sys

UI = 1000.0 / 600.0
TAP = 0.025
DELAYG_LIMIT = 127
DELAYF_TAPS = 128
DESKEW_BYTES = 2

# assumptions, in ns unless named
LANE_WORD_SKEW_BYTES = 1
EYE_CENTRE_BITS = 2
PHY_SETUP = 1.2
PHY_HOLD = 1.2
RGMII_BOARD_SKEW = 0.1
CAPTURE_SETUP = 0.5
CAPTURE_HOLD = 0.5
GLOBAL_RANGE = (0.5, 1.5)
FAST_CORNER = 0.6
TX_HALF_PERIOD = 3.84
TX_CLOCK_SKEW = 0.2
TX_BUFFER_SPREAD = 0.1
TX_PLL_PHASE_ERROR = 0.1
TX_BOARD_SKEW = 0.1
TX_PHASE = 2.0
TX_REQUIRED = 1.0


def fail(message):
    print("BUDGET FAIL: " + message)
    sys.stdout.flush()
    os._exit(1)


def ns(delay):
    return ctx.getDelayNS(delay)


def users(net):
    # the pybind iterator is not itself iterable, so step it by hand
    found = []
    step = net.users.__iter__()
    while True:
        try:
            found.append(step.__next__())
        except StopIteration:
            return found


def cell(name):
    if name not in ctx.cells:
        fail("cell %s not found" % name)
    return ctx.cells[name]


def port_net(cell_name, port):
    for name, info in cell(cell_name).ports:
        if name == port:
            if info.net is None:
                fail("%s.%s is not connected" % (cell_name, port))
            return info.net
    fail("%s has no port %s" % (cell_name, port))


def routed(net, user):
    # an unrouted net would give the placer's estimate, so it must hold wires
    wires = 0
    step = net.wires.__iter__()
    while wires == 0:
        try:
            step.__next__()
            wires += 1
        except StopIteration:
            break
    if wires == 0:
        fail("net %s is not routed" % net.name)
    return ns(ctx.getNetinfoRouteDelay(net, user))


def arrival(cell_name, port):
    # route delay to a pin, back through edge clock buffers to the first other driver
    total = 0.0
    while True:
        net = port_net(cell_name, port)
        for user in users(net):
            if user.cell.name == cell_name and user.port == port:
                total += routed(net, user)
                break
        else:
            fail("%s.%s is not a user of %s" % (cell_name, port, net.name))
        driver = net.driver.cell
        if driver is None or str(driver.type) != "TRELLIS_ECLKBUF":
            return total, driver.name if driver is not None else "none"
        cell_name, port = driver.name, "ECLKI"


def taps(cell_name):
    params = cell(cell_name).params
    if "DELAY.DEL_VALUE" not in params:
        return 0
    return int(str(params["DELAY.DEL_VALUE"]), 2)


rows = []
problems = []


def row(figure, value, source):
    rows.append((figure, value, source))


run = os.environ.get("BUDGETS_RUN", "the routed image")

# fronthaul receive
row("unit interval", "%.3f ns" % UI, "600 Mb/s")
row("DELAYF range", "%d taps x %.0f ps = %.2f ns (%.2f UI)" % (DELAYF_TAPS, TAP * 1000, DELAYF_TAPS * TAP,
                                                             DELAYF_TAPS * TAP / UI), "assumption, nominal tap")
worst_lane_skew = 0.0
for carrier in range(4):
    offsets = []
    for lane in range(4):
        name = "fh_data[%d]$tr_io$IOL" % (4 * carrier + lane)
        data, _ = arrival(name, "PADDI")
        clock, _ = arrival(name, "ECLK")
        offsets.append(data - clock)
    spread = max(offsets) - min(offsets)
    worst_lane_skew = max(worst_lane_skew, spread)
    row("carrier %d, lane skew inside the device (data route less edge clock route)" % carrier,
        "%.3f ns" % spread, "routed, " + run)
row("word skew between the lanes of a carrier at the pins", "%d byte" % LANE_WORD_SKEW_BYTES, "assumption")
row("skew added by the eye centres", "%d bits" % EYE_CENTRE_BITS, "assumption, half the sweep range")
needed = LANE_WORD_SKEW_BYTES * 8 * UI + EYE_CENTRE_BITS * UI + worst_lane_skew
row("deskew needed, board, eye centres and device", "%.2f ns" % needed, "arithmetic")
row("deskew range", "%d bytes, %.2f ns" % (DESKEW_BYTES, DESKEW_BYTES * 8 * UI), "``fh_rx_deskew``")
if needed >= DESKEW_BYTES * 8 * UI:
    problems.append("lane skew exceeds the deskew range")

# decoder-link transmit
edge = {}
for index in range(16):
    name = "dl_data[%d]$tr_io$IOL" % index
    edge[name] = arrival(name, "ECLK")[0]
for index in range(2):
    name = "dl_clk[%d]$tr_io$IOL" % index
    edge[name] = arrival(name, "ECLK")[0]
bank2 = [edge["dl_data[%d]$tr_io$IOL" % index] for index in range(8)]
bank3 = [edge[name] for name in edge if name not in ["dl_data[%d]$tr_io$IOL" % index for index in range(8)]]
row("tx_eclk arrival at the ODDRX2F cells, bank 2", "%.3f to %.3f ns" % (min(bank2), max(bank2)), "routed, " + run)
row("tx_eclk arrival at the ODDRX2F cells, bank 3", "%.3f to %.3f ns" % (min(bank3), max(bank3)), "routed, " + run)
for pair, lanes in ((0, range(8)), (1, range(8, 16))):
    clock = edge["dl_clk[%d]$tr_io$IOL" % pair]
    skews = [edge["dl_data[%d]$tr_io$IOL" % lane] - clock for lane in lanes]
    row("carriers %d and %d, data edge clock less forwarded clock edge clock" % (2 * pair, 2 * pair + 1),
        "%.3f to %.3f ns" % (min(skews), max(skews)), "routed, " + run)
    if max(abs(value) for value in skews) >= UI:
        problems.append("edge clock skew of pair %d reaches one unit interval" % pair)
row("bank-to-bank and board skew, clock to data", "within one UI", "assumption")

# rgmii receive
clock_net = "rgmii_rxc$TRELLIS_IO_IN"
if clock_net not in ctx.nets:
    fail("net %s not found" % clock_net)
buffers = [user for user in users(ctx.nets[clock_net]) if user.port == "CLKI"]
if len(buffers) != 1:
    fail("rgmii_rxc must drive exactly one global buffer")
clock_route = routed(ctx.nets[clock_net], buffers[0])
inputs = []
for pin in ("rgmii_rx_ctl", "rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]"):
    name = pin + "$tr_io$IOL"
    data, _ = arrival(name, "PADDI")
    global_route, _ = arrival(name, "CLK")
    inputs.append((pin, data, global_route, taps(name)))
configured = {entry[3] for entry in inputs}
if len(configured) != 1:
    fail("receive inputs carry different DELAYG taps: %s" % sorted(configured))
delay_taps = configured.pop()



def receive_margins(tap_count):
    # the sample point against the RXC edge at the pins, over global delay and corner
    setup, hold = 99.0, 99.0
    for _, data, global_route, _ in inputs:
        for global_delay in GLOBAL_RANGE:
            for corner in (FAST_CORNER, 1.0):
                skew = corner * (clock_route + global_route + global_delay - data - tap_count * TAP)
                setup = min(setup, skew + PHY_SETUP - RGMII_BOARD_SKEW - CAPTURE_SETUP)
                hold = min(hold, PHY_HOLD - RGMII_BOARD_SKEW - CAPTURE_HOLD - skew)
    return setup, hold


setup_margin, hold_margin = receive_margins(delay_taps)
best_taps = max(range(DELAYG_LIMIT + 1), key=lambda count: min(receive_margins(count)))
best_setup, best_hold = receive_margins(best_taps)
row("RXC pad to global buffer, general routing", "%.3f ns" % clock_route, "routed, " + run)
row("global buffer to the IDDRX1F clock pins", "%.3f to %.3f ns" % (min(e[2] for e in inputs),
                                                                  max(e[2] for e in inputs)),
    "routed, " + run + " (the global network is not modelled)")
row("global network delay", "%.1f to %.1f ns" % GLOBAL_RANGE, "assumption")
row("RXD and RX_CTL pad to IDDRX1F", "%.3f to %.3f ns" % (min(e[1] for e in inputs), max(e[1] for e in inputs)),
    "routed, " + run)
row("DELAYG on RXD and RX_CTL", "%d taps, %.2f ns" % (delay_taps, delay_taps * TAP), "cell setting, 25 ps a tap assumed")
row("PHY setup and hold, board skew, capture window", "%.1f, %.1f, %.1f, %.1f ns" % (
    PHY_SETUP, PHY_HOLD, RGMII_BOARD_SKEW, CAPTURE_SETUP), "RGMII v2.0 and assumption")
row("RGMII receive setup and hold margin", "%.3f ns, %.3f ns" % (setup_margin, hold_margin), "arithmetic")
row("best DELAYG setting, setup and hold margin", "%d taps, %.3f ns, %.3f ns" % (best_taps, best_setup, best_hold),
    "arithmetic")
if min(setup_margin, hold_margin) <= 0.0:
    problems.append("no RGMII receive margin at %d taps" % delay_taps)

# rgmii transmit
data_clock = [arrival(pin + "$tr_io$IOL", "CLK")[0]
              for pin in ("rgmii_tx_ctl", "rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]")]
txc_clock = arrival("rgmii_txc$tr_io$IOL", "CLK")[0]
routed_skew = max(abs(txc_clock - value) for value in data_clock)
clock_skew = max(routed_skew, TX_CLOCK_SKEW)
losses = clock_skew + TX_BUFFER_SPREAD + TX_PLL_PHASE_ERROR + TX_BOARD_SKEW
tx_setup = TX_PHASE - losses
tx_hold = TX_HALF_PERIOD - TX_PHASE - losses
row("host_tx and host_tx90 arrival at the ODDRX1F cells, difference", "%.3f ns" % routed_skew,
    "routed, " + run + " (the global network is not modelled)")
row("clock skew used", "%.3f ns" % clock_skew, "larger of routed and assumed 0.2 ns")
row("RGMII transmit setup and hold at the PHY", "%.2f ns, %.2f ns" % (tx_setup, tx_hold),
    "arithmetic, %.1f ns required" % TX_REQUIRED)
if min(tx_setup, tx_hold) < TX_REQUIRED:
    problems.append("RGMII transmit window below %.1f ns" % TX_REQUIRED)

width = max(len(figure) for figure, _, _ in rows)
value_width = max(len(value) for _, value, _ in rows)
source_width = max(len(source) for _, _, source in rows)
rule = "=" * width + " " + "=" * value_width + " " + "=" * source_width
lines = [".. generated by flow/budgets_routed.py from %s, not edited by hand" % run, "", rule,
         "%-*s %-*s %s" % (width, "Figure", value_width, "Value", "Source"), rule]
for figure, value, source in rows:
    lines.append("%-*s %-*s %s" % (width, figure, value_width, value, source))
lines.append(rule)
text = "\n".join(lines) + "\n"
print(text)
with open(os.environ.get("BUDGETS_OUT", "budgets_routed.rst"), "w") as out:
    out.write(text)
if problems:
    fail("; ".join(problems))
sys.stdout.flush()
