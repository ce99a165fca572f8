# Place and route of the whole image

History: made at 4f1ad1d. `placement.png` now shows seed 1 of 36ea9a8,
and the carrier bands of the planned fixes could not be placed (sections
below from d955c94 on).

The netlist of commit 4f1ad1d was synthesized with `make synth` (Yosys 0.69,
`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with
`make pnr SEED=2 THREADS=6`, which runs

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json pusch_top.json \
  --lpf constraints/pins.lpf --lpf constraints/timing.lpf \
  --placer static --router router2 --threads 6 --seed 2 --report report.json ...
```

with no allow-fail or allow-unconstrained option. nextpnr 0.11.1 placed in
18 minutes and routed in 12, and then stopped with exit status 1 because
four clocks missed. No bitstream, netlist or log is kept here. The picture
`placement_seed2.png` shows which carrier (carrier 0 red, 1 blue, 2 green,
3 orange, host port purple) has most cells in each tile; EBR and DSP tiles
are drawn darker. That picture was replaced by `placement.png` of the run
of d955c94 below.

## Utilization

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 69,676 | 83,640 | 83% |
| Flip-flops | 45,633 | 83,640 | 55% |
| EBR (DP16KD) | 134 | 208 | 64% |
| Multipliers (MULT18X18D) | 112 | 156 | 72% |
| LUT RAM write ports | 824 | 10,455 | 8% |
| PLLs | 3 | 4 | |
| I/O | 58 | 365 | |

The multipliers and EBRs match the architecture (112 and 134, within its
144), but the logic is 27% above the architecture's 54,700 LUTs.

## Clocks

| Clock | Required | After placement | After routing | Result |
|---|---|---|---|---|
| core_clk | 112.5 MHz | 59.8 MHz | 77.2 MHz | missed |
| rx_sclk[0] | 150 MHz | 134.3 MHz | 105.9 MHz | missed |
| rx_sclk[1] | 150 MHz | 129.6 MHz | 110.7 MHz | missed |
| tx_sclk | 150 MHz | 106.5 MHz | 131.6 MHz | missed |
| host_rx (rgmii_rxc) | 125 MHz | 172.7 MHz | 144.4 MHz | met |
| host_tx | 125 MHz | 144.6 MHz | 131.3 MHz | met |

```
ERROR: Max frequency for clock              '$glbnet$rx_sclk[1]': 110.66 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock              '$glbnet$rx_sclk[0]': 105.89 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock                 '$glbnet$tx_sclk': 131.56 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 77.24 MHz (FAIL at 112.51 MHz)
```

nextpnr reported no hold violation. The crossings were not bounded in this
run: the Gray-coded pointer paths were not checked against one period of
their destination clock, and the longest core-to-rx_sclk path was 8.74 ns.

## Worst paths and their causes

**core_clk.** The worst path is the core reset: from the last flip-flop of
the reset synchronizer through one LUT to the reset (LSR) input of a
register in the reader of carrier 0, 12.1 ns of it routing across the die.

```
Info:   clk-to-q  0.40  0.40 Source u_reset_ctrl.u_core.chain_TRELLIS_FF_DI.Q
Info:    routing  4.87  5.27 Net ... (120,12) -> (53,51)
Info:    routing  7.21 12.66 Net u_reset_ctrl.u_core.chain_TRELLIS_FF_DI_Q_LUT4_D_Z[0] (53,51) -> (106,7)
Info:      setup  0.29 12.95 Source g_carrier[0].u_reader.u_equalizer.tag_TRELLIS_FF_Q_41.LSR
Info: 0.86 ns logic, 12.09 ns routing
```

One synchronizer released the reset of some 45,000 registers. Since commit
e3bb18d each carrier and the host port release their own reset from their
own synchronizer. Two other paths were found by reading the design and are
also fixed in e3bb18d, not yet through this flow: the descriptor handshake
between the host port and the rings made a round trip across the die in one
cycle (two register slices per carrier now), and the register read muxed
the counters of all four carriers in one level (each carrier now registers
its own counter first).

**rx_sclk.** The worst paths stay inside one carrier's receive lanes (the
deskew offset and the lanes-ready decision), with 2.0 to 2.2 ns of logic
and 7.0 to 7.3 ns of routing. Out of context the same unit reaches 160 MHz.
The placement spreads each carrier over the die (see the picture), so the
receive logic of carrier 3 is placed far from its pins and from itself.

**tx_sclk.** The worst path runs from the read pointer of carrier 0's
decoder-link FIFO to the EBR read enable, 1.4 ns of logic and 6.2 ns of
routing, for the same reason.

**Placement.** The picture shows every carrier spread over several bands
and the host port in the middle of the die, not at the bottom right beside
bank 4. The architecture's floorplan (one carrier to a horizontal band of
about 24 tile rows, the host port beside bank 4, registers at both ends of
every path that leaves its band) is not applied by any constraint yet.

## Planned fixes

| Clock | Cause | Fix |
|---|---|---|
| core_clk | one reset net for the whole core | per-unit reset synchronizers (done in e3bb18d, not yet placed and routed) |
| core_clk | descriptor handshake and counter read across the die | register slices and per-carrier counter registers (done in e3bb18d, not yet placed and routed) |
| all | carriers spread over the die, 83% of LUT sites used | region constraints for the four carrier bands and the host port in a pre-place script, as the architecture's floorplan; LUT use brought back towards the estimate (receive lanes, ring, estimator and reader are each 15 to 75% over) |
| rx_sclk, tx_sclk | geared-domain logic placed far from its I/O | the same regions, with the receive lanes at the left edge of their band and the transmit lanes at the right |

## Other runs of the day

| Run | Netlist | Result |
|---|---|---|
| placement only, router1, seed 1 | an earlier tree with the 2,458-LUT framer | 74,447 LUT sites (89%); core_clk 61 MHz after placement; router1 had not finished after 35 minutes with 222,000 arcs congested, stopped |
| seed 1, router1 | commit fb4afef | placement estimate core_clk 60 MHz; stopped in routing after 45 minutes |
| seed 1, router2, 6 threads | commit 4f1ad1d | placement estimate core_clk 64.3 MHz; router2 overuse fell to about 1,600 wires by iteration 23 and then grew again to over 5,000 by iteration 42, after 85 minutes; stopped |
| placement only (`--no-route`), seed 1 | commit 4f1ad1d | nextpnr writes no critical paths without routing, so it told nothing |

## Four seeds of a9cc0ff with the per-carrier resets

The netlist of the head at a9cc0ff (per-carrier and host-port reset release,
descriptor register slices, registered counter reads) was synthesized once
and placed and routed on seeds 1 to 4 side by side, each with
`--placer static --router router2 --threads 2` and the same command as
`make pnr` otherwise. 70,163 of 83,640 LUT sites (83%), 134 DP16KD, 112
MULT18X18D.

| Seed | Placement estimate core | Routed core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Time | Router |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 74.4 MHz | 73.4 MHz | 122.3 | 113.1 | 156.1 | 155.2 | 124.7 | 54 min | converged at iteration 82 |
| 2 | 73.4 MHz | 72.7 MHz | 108.3 | 116.5 | 116.2 | 158.0 | 123.0 | 55 min | converged at iteration 99 |
| 3 | 70.2 MHz | not routed | | | | | | stopped | overuse 1,647 at iteration 25, 6,055 at 50 |
| 4 | 64.3 MHz | not routed | | | | | | stopped | overuse 4,723 at iteration 20, 11,700 at 35 |

The reset fix removed the 12.1 ns reset route, but core_clk did not move,
because the next paths were as long. Seed 1's worst core path (13.6 ns) runs
from the host port's transmit request through a carrier's report header
logic and back, with `report_done` depending on `report_discard` in the same
cycle. Seed 2's (13.75 ns) is a squarer of the equalizer whose multiplier
has no register of its own:

```
routing 5.11  hi0_TRELLIS_FF_Q_11 (98,57) -> hi0_MULT18X18D_B9.A8 (54,58)
logic   3.07  hi0_MULT18X18D_B9 (54,58) -> P32
routing 5.17  -> hi_sq1_TRELLIS_FF_Q_12.M (100,60)
```

Both carriers and the host port were again spread over the die, and seeds 3
and 4 diverged in router2 with overuse growing after iteration 25. The
receive clocks' worst paths stay inside one carrier's deskew and deframer
logic (2.2 ns of logic, 6 to 7 ns of routing).

What followed: `mult_reg` puts the operands and the product of every
multiplier in the DSP block's own registers; the report offer between the
carriers and the host port is registered at both ends; the floorplan is
applied as region constraints; LUTs are taken out of the reader, estimator
and receive lanes.

## Two seeds of 2a974ad: fewer LUTs, registered multipliers, no floorplan

The netlist of 2a974ad (reader, estimator and receive lanes out of LUTs,
every reader and estimator multiplier in `mult_reg`, the report offer
registered at both ends, part 2, trace and MDIO built) was placed and
routed on seeds 1 and 2 with `--placer static --router router2 --threads 3`
and no region constraint. 62,938 LUT sites (75%, was 83%), 170 DP16KD, 112
MULT18X18D. Both seeds routed, router2 converging at iterations 55 and 68
in about 7.5 minutes; each run took 22 to 25 minutes.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1 | 71.2 MHz | 107.4 | 101.0 | 116.3 | 149.0 | 135.8 |
| 2 | 71.2 MHz | 116.3 | 120.8 | 154.3 | 134.1 | 135.7 |

Seed 1's worst core path is a reset again: synthesis had merged the four
carriers' and the host port's identical reset synchronizers into one flop
(`g_carrier[3].u_carrier_reset`), whose net reached carrier 0's descriptor
slice 12.9 ns away. The synchronizer flops are kept since edaa436. Seed 2's
is inside carrier 2's equalizer, from one multiplier's output register
through four LUTs of the floor shift to the next multiplier's input, with
the two multipliers in rows 58 and 34 and the LUTs at the far right of the
die (12.7 ns of routing in 14.1 ns):

```
clk-to-q 0.58  u_hi_recip.u_mult (27,58) P5
routing  7.49  -> u_yq_pi.b_LUT4 (108,76)
routing  3.60  -> u_yr_pi.u_mult B5 (83,34)
```

The host clocks now meet 125 MHz on both seeds; the receive and transmit
geared clocks and the core do not. With the carriers' logic free to spread
over the die, any path between two hard blocks can cross it.

## Four seeds of d955c94 with the hard blocks in their rows

History: made at d955c94. `placement.png` now shows seed 1 of a08913c
(last section).

`make -j4 seeds-summary THREADS=2` at d955c94 (the synchronizers kept, the
host port's edges registered, the link-down discard), which runs
`make pnr` with `flow/floorplan.py` in its default scope: each carrier's
multipliers and EBRs constrained to its rows of the floorplan, the logic
free. `flow/check_floorplan.py` found every constrained cell in its
region. 63,109 LUT sites (75.5%), 170 DP16KD, 112 MULT18X18D. All four
seeds routed; the whole target took 38 minutes with the four side by side.
No hold violation was reported on any seed.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1 | 86.9 MHz | 117.2 | 115.1 | 168.8 | 155.2 | 160.1 |
| 2 | 83.4 MHz | 116.8 | 109.6 | 170.4 | 152.3 | 168.4 |
| 3 | 85.4 MHz | 117.7 | 106.3 | 164.8 | 158.7 | 169.5 |
| 4 | 78.4 MHz | 117.5 | 112.0 | 167.6 | 157.2 | 155.4 |

```
report_pnr: FAIL: the committed seed 1 does not meet every clock
```

tx_sclk, host_rx and host_tx are met on every seed, core_clk and both
rx_sclk are not. The picture `placement.png` (seed 1) shows the carriers in
rough bands from the top (carrier 0 red, 1 blue, 2 green, 3 orange) once
their hard blocks are held in their rows, but carriers 2 and 3 mix in the
lower half and the host port (purple) sits mid-die, not beside bank 4.
The worst core paths are all long routes inside one carrier or between a
carrier and its own reset:

| Seed | Worst core path | Total | Routing |
|---|---|---|---|
| 1 | carrier 1 reset synchronizer to a slot classifier flop, (92,29) to (18,28) | 11.50 ns | 10.64 ns |
| 2 | carrier 3 ring EBR output to the phase estimator's multiplier, (70,69) to (101,58) | 11.99 ns | 10.15 ns |
| 3 | carrier 2 framer to the UCI soft-bit context, (101,68) to (32,36) | 11.70 ns | 9.85 ns |
| 4 | carrier 1 reset synchronizer to its counter register, (120,37) to (37,52) | 12.76 ns | 11.90 ns |

The receive clocks' worst paths stay in the deskew and lanes-ready logic of
one carrier (8.5 to 8.7 ns, 2.2 ns of it logic), placed up to 10 columns
from the pins.

What followed: every unit of a carrier releases its own reset (9f65c91).
The bands themselves, which would bound every route inside a carrier,
could not be placed: with band regions the static placer was still
legalising after 26 to 53 minutes and heap failed to place a carry chain
(see the floorplan section of the specification).

## Four seeds of 9f65c91 with a reset synchronizer per unit

`make -j4 seeds-summary THREADS=2` at 9f65c91, the same flow as above with
every unit of a carrier releasing its own reset. 63,187 LUT sites (75%).
All four seeds routed (router2 converged at iterations 73 to 104) in 40
minutes side by side, with no hold violation on any seed.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1 | 82.6 MHz | 117.6 | 116.3 | 169.3 | 149.9 | 181.4 |
| 2 | 89.2 MHz | 127.9 | 111.3 | 165.6 | 149.6 | 170.9 |
| 3 | 85.8 MHz | 108.5 | 99.9 | 161.1 | 157.8 | 164.1 |
| 4 | 86.9 MHz | 118.5 | 111.7 | 164.9 | 138.9 | 176.1 |

```
report_pnr: FAIL: the committed seed 1 does not meet every clock
```

No reset path is among the worst core paths any more. Two of the four are
the same kind of route, from a ring EBR's unregistered output across to a
multiplier of the phase estimator in another row, and the other two stay
inside one unit:

| Seed | Worst core path | Total | Routing |
|---|---|---|---|
| 1 | carrier 3 ring EBR row 69 to the phase estimator multiplier in row 58 | 12.11 ns | 9.60 ns |
| 2 | carrier 2 estimator read, (10,83) to (5,81) | 11.21 ns | 9.20 ns |
| 3 | carrier 1 ring EBR row 45 to the phase estimator multiplier in row 34 | 11.65 ns | 9.29 ns |
| 4 | carrier 1 UCI buffer address to the report take logic | 11.51 ns | 9.31 ns |

The next step is the one the architecture names for this: the ring's EBR
output register and a register stage before the phase estimator's
multipliers, since these paths run between an EBR row and a DSP row. It
was not made in this run.

## Simulated annealing placer with the carrier bands

The static and heap placers could not legalise the bands (above), so the
third placer of nextpnr-ecp5, simulated annealing (`--placer sa`), which
keeps every move inside a cell's region, was tried on the netlist of
9f65c91 with `FLOORPLAN_SCOPE=all`. The first attempt stopped in the
pre-place script because the host port's region was filled to 82.4% of its
LUT sites, above the script's 80% limit; the second, with
`FLOORPLAN_MAX_FILL=0.86`, reached "initial placement placed 99500/109758
cells" within four minutes and printed nothing more in the next 24 minutes,
so it was stopped. The initial placement puts each constrained cell on a
free bel of its region at random, and with the bands filled to 75% and the
host port to 82% it no longer finds one. No band placement was obtained
with any of the three placers.

## Logic depth of the routed paths

Every worst core path of the runs above was deep logic inside one unit, 9
to 11 LUT levels, each hop 0.5 to 1.2 ns of routing on the full device
(the same units reach 150 MHz out of context, where hops are short).
nextpnr reports only the worst path of each clock, so two scripts now give
the whole picture. `flow/logic_depth.py` times every endpoint of the
synthesized netlist with 0.9 ns a hop and the cell delays of the routed
reports (4.26 ns for an EBR read without output register, which nextpnr
printed), and lists the endpoints above 85% of their period by unit.
`flow/routed_paths.py` does the same on a routed image with the routed net
delays that `flow/route_delays.py` writes from inside nextpnr. On the four
seeds of 9f65c91 it agrees with nextpnr's worst path within 2% and lists
617 to 717 failing core endpoints a seed, and 73 to 242 on each rx_sclk.

Each unit was then rewritten for depth (receive lanes and framer, estimator,
ring, UCI, reader, host port and trace taps), each against its unit
testbench and the top-level cases, keeping the model bit-exact.

The synthesized netlist also showed why the depth was spread over every
unit: abc9 mapped the whole image as one module, its best delay was 6,997
units (`ABC: A: Del = 6997.00`), and its area recovery then let every other
path grow to that depth. `flow/synth.ys` now maps each unit on its own
(`read_slang --best-effort-hierarchy`, `synth_ecp5 -noflatten`, then
`flatten`). On the same RTL (ec2416a) the largest per-module delay fell to
4,034, the endpoints above 85% of their period from 3,649 to 2,873, and
LUT4 cells rose 3.5% (42,863 to 44,372).

## Four seeds of f29b829: receive lanes, estimator, ring and per-unit mapping

`make -j4 seeds-summary THREADS=2` at f29b829, with the receive lanes,
framer, estimator, ring and CORDIC rewritten for depth and the per-unit
mapping, but the UCI unit, reader and host port not yet. Synthesis took 7
minutes and the four seeds 28 to 30 minutes side by side. 65,975 LUT sites
(78.9%), 47,724 flip-flops, 170 DP16KD, 112 MULT18X18D; no hold violation.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | 65.6 MHz | 158.9 | 159.7 | 156.2 | 183.7 | 171.1 | 566 |
| 2 | 78.4 MHz | 152.4 | 150.6 | 162.7 | 204.8 | 145.8 | 392 |
| 3 | 79.9 MHz | 180.2 | 147.1 | 153.6 | 195.7 | 175.0 | 411 |
| 4 | 78.0 MHz | 157.6 | 135.9 | 157.1 | 171.7 | 163.5 | 639 |

Both receive clocks met 150 MHz on seeds 1 and 2 (99.9 to 127.9 MHz
before), and the transmit and host clocks on all four. The core fell,
because its worst paths are now in the units not yet rewritten: the ring
word into the reader's phase multipliers (15.3 ns on seed 1), the UCI part
2 request checks into a wide clock enable whose net took 5.8 ns
(`found_half` to `source`, 12.76 ns on seed 2), and the reader's
equalized-stream handshake through the framer's `dl_ready` into the UCI
soft-bit context enables. `routed_paths.py` on seed 2:

```
rtl/uci/uci_part2.sv          core_clk    8 endpoints, worst slack  -3.87 ns
rtl/common/mult_reg.sv        core_clk  269 endpoints, worst slack  -3.54 ns
rtl/uci/uci_report.sv         core_clk   18 endpoints, worst slack  -1.38 ns
rtl/uci/uci_soft_bits.sv      core_clk   61 endpoints, worst slack  -0.96 ns
```

The core reset copy of each receive pair brought the core to rx_sclk
crossings to 3.4 to 4.8 ns on the four seeds (7.1 to 7.3 ns before, against 6.67 ns). The
crossing check itself failed on names, because per-unit mapping names a
synchronizer's second flop after its output (`sync_rst_n`) instead of
`chain`, and it found the synchronizers that synthesis had merged before
(each FIFO's write-side reset and the pulse synchronizers' resets) as
unlisted.

## Four seeds of 445dc50: every unit rewritten for depth

History: made at 445dc50. `placement.png` and the routed budgets now come
from seed 1 of a08913c (last section).

`make -j4 seeds-summary THREADS=2` at 445dc50, with the UCI unit, reader,
host port and trace taps rewritten as well. 65,209 LUT sites (78%), 43,496
LUT4 cells after synthesis, 170 DP16KD, 112 MULT18X18D. Seeds 2 and 4
placed in about 20 minutes and routed in 8 (router2 converged); no hold
violation.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Failing core endpoints | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | router2 overuse 1,549 at iteration 90 and 2,388 at 94, stopped |
| 2 | 94.8 MHz | 146.3 | 176.1 | 157.1 | 213.3 | 170.4 | 138 | routed |
| 3 | | | | | | | | static placer still spreading after 45 minutes (penalty 2,829 at iteration 3,368), stopped |
| 4 | 98.5 MHz | 179.1 | 164.6 | 165.8 | 204.7 | 187.2 | 124 | routed |

```
report_pnr: FAIL: the committed seed 1 does not meet every clock
```

Seed 4 meets every clock but the core, seed 2 every clock but the core and
rx_sclk[0] (146.3 MHz, three eye-tracker endpoints). The failing core
endpoints fell from 617 to 717 a seed at 9f65c91 to 124 and 138, and what
is left, from `routed_paths.py`:

| Group | Seed 2 | Seed 4 | Cause |
|---|---|---|---|
| `uci_soft_bits.sv` | 88, -1.66 ns | 68, -1.27 ns | the framer's `fifo_room` (x 116 to 119) through `dl_ready`, the reader's `eq_symbol_start` and the UCI slot start into the wide context enables, 2.8 to 3.2 ns for the first route and 2.8 to 3.0 ns for the enable net |
| `mult_reg.sv` | 38, -1.26 ns | 8, -0.97 ns | the estimator's selected estimate into its product multipliers, three LUT levels with 3.5 and 2.5 ns routes to the DSP row |
| `fh_rx_unpack.sv` | 6, -0.02 ns | 44, -0.63 ns | the pair's hold flag from beside the pins (x 2 to 3) 5.0 ns to carrier 3's unpacker |
| `cordic_angle.sv` | 1, -0.25 ns | 1, -0.58 ns | the CORDIC shifter, six LUT levels |
| `uci_part2.sv`, `uci_report.sv` | 3, -0.44 ns | 2, -0.32 ns | the UCI buffer EBR's output (4.26 ns) with a 4.7 ns route, and the part 2 abort decision into a wide enable |
| `pusch_top.sv` | 1, -0.26 ns | | the register address from the host port into a carrier's counter select, 5.4 ns of route |

The crossing check passes on seeds 2 and 4 once the list names the
synchronizers that per-unit mapping keeps apart (`runs/pnr/crossings.md`),
and the routed budgets hold with 127 taps on the RGMII receive inputs. The
picture `placement.png` (seed 4) shows carriers 0 and 1 in their bands at
the top, carriers 2 and 3 side by side in the lower half, and the host port
in the middle.

## Four seeds of da8e33a: cross-unit registers, every clock met on seed 3

History: made at da8e33a. `placement.png` and `doc/budgets_routed.rst` now
come from seed 1 of a08913c (last section).

The routed paths of 445dc50 ran between units, so the next changes added
registers at those boundaries, each with the cycle it costs absorbed or
asserted: the reader takes the framer's `dl_ready` a cycle late (safe
because the reader never sends two events in consecutive cycles; an
assertion checks that no event meets a low live ready, and a planted
always-high copy set it off on three carriers), the UCI takes the equalized
stream and the slot queue head from registers beside it, each carrier
registers its pair's hold and clock state and the register address before
its counter select (register reads take one cycle more), the estimator's
multiplier operands come from a fabric register, and the UCI buffer's read
data passes one register beside its EBR.

`make -j4 seeds-summary THREADS=2` at da8e33a: synthesis 9 minutes, the
four seeds 25 to 27 minutes side by side, router2 converging at iterations
50 to 98 (293 to 454 s). 64,917 LUT sites (77.6%), 51,466 flip-flops
(61.5%), 170 DP16KD, 112 MULT18X18D. No hold violation on any seed.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Result |
|---|---|---|---|---|---|---|---|
| 1 | 100.4 MHz | 169.4 | 157.7 | 154.1 | 204.3 | 181.4 | core missed |
| 2 | 110.9 MHz | 176.0 | 144.1 | 162.7 | 178.9 | 174.4 | core and rx_sclk[1] missed |
| 3 | 114.1 MHz | 174.9 | 161.3 | 167.3 | 186.6 | 159.9 | every clock met |
| 4 | 90.1 MHz | 184.4 | 161.1 | 150.6 | 209.5 | 156.7 | core missed |

```
   3  every clock met
report_pnr: FAIL: the committed seed 1 does not meet every clock
```

Seed 3 meets every clock with hold; the committed seed 1 does not. Its
worst core path is the estimator's store read address from logic at the
left edge (11,71) to a bank EBR at (69,70), 4.17 ns for the last route:

```
Info:    routing  2.32  5.44 Net g_carrier[2].u_est.interp_raddr[7] (7,77) -> (11,71)
Info:    routing  4.17  9.79 Net g_carrier[2].u_est.corr_rd_en_LUT4_C_Z[7] (11,71) -> (69,70)
Info:      setup  0.17  9.96 Source g_carrier[2].u_est.g_bank[0].u_bank.memory.0.0.ADB12
Info: 1.29 ns logic, 8.67 ns routing
```

`routed_paths.py` lists 9 failing core endpoints on seed 1, 12 on seed 2
and 9 on seed 4, all long single routes: EBR addresses and the reader's
ring read address to EBRs across a row (9.36 ns on one), the estimator's
`select_valid` fanout (6.17 ns), and 11 endpoints of the UCI report unit on seed 2. On
seed 3 it lists 8 endpoints over where nextpnr reports 114.1 MHz; its cell
delays (multiplier output, carry chain) are estimates and read about 6%
slow on these paths, so nextpnr's figure is the one recorded. The next
step would be address registers placed with their EBRs (one copy per EBR
column, kept apart in synthesis) and a register on the estimator's select
fanout; they were not made.

The crossing check passes on seeds 1, 2 and 3 and fails on seed 4, where
the core to tx_sclk pair's worst path, a framer FIFO reset synchronizer, is
6.670 ns against 6.666 ns. The routed budgets of seed 3 hold
(`doc/budgets_routed.rst`), and `placement.png` now shows seed 3.

## Four seeds of da8e33a with fixed EBR sites

The routed paths of da8e33a ended at EBRs placed 30 to 60 columns from the
rest of their unit, so the floorplan gave each unit of each carrier a
window of columns in its EBR row (`doc/budgets.rst`, floorplan section).
The first try gave the windows as regions alone: the static placer did not
settle, with the overlap of its RAM cells near 30% for the whole run, and
it was stopped. The second fixed each EBR at a site in the middle of its
window (`fix_ebrs` in `flow/floorplan.py`), on the same netlist of
da8e33a. Four seeds side by side, static placer, router2.

| Seed | core_clk | Result |
|---|---|---|
| 1 | 98.9 MHz | core missed; rx_sclk 157.8 and 167.6, tx_sclk 171.9, host_rx 180.4, host_tx 163.7 MHz met |
| 2 | 108.7 MHz | core missed |
| 3 | 102.7 MHz | core missed |
| 4 | 111.5 MHz | core missed |

The figures of the other clocks of seeds 2 to 4 were read from their
reports during the run, and were lost with the machine before they were
written down here; only their core figures are recorded.

The EBR-to-unit routes left the worst paths. On seed 1 `routed_paths.py`
put first the core reset: from the one core reset synchronizer (x 61, y 42)
to carrier 0's reader reset synchronizer, 8.76 ns of routing (-0.94 ns).
Next came the reader's phase stage, from the ring word into its sum
(-0.24 ns), and the estimator's write stage, from a product into its sum
(-0.13 ns). The changes that followed: a copy of the core reset beside each
carrier, each receive pair and the host port, feeding their synchronizers;
carry-save sums in the reader's phase stage; a register between the
estimator's products and its sum; and read address, enable and write word
registers beside each ring EBR.

## Four seeds of the per-EBR ring registers and core reset copies

The worktree after da8e33a with the changes the run above called for,
and others from the same paths of da8e33a: the ring's read address,
enable and write word registered beside each EBR (ring read data three
cycles after the request), the estimator's bank read addresses loaded a
cycle early with a register between its products and its sum (est_done
59 cycles after the last DM-RS RE), the reader's phase sum in carry-save
form, the framer's bitmap in four groups, the UCI slot claim decoded
beside the stream and the part 2 byte path registered, the receive CRC as
registered parity groups with the verdict a cycle early, the eye
tracker's stage flags registered, a reset synchronizer per block of the
receive lanes, and the core reset copies of the run above. The EBRs are
fixed as above. All unit testbenches and all 33 top-level cases passed on
this tree. `make -j4 seeds-summary THREADS=3`: synthesis 6 minutes, the
four seeds about 30 minutes side by side. 43,858 LUT4 and 54,681
flip-flops after synthesis; 65,179 of 83,640 LUT sites (77.9%) and 54,681
flip-flops (65%) placed, 170 DP16KD, 112 MULT18X18D. No hold violation.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Failing endpoints (`routed_paths.py`) |
|---|---|---|---|---|---|---|---|
| 1 | 99.8 MHz | 194.3 | 156.8 | 161.5 | 191.5 | 193.7 | 3 core |
| 2 | 108.6 MHz | 179.2 | 136.5 | 134.9 | 138.5 | 173.9 | 2 core, 3 rx_sclk[1], 2 tx_sclk |
| 3 | 99.1 MHz | 178.7 | 159.2 | 157.9 | 150.6 | 198.0 | 7 core |
| 4 | 104.7 MHz | 190.7 | 113.3 | 146.5 | 167.4 | 157.6 | 4 core, 14 rx_sclk[1], 1 tx_sclk |

The failing core endpoints fell to 2 to 7 a seed, and most of them are
one route of 3.5 to 6.4 ns between tiles a few columns apart in the
lower half of the die, where carriers 2 and 3 meet:

```
   10.22 ns  g_carrier[2].u_ring.u_intake.window_fail_TRELLIS_FF_Q.DI
      0.40 + 4.69  TRELLIS_FF   X50/Y67    g_carrier[2].u_ring.u_control.cur_TRELLIS_FF_Q_15.Q
      5.44 + 0.00  TRELLIS_COMB X49/Y71    ...slot_out_of_window...CCU2C...FCO
   10.02 ns  g_carrier[2].u_uci.u_part2.found_half_TRELLIS_FF_Q.DI
      0.40 + 5.80  TRELLIS_FF   X94/Y65    g_carrier[2].u_uci.u_part2.half_served...TRELLIS_FF_Q_1.Q
    9.22 ns  g_carrier[2].u_ring.u_classifier.match_low_TRELLIS_FF_Q.DI
      0.40 + 6.38  TRELLIS_FF   X47/Y63    g_carrier[2].u_ring.u_classifier.port_slot_TRELLIS_FF_Q_13.Q
```

| Unit | Seeds | Path |
|---|---|---|
| descriptor intake | 1, 2, 3 | the timer's current slot into the slot window's carry chain and its test (-1.33 ns); the descriptor word's slot compared with every ready buffer, four LUT levels into `word_target`; the take, from the reset and the ready registers, as the enable of the word registers (5.26 ns route) |
| UCI part 2 | 1, 4 | the event's half select into the half base adder (-0.66 ns); a 5.8 ns route inside the request check |
| receive deframer (rx_sclk[1]) | 2, 4 | the CRC register into its parity groups, 3.0 to 3.6 ns and 1.9 to 2.6 ns routes (-2.17 ns on seed 4) |
| framer FIFO (tx_sclk) | 2, 4 | the read-side Gray pointer of carrier 3 placed at (97, 3), far from its FIFO at (120, 77) |
| others | one seed each | slot classifier, framer bitmap read, receive unpacker, estimator write tail |

The crossing check passes on seeds 2, 3 and 4 (468 crossings, all listed
and bounded) and fails on seed 1: the core to tx_sclk path into carrier
2's framer FIFO read-side reset synchronizer is 7.176 ns against 6.666 ns.

Changes for the next run, each from a row above: the slot window
difference registered before its test, the window taken from the current
slot two cycles before the verdict instead of one (the descriptor's slot
is loaded with W0, many cycles before); the buffer slot compare in two
halves joined where it is used; the word registers enabled by a take of
their own, from kept copies of the ready registers and without the reset
term; the half base sum formed with the event's other fields in the UCI
soft-bit unit.

## Four seeds of f901a53: descriptor intake and UCI paths

The changes listed at the end of the run above, on f901a53. `make -j4
seeds-summary THREADS=3`: synthesis 6 minutes, the four seeds about 30
minutes side by side; 65,223 of 83,640 LUT sites (78%) and 54,797
flip-flops (65%) on seed 1. No hold violation on any seed.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Failing endpoints (`routed_paths.py`) |
|---|---|---|---|---|---|---|---|
| 1 | 110.0 MHz | 174.1 | 132.1 | 166.0 | 183.4 | 183.1 | 2 core, 9 rx_sclk[1] |
| 2 | 108.2 MHz | 182.9 | 148.2 | 160.4 | 150.1 | 186.7 | 8 core, 1 rx_sclk[1] |
| 3 | 108.6 MHz | 158.2 | 168.0 | 150.1 | 191.9 | 164.9 | 7 core |
| 4 | 100.3 MHz | 195.0 | 141.2 | 160.3 | 177.4 | 183.8 | 9 core, 1 rx_sclk[1] |

```
seed  result
   1  core_clk setup; rx_sclk[1] setup; clock 'rx_sclk[1]' setup; clock 'core_clk' setup
   3  core_clk setup; clock 'core_clk' setup
```

The descriptor intake and the UCI part 2 unit no longer appear among the
failing endpoints of any seed, and seed 1 rose from 99.8 to 110.0 MHz.
What is left moved to other single routes: carrier 2's receive CRC on
rx_sclk[1] (5.21 ns from a CRC register at (6, 67) to its parity group
at (9, 71) on seed 1), the estimator's bank read address enable (seeds
1, 2 and 4, -1.09 ns on seed 4), the receive unpacker's enables, the
reader FIFO and the estimator write tail, all in carrier 2's rows:

```
    7.58 ns  g_carrier[2].u_lanes.u_deframer.crc_quad_LUT4_Z_1_D_TRELLIS_FF_Q_3.DI
      0.40 + 5.21  TRELLIS_FF   X6/Y67     g_carrier[2].u_lanes.u_deframer.crc_group_..._TRELLIS_FF_Q_1.Q
    9.97 ns  g_carrier[2].u_est.u_read.bank_raddr_TRELLIS_FF_Q_30.CE
      0.40 + 2.76  TRELLIS_FF   X19/Y71    g_carrier[2].u_est.u_write.wr_slot_abort_..._TRELLIS_FF_CE_1.Q
```

The crossing check passes on seeds 1 and 3 (468 crossings, all listed and
bounded); seeds 2 and 4 were not checked. The picture `placement.png` was
not renewed from this run. Not made, for the next run: the CRC registers
and parity groups of each receive deframer held beside each other (a
region of their own, or a register between the groups and the match),
and the estimator's bank address enable decoded a cycle ahead.

## Four seeds of the CRC bit compare and estimator push register

The worktree after ed8fbfa with two changes from the failing paths of
f901a53: each receive deframer compares its CRC word bit by bit at the
second parity level of each row, registers the 32 bit results and joins
them in the verdict cycle (the compare was a third LUT level after the
parity, behind a 5.21 ns route on seed 1); the estimator's write stage
registers the liveness of each smoothed estimate and its correlation push
from the next value of the dead flags, and its queue's empty flag is a
register, so the bank 0 read address enable leaves flops (it was four LUT
levels behind `wr_slot_abort`, -1.09 ns on seed 4). Same flow as f901a53
(static placer, router2, EBRs fixed). `make -j4 seeds-summary THREADS=2`:
synthesis 4 minutes and the four seeds 14 minutes side by side on this
machine. 65,472 LUT sites (78.3%), 54,873 flip-flops (65.6%), 170 DP16KD,
112 MULT18X18D. No hold violation.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Failing endpoints (`routed_paths.py`) |
|---|---|---|---|---|---|---|---|
| 1 | 115.8 MHz | 157.5 | 171.9 | 129.6 | 166.1 | 178.4 | 8 tx_sclk |
| 2 | 110.6 MHz | 163.0 | 131.9 | 168.2 | 175.2 | 186.9 | 1 core, 4 rx_sclk[1] |
| 3 | 109.9 MHz | 151.8 | 123.5 | 156.9 | 184.0 | 183.4 | 3 core, 9 rx_sclk[1] |
| 4 | 90.2 MHz | 171.5 | 126.3 | 146.2 | 189.2 | 197.1 | 8 core, 3 rx_sclk[1], 1 tx_sclk |

Seed 1 met the core and both receive clocks for the first time and missed
tx_sclk: carrier 2's framer FIFO read-side reset synchronizer was placed
at (96, 2), 65 rows from its FIFO, and its reset took 4.54 ns of route to
the read pointers. The other seeds show the same kind of stray cell in
the receive lanes (a lane trainer flop of carrier 3 at (73, 9), its
deskew at (15, 86)) and the receive CRC's single long routes again
(4.63 ns over three tiles on seed 4). Seed 4's core path is the
descriptor intake's part 2 sums in LUT RAM, placed 24 columns from their
adder (read, add and write in one cycle, 11.09 ns); `routed_paths.py`
does not time LUT RAM write data and gave -0.42 ns for it, so nextpnr's
figure is the one recorded.

## Timing-driven rip-up in router2

nextpnr's router2 has a timing-driven rip-up option (`--tmg-ripup`),
never used here before. The netlist of f901a53 was routed again with it
on seeds 1 and 4, everything else as in the run of f901a53, so that the
placement is the same and only the router differs:

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1, without | 110.0 MHz | 174.1 | 132.1 | 166.0 | 183.4 | 183.1 |
| 1, with `--tmg-ripup` | 112.0 MHz | 183.1 | 156.1 | 166.0 | 183.4 | 183.1 |
| 4, without | 100.3 MHz | 195.0 | 141.2 | 160.3 | 177.4 | 183.8 |
| 4, with `--tmg-ripup` | 110.8 MHz | 192.9 | 153.4 | 172.2 | 187.9 | 183.8 |

The worst paths of both seeds were single routes that detour round
congested tiles, which is what the rip-up re-routes. The flow now routes
with `--tmg-ripup`.

## Receive lanes, framers and host port in regions (`FLOORPLAN_SCOPE=edges`)

On the netlist of the CRC bit compare run above, the lanes of each
carrier were held to the left edge of their band, the framers to the
right edge and the host port beside bank 4 (`FLOORPLAN_SCOPE=edges`),
against the stray cells of that run. The pre-place script constrained
29,580 cells: the lanes' regions were filled to 53 to 66% of their LUT
sites, the framers' to 24 to 30% and the host port's to 79.6%. All four
seeds reached the static placer's strict legalisation within 10 minutes
and were still in it 15 minutes later; they were stopped. No placement was
obtained, as with the same scope on the netlist of a9cc0ff (floorplan
section of the budgets).

## Four seeds with timing-driven rip-up, estimator compare and part 2 sums in flops

The tree of the CRC bit compare run with two more changes and the router
option above: the estimator's read stage registers `low == run_high` with
`low`, from the value `run_high` takes at the same edge, so the bank
address of an empty queue waits on one compare flop instead of an 8-bit
compare and four more LUT levels (-0.20 to -0.22 ns on seeds 1, 2 and 4 of
f901a53); the descriptor intake keeps its four part 2 sums in flip-flops
instead of LUT RAM (the 11.09 ns path of seed 4 above). `make -j4
seeds-summary THREADS=2`, static placer, router2 with `--tmg-ripup`, EBRs
fixed. 65,578 LUT sites (78%), no hold violation on any seed. Router2
took 225 to 261 s on seeds 2 to 4 and 1,958 s on seed 1, where two arcs
failed their slack in every iteration and the rip-up ran to its limit of
1,500 iterations.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Result |
|---|---|---|---|---|---|---|---|
| 1 | 117.6 MHz | 165.5 | 125.2 | 149.2 | 191.0 | 184.2 | rx_sclk[1] and tx_sclk missed |
| 2 | 111.6 MHz | 182.8 | 160.7 | 161.2 | 193.8 | 186.8 | core missed |
| 3 | 117.3 MHz | 185.6 | 150.3 | 155.0 | 182.0 | 188.8 | every clock met |
| 4 | 112.3 MHz | 161.9 | 150.9 | 154.1 | 155.2 | 180.3 | core missed |

```
   1  rx_sclk[1] setup; tx_sclk setup; clock 'rx_sclk[1]' setup; clock 'tx_sclk' setup
   2  core_clk setup; clock 'core_clk' setup
   3  every clock met
   4  core_clk setup; clock 'core_clk' setup
```

Seed 3 meets every clock with hold. The misses of the others have two
causes. On seeds 2 and 4 the worst core path is the CORDIC's shifter in
the estimator (carriers 3 and 0): the coordinate select and the 16-way
shift are six LUT levels into `shifted`. On seed 1 both misses are single
flip-flops placed far from everything they connect to: a deskew register
of carrier 3 at (68, 36) with its neighbours at (7, 84), whose reset took
4.51 ns of route, and carrier 2's framer FIFO read-side reset synchronizer
at (91, 24), 3.78 ns from its reset gate at (121, 72):

```
Info:    routing  4.51  7.70 Net g_carrier[3].u_lanes.u_deskew.rst_n_LUT4_D_Z (22,87) -> (68,36)
Info:      setup  0.29  7.99 Source g_carrier[3].u_lanes.u_deskew.held_TRELLIS_FF_Q_15.LSR
Info:    routing  3.78  6.42 Net g_carrier[2].u_framer.u_fifo.u_rd_reset.async_rst_n_LUT4_D_Z (121,72) -> (91,24)
```

The same kind of stray flip-flop caused the tx_sclk miss of seed 1 in the
CRC bit compare run and the receive misses of its seed 3. A flip-flop
whose clock, reset and enable set finds no free slice near its spread
position is put by the static placer's legalisation on the nearest slice
that takes it, which can be half the die away.

## Stray flip-flops moved back before routing, on the same placements

`flow/repair_strays.py` runs inside nextpnr before routing
(`--pre-route`): every group of flip-flops (those that connect to each
other in one tile) whose nearest neighbour outside the group is more than
12 tiles away is moved to the valid free flip-flop sites nearest the
median of those neighbours. Seeds 1, 2 and 4 of the netlist of the run
above were placed and routed again with its first form (single flip-flops
only, search within 12 tiles), everything else the same, so that the
placement before the repair was that of the run above. Its printed lines
went to a discarded standard output and were not read.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1, without | 117.6 MHz | 165.5 | 125.2 | 149.2 | 191.0 | 184.2 |
| 1, with | 119.3 MHz | 171.1 | 153.0 | 149.6 | 194.6 | 184.2 |
| 2, without | 111.6 MHz | 182.8 | 160.7 | 161.2 | 193.8 | 186.8 |
| 2, with | 121.2 MHz | 167.7 | 154.3 | 163.4 | 181.5 | 166.2 |
| 4, without | 112.3 MHz | 161.9 | 150.9 | 154.1 | 155.2 | 180.3 |
| 4, with | 113.2 MHz | 190.3 | 171.3 | 158.6 | 192.4 | 192.4 |

Seeds 2 and 4 met every clock and seed 1 every clock but tx_sclk, by
0.02 ns: carrier 2's framer FIFO read-side reset synchronizer, whose two
flip-flops sat together at (91, 24), each the other's nearest neighbour,
so the single-flip-flop form left them. The committed form takes such
flip-flops as a group, leaves a group with a flip-flop fed on DI (from the
LUT of its own slice, constants included, which it cannot leave), searches
up to 30 tiles and moves a flip-flop only if that halves its distance to
the median. `make repair-test` plants eight flip-flops of a small design
in a far tile and fails unless all eight come back and the design routes;
with the repair turned off (`REPAIR_STRAY_DISTANCE=1000`) it failed with
"8 flip-flops planted, 0 moved back".

## Four seeds of a08913c: every clock met on seeds 1 and 4

a08913c adds to the tree of the rip-up run the CORDIC shifter change
(the shifter reads a copy of the adder's output, loaded with it, instead
of a four-way select; six LUT levels into `shifted` were the worst core
path of seeds 2 and 4 of that run) and the committed stray repair. `make
-j4 seeds-summary THREADS=2` on this machine: synthesis 4 minutes, the
four seeds 21 minutes side by side (router2 230 to 337 s). 65,520 of
83,640 LUT sites (78.3%), 55,221 flip-flops (66.0%), 170 DP16KD, 112
MULT18X18D. The repair found 313 to 456 groups a seed and moved 311 to
449 flip-flops; 62 to 137 stayed, with no valid site close enough. No
hold violation on any seed.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Result |
|---|---|---|---|---|---|---|---|
| 1 | 114.7 MHz | 175.4 | 153.2 | 160.5 | 168.0 | 195.8 | every clock met |
| 2 | 112.2 MHz | 179.2 | 161.4 | 166.4 | 177.8 | 191.9 | core missed by 0.03 ns |
| 3 | 117.0 MHz | 177.4 | 149.8 | 162.3 | 193.1 | 186.3 | rx_sclk[1] missed by 0.01 ns |
| 4 | 117.7 MHz | 156.2 | 172.3 | 163.5 | 186.0 | 174.7 | every clock met |

```
seed  result
   1  every clock met
   2  core_clk setup; clock 'core_clk' setup
   3  rx_sclk[1] setup; clock 'rx_sclk[1]' setup
   4  every clock met
report_pnr: PASS: committed seed 1 meets every clock, and so does seed 4
```

The worst core path of seed 1, 8.72 ns against 8.89 ns, is a route of
6.57 ns from the UCI soft-bit scaling of carrier 2 into its adder:

```
Info:    routing  6.57  6.97 Net g_carrier[2].u_uci.u_soft_bits.scaled_i1[11] (35,33) -> (69,43)
Info:      setup  0.00  8.72 Source g_carrier[2].u_uci.u_soft_bits.soft2_TRELLIS_FF_Q_15.DI
```

The misses of seeds 2 and 3 are one endpoint each (`routed_paths.py`): the
UCI report's ready flag of carrier 2 (-0.03 ns, a 4.41 ns route) and
carrier 3's deskew done flag (-0.02 ns). The crossing check passes on
all four seeds (468 crossings, all listed and bounded). The routed budgets of seed 1 (`doc/budgets_routed.rst`) have
the same figures as on seed 3 of da8e33a. `placement.png` is seed 1 of
this run: carriers 0 to 3 from the top in red, blue, green and orange;
the host port (purple) still in the middle of the die, not beside bank 4.

Before this run, the same netlist was placed and routed once while the
repair script was being rewritten, so its seeds ran intermediate forms
of it (groups searched within 12 tiles, without the halving limit; no
seed printed a group left for a DI input): seed 4
met every clock, seed 3 missed core_clk at 112.4 MHz, seeds 1 and 2 missed
rx_sclk[1] (144.1 and 134.3 MHz, each with timing-driven rip-up running to
its 1,500-iteration limit, 2,069 and 2,088 s of router2). That run does
not stand for the committed flow and is kept here only as a record.

## Fixes of release 1.0 at 098da6f: seed 1 misses core_clk

`make -j4 seeds-summary THREADS=2` on 098da6f, the RTL with the slot
numbering, transmit FIFO ledger, DM-RS power scaling and the shared-path
changes (`runs/pnr/shared_paths.md`), in about 60 minutes on a machine
shared with other runs. Seed 1 ran its timing-driven rip-up to the
1,500-iteration limit with five arcs left.

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Result |
|---|---|---|---|---|---|---|---|
| 1 | 102.25 | 156.99 | 150.56 | 155.59 | 182.65 | 195.73 | core_clk missed |
| 2 | 113.87 | 180.83 | 158.81 | 151.26 | 171.44 | 193.65 | every clock met |
| 3 | 115.42 | 171.79 | 152.00 | 152.63 | 148.26 | 198.77 | every clock met |
| 4 | 112.18 | 180.90 | 149.72 | 157.06 | 169.75 | 189.00 | core_clk and rx_sclk[1] missed |

No seed reports a hold violation. The worst core path of seed 1 runs from
carrier 2's framer reset through the release logic of its crossing FIFO
into the asynchronous reset of the write-side reset synchronizer, by way
of a LUT that only inverts the active-low reset and was placed 30 tiles
from both its source and its sink:

```
Info:    routing  3.18  6.21 Net g_carrier[2].u_framer.u_fifo.wr_release_n (119,69) -> (88,36)
Info:                          Sink g_carrier[2].u_framer.u_fifo.u_wr_reset.async_rst_n_LUT4_D.D
Info:    routing  3.10  9.49 Net g_carrier[2].u_framer.u_fifo.u_wr_reset.async_rst_n_LUT4_D_Z (88,36) -> (115,71)
Info:      setup  0.29  9.78 Source g_carrier[2].u_framer.u_fifo.u_wr_reset.sync_rst_n_TRELLIS_FF_Q.LSR
```

Synthesis maps each unit on its own (`-noflatten`), so every reset
synchronizer inverted its active-low input in a LUT of its own, 124 of
them in this netlist, which no driving LUT could absorb. Seed 4 missed by
0.33 ns on the framer's bitmap read into its CRC copy and by 0.29 ns on
carrier 3's eye tracker reset, whose synchronizer sat 60 tiles from its
users.

## Reset synchronizers merged before mapping, 247c090

`flow/synth.ys` now flattens the reset synchronizers into their units
before `synth_ecp5 -noflatten`, so the inversion of an active-low reset
joins the LUT that drives it. LUT4 cells that drive only LSR pins and have
one input fell from 435 to 327, and the cells named as a synchronizer's
inverter from 124 to 27 (LUT4 44,571 to 44,454). The RTL is that of
098da6f. `make -j4 seeds-summary THREADS=2`:

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Result |
|---|---|---|---|---|---|---|---|
| 1 | 113.28 | 178.09 | 149.05 | 159.67 | 188.54 | 188.93 | rx_sclk[1] missed |
| 2 | 112.89 | 176.15 | 152.58 | 160.67 | 149.95 | 188.82 | every clock met |
| 3 | | | | | | | stopped at rip-up iteration 845 with 3 arcs failing |
| 4 | 112.33 | 168.83 | 152.56 | 147.45 | 144.91 | 181.49 | core_clk and tx_sclk missed |

Seed 3 was stopped to free the machine for the next run. The miss of seed
1 is carrier 2's deframer CRC, whose register loop had three LUT levels:

```
Info:    routing  2.71  3.11 Net g_carrier[2].u_lanes.u_deframer.crc_group_LUT4_Z_13_A[2] (6,74) -> (7,71)
Info:    routing  1.11  4.40 Net g_carrier[2].u_lanes.u_deframer.crc_group[87] (7,71) -> (2,73)
Info:    routing  0.51  5.09 Net g_carrier[2].u_lanes.u_deframer.crc_next_LUT4_Z_11_D[1] (2,73) -> (2,75)
Info:    routing  1.44  6.71 Net g_carrier[2].u_lanes.u_deframer.crc_next[29] (2,75) -> (6,67)
```

The groups of the first level are kept, and every row needs at most four
inputs at the second, so the loop was meant to have two levels. Synthesis
took the parity of two groups as one LUT shared by the load and the CRC
compare, which left a third LUT in the loop. Seed 4 missed on carrier 3's
framer FIFO empty flag (tx_sclk, 6.78 ns) and on the descriptor intake's
PUSCH symbol compare of carrier 3 (core_clk, 8.90 ns, two routes of 3.20
and 2.66 ns around a carry chain).

## CRC compare on its own groups, f2db026: seeds 1 and 2 meet every clock

The deframer's CRC compare now reads copies of the first parity level, so
the load of the CRC register keeps its two LUT levels (an assertion checks
the copies against the load's groups). With the synthesis change of
247c090, `make -j4 seeds-summary THREADS=2` on f2db026 gave:

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx | Result |
|---|---|---|---|---|---|---|---|
| 1 | 118.04 | 183.39 | 151.31 | 150.76 | 154.73 | 186.43 | every clock met |
| 2 | 114.94 | 182.08 | 157.85 | 151.24 | 177.49 | 186.50 | every clock met |
| 3 | 119.57 | 149.95 | 163.61 | 154.58 | 190.59 | 198.81 | rx_sclk[0] missed |
| 4 | | | | | | | stopped at rip-up iteration 620 with 153 arcs failing |

No seed reports a hold violation (`report_pnr.py` on each seed). The
image takes 66,363 LUT sites (79.3%) and 56,548 flip-flops. Seed 4 was
stopped, because `make full` places and routes the same netlist on the
same four seeds again. Seed 1 closes with 0.76 ns to spare on tx_sclk
(150.76 MHz) and 1.30 MHz on rx_sclk[1].

## SOURCEB_MODE of the multipliers, 09a6e1b: the bitstream packs

`ecppack` stopped on the routed seed 1 of c45f075 and of a08913c with
"config enum MULT18_4.SOURCEB_MODE matched in no tilegroup tiles", because
`mult_reg` set SOURCEB_MODE to B_INPUT, a value that the device database
does not have. 09a6e1b sets B_SHIFT, the library default, with SOURCEB tied
low as before. The synthesized netlist differs from that of c45f075 only
in that parameter of the 104 `mult_reg` multipliers. `make pnr` on
seeds 1 and 2 (two threads) ended at the same router iteration and wire
count as c45f075 (81 and 1,399,733; 89 and 1,395,056) with the same
figures, "report_pnr: PASS" on both, and the crossing check passes on
both (471 crossings). `make bitstream SEED=1 THREADS=2` then packed in
14 s (1,804,827 bytes, not committed).

## Noise estimate, 9c342d8: the placer does not legalise

With the per-symbol noise estimate in the reader, the demapper, the framer
and the host port, the netlist takes 69,637 LUT sites (83%) and 57,978
flip-flops against 66,363 (79.3%) and 56,548 at c0ccd41.
`make -j4 seeds-summary THREADS=2` was started on the four seeds and
stopped after 2 hours 5 minutes, with every seed still in the static
placer's second strict legalisation:

```
Info: HPWL after legalise: 426143.375000 (delta: 17820.156250)
Info: Strict legalising 78698 cells...
```

At c0ccd41 the same step passes within the 50 minutes that a whole seed
takes. No seed of the head was routed, so there is no clock, hold,
crossing or bitstream figure for it. The reader's growth (600 LUT sites
against a tenth of 245, `runs/ooc/reader.md`) is the first thing to cut
before the next place and route.

## Why the placer did not legalise, 15baa3b

The netlist of the head (synthesis of 15baa3b, the RTL of 9c342d8) was
placed again with each placer on seed 1, stopping at the first verdict:

| Run | Netlist | Placer | Outcome |
|---|---|---|---|
| 1 | head | heap, floorplan | no legal place for `g_carrier[1].u_reader.buffer_entry_TRELLIS_FF_Q_58` after 10,001 attempts, in the first legalisation |
| 2 | head | heap, seed 2 | the same for `g_carrier[0].u_reader.u_equalizer.group_nibble3[2]_TRELLIS_FF_Q_1` |
| 3 | head | heap, no attempt limit, seeds 1 and 2 | still in the first legalisation after 2 hours, stopped |
| 4 | head | heap without the floorplan | no legal place for a framer flip-flop |
| 5 | head | heap, `--placer-heap-no-ctrl-set`, beta 0.95 or 0.8 | the same flip-flop as run 1 |
| 6 | c0ccd41 (release 1.0) | heap, floorplan | no legal place for a framer flip-flop |

So heap does not place either release's image, and the static placer,
which placed release 1.0, stayed in its strict legalisation at the head.
The cells that find no place are flip-flops without a LUT of their own.
In nextpnr's ECP5 tile check (`slices_compatible`, read in the public
source) every flip-flop of a logic tile shares one CLK and one LSR signal
and the two of a slice one CE, so such a flip-flop needs a tile whose
other flip-flops share its clock and LSR, or a tile with none. The netlist had 645 groups of
flip-flops with one clock and LSR signal, 250 of them with one or two
flip-flops, and 57,978 flip-flops (69%) against 56,548 at release 1.0.

To find which groups stop it, three copies of the head's netlist, edited
for placement only (not a working design), went through the static
placer on seed 1:

| Copy | Flip-flops whose LSR was removed | Strict legalisation |
|---|---|---|
| e1 | 716, of synchronous resets shared by at most 8 flip-flops | passed within 8 minutes (HPWL +282,161) |
| e2 | 4,018, every synchronous reset | passed within 8 minutes |
| e5 | 27,706, asynchronous resets shared by more than 64 | passed within 8 minutes (HPWL +107,805) |

The unedited netlist had not left that step after 2 hours 5 minutes. The
small synchronous-reset groups alone are enough, so `flow/synth.ys` now
runs `dfflegalize -minsrst 9` between Yosys's gate mapping and its
flip-flop mapping: a synchronous reset that fewer than 9 flip-flops share
(fewer than one tile) is built into the D logic, and those flip-flops join
the group without an LSR signal. The netlist then has 47,357 LUT4 against
47,428 before (the reset joins a LUT that has an input free), the same
57,978 flip-flops, 452 groups and 12 small synchronous-reset groups left
(those that Yosys forms after that step).

With that synthesis (the RTL of 9c342d8), `make pnr SEED=N THREADS=2` on
seeds 1 to 4 side by side left the strict legalisation on every seed
(HPWL +271,000 to +297,000, as release 1.0's +271,422), but router2 did
not converge. Seed 1 fell to 209 overused wires at iteration 50 and then
grew (1,143 at 100, 36,974 at 150, 87,847 at 172); the other seeds were
at 78,000 to 84,000 overused wires at iterations 119 to 200 when all four
were stopped after 2 hours 20 minutes. Release 1.0 routed at iteration 81
with 1,399,733 wires; seed 1 here used 1,719,237 at iteration 172. The
placement estimates after legalisation were 81 to 94 MHz on core_clk and
87 to 122 MHz on tx_sclk, against 107.6 and 133.4 MHz at release 1.0.
The same netlist passed the netlist smoke test (`make netlist-smoke`,
"366 passed, 0 failed", 17 minutes), so the synthesis change keeps the
function. The image at 83% is not routed by this flow; the next step is
to cut logic (the reader's 600 LUT sites over its tenth first) rather than
to place it again.

## Logic depth of the noise estimate, bf60f78 to 1c31b5b

The router's divergence at cf3592d came from its timing-driven rip-up,
not from lack of wire. In seed 1 of that run the overuse fell to 192 at
iteration 49 while the arcs that failed timing rose from 45 to 366, and
from there both grew together (991 overused and 1,077 failing at 99,
83,842 and 36,627 at 169). `flow/logic_depth.py` on that netlist found
589 endpoints above 85% of their period against 132 at c0ccd41, the worst
at 11.80 ns against 7.78 ns:

| Endpoints | Worst | Path |
|---|---|---|
| `u_reader`, 35 a carrier | 11.80 ns | slot queue head (LUT RAM) through the first PT-RS symbol's priority encoder and the ring base adder into `symbol_base`, `state`, `extra` |
| `u_reader.u_phase.u_noise`, 80 a carrier | 8.90 ns | the estimator's step state through five LUTs of post-pass decisions into the 42-bit ring adder, and through seven into the divider's enables |

Three changes took these out, each cycle for cycle at the unit's ports:

- bf60f78: the reader registers what it derives from the head's PT-RS
  fields (first symbol, extra pass, default, spacing). An assertion checks
  the registers against the head and fired on a copy with a wrong first
  symbol. Worst reader endpoint 8.10 ns, 534 endpoints above 85%.
- 6c953ee (merged at 9970d1c): the estimator's post-pass decisions are
  registered a cycle ahead (`runs/ooc/reader.md`), and e76e91d registers
  the head's mask before the encoder. Worst endpoint of the netlist 7.78
  ns as at c0ccd41, 206 endpoints above 85%.
- 1c31b5b: the read side of `async_fifo` leaves its reset synchronizer out
  of the read logic (below).

`make pnr SEED=N THREADS=2` (static placer, router2 with timing-driven
rip-up, about 10 minutes of placement) gave:

| Netlist | Seed | Router | Result |
|---|---|---|---|
| bf60f78 | 1 | routed at iteration 135, 1,455,316 wires, 17 minutes | every clock met: core_clk 112.63 MHz, tx_sclk 152.63, rx_sclk 179.73 and 152.28, host_rx 189.47, host_tx 194.25 MHz, "report_pnr: PASS" |
| bf60f78 | 2 | 35 overused at iteration 243, then 1,214 with 2,166 failing arcs at 357 | stopped |
| bf60f78 | 3, 4 | 3,513 and 7,425 overused, 3,247 and 4,818 failing arcs at iterations 80 and 71 | stopped |
| e76e91d | 1 | no overuse from iteration 437, 12 failing arcs to iteration 1,500 | core_clk 111.22 MHz and tx_sclk 137.97 MHz missed |
| e76e91d | 2 | routed at iteration 104, 1,457,952 wires | every clock met: core_clk 114.78 MHz, tx_sclk 150.65, rx_sclk 195.24 and 152.74, host_rx 165.86, host_tx 194.10 MHz |
| e76e91d | 3 | routed at iteration 125 | tx_sclk 149.79 MHz missed, core_clk 113.19 MHz |
| e76e91d | 4 | 10,615 overused, 7,142 failing arcs at iteration 85 | stopped |

Routing without the timing-driven rip-up (bf60f78, seeds 1 and 2) still
had 44 and 353 overused wires at iteration 261 and was stopped, so it is
not a way out either. A route-only run from a placed JSON written with
`--no-route` stopped in nextpnr's packer (PLL and I/O placement
assertions), so every run above placed again.

The two tx_sclk misses of e76e91d have one path. The framer FIFO's
read-side reset synchronizer `rd_run_n` sat at (70, 52) on seed 1 and its
read logic at (119, 25), and the route took 4.09 ns of 7.25:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[0].u_framer.u_fifo.rd_run_n_TRELLIS_FF_Q.Q
Info:    routing  4.09  4.48 Net g_carrier[0].u_framer.u_fifo.rd_empty_LUT4_Z_C[1] (70,52) -> (119,25)
Info:      logic  0.18  4.66 Source g_carrier[0].u_framer.u_fifo.rd_accept_LUT4_Z.F
```

The empty flag is set whenever the read side is in reset, so 1c31b5b
takes `rd_run_n` out of `rd_accept` and `rd_empty`. It then drives reset
pins only. An assertion checks the flag during reset and fired on a copy
whose flag reset to 0. The core_clk miss of seed 1 is a detour in a
congested region of the estimator's bank address logic (2.22 ns inside
one tile, 3.32 ns over two), which no change here addresses.

## Seed 1 of 213bab4 without the timing-driven rip-up

In `make full` of 213bab4 seed 1 diverged (runs/release/release-1.1.md).
The same netlist and seed were routed again with `make pnr SEED=1
THREADS=2 ROUTER_OPTIONS=`, the same placement (core_clk 93.14 MHz and
tx_sclk 99.01 MHz estimated after placement) and router2 without
`--tmg-ripup`. It diverged as well and was stopped at iteration 107:

```
Info:     iter=41 wires=1463573 overused=256 overuse=257 archfail=NA
Info:     iter=81 wires=1484688 overused=4062 overuse=4123 archfail=NA
Info:     iter=107 wires=1529258 overused=16103 overuse=16386 archfail=NA
```

So on this placement the rip-up is not the cause. The seeds that routed
had 66 (seed 2 of 213bab4) and 84 (seed 1 of bf60f78) overused wires at
iteration 40, where this one had 256 and grew from iteration 61. Why
router2 does not clear them was not examined.

## Reset flops held by their pins and reset inverters merged, 36ea9a8

The netlist of 213bab4 was placed and routed again on another machine with
the same commands. Seed 1 diverged as before (core_clk 93.14 MHz and
tx_sclk 99.01 MHz estimated after placement), seed 2 met every clock with
the same figures and seed 4 kept its 13 failing arcs, so the runs repeat
from machine to machine. Seed 1 was routed once more with
`--router2-heatmap`. At iteration 89 the overused wires lay at x 0 to 31,
y 48 to 88, on nets of carrier 2's estimator (5,498 overuse counts on
1,972 nets), carrier 2's receive lanes (2,885), carrier 2's reader (1,899)
and carrier 3's receive lanes (1,264). Carrier 2's estimator and reader
have their multipliers in the left half of DSP row 58 and their EBRs at x
6 to 31 of row 70, so both sit at the left edge beside the lanes of
carriers 2 and 3. No window was moved, because row 58 is full.

The crossing check's miss on seed 2 is one placement. Each carrier's
receive-lanes core reset is a two-flop synchronizer that shares its clock
and reset with the carrier's five other unit resets, and the placer packed
carrier 3's with them beside the framer:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[3].lanes_rst_n_TRELLIS_FF_Q.Q
Info:    routing  4.80  5.20 Net g_carrier[3].lanes_rst_n (123,71) -> (23,67)
Info:      logic  0.18  5.38 Source g_carrier[3].u_lanes.u_overflow_sync.src_rst_n_LUT4_D.F
Info:    routing  2.37  7.74 Net g_carrier[3].u_lanes.u_overflow_sync.src_rst_n_LUT4_D_Z (23,67) -> (24,75)
Info:      setup  0.29  8.03 Source g_carrier[3].u_lanes.u_overflow_sync.u_src_reset.chain_TRELLIS_FF_Q.LSR
```

`flow/floorplan.py` now holds a few cells in every scope, while the rest
of the logic stays free: the lanes' core reset flops and (in the first
variant) the lanes' two pulse synchronizers in the left-edge region of the
band. Each variant below was placed and routed on all four seeds with
`make pnr SEED=N THREADS=2`, eight runs side by side on 15 cores. A seed
that stayed in the static placer's second strict legalisation for more
than 25 minutes was stopped; the seeds that left it took 2 to 8 minutes.

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| lanes reset flops and pulse synchronizers held (ad3a2c4) | every clock met, crossings pass | rx_sclk[0] 149.79 MHz | stuck in legalisation | stuck in legalisation |
| as above, and the framer's tx_sclk logic held at the right edge | stuck in legalisation | stuck | stuck | stuck |
| lanes reset flops only | 45 failing arcs at iteration 498, stopped | stuck | rx_sclk[1] 149.14, tx_sclk 149.86 MHz | every clock met |
| first row with the reader's fourth attempt (`runs/ooc/reader.md`) | stuck | diverged | clocks met, floorplan check fails | core_clk 112.35 MHz |
| third row with the reader's fourth attempt | core_clk 111.58 MHz | diverged | rx_sclk[1] 149.81 MHz | core_clk 111.92, rx_sclk[1] 149.54 MHz |
| first row, reset inverters merged (df39405) | every clock met, crossing check fails | every clock met | every clock met | every clock met |
| third row, reset inverters merged | every clock met | every clock met | every clock met | core_clk 110.80, rx_sclk[1] 149.39 MHz |
| first row, reset inverters merged, framer reset flops held (36ea9a8) | every clock met, crossings pass | core_clk 111.45 MHz | every clock met, crossings pass | core_clk 112.22 MHz |
| third row, reset inverters merged, framer reset flops held | core_clk 112.03 MHz | every clock met | every clock met | every clock met |

Two faults of the flow showed on the way. The stray repair moved the held
reset flops of carrier 3 from (4, 67) to (98, 67) on one seed, and
`flow/check_floorplan.py` failed on it ("2 cells outside their region").
`flow/repair_strays.py` now leaves a flip-flop that the floorplan holds,
and `make repair-test` holds one of its eight planted flip-flops in a
region: the test passes ("7 moved back, the held one left") and failed on
the previous script ("8 moved back"). None of the other runs had moved a
held flop.

The second is the control sets. Every flip-flop of a logic tile shares
one clock and one reset signal, and each module, mapped alone, drove its
flip-flops' reset through an inverter of its own. Carrier 0's reader had
eight reset signals, one for each submodule, and 94 sets of identical inverters
were found across the netlist. The netlist held 456 groups of flip-flops
with one clock and reset, 140 of them with one or two flip-flops, which
need a tile each. `flow/synth.ys` now merges the identical inverters
after flattening (`opt_merge -share_all` on the LUTs that drive a reset
pin): 194 LUTs go and 253 groups remain, 41 of them with one or two
flip-flops. Every one of the 16 placements after it left the strict
legalisation, which added 152,000 to 179,000 to the wire length against
259,000 to 297,000 before, and 12 of the 16 met every clock.

On the first merged variant the stray repair pulled carrier 3's framer
reset flop from (108, 65) to (49, 78), and the crossing check failed on
its route to the tx_sclk run synchronizer:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[3].framer_rst_n_TRELLIS_FF_Q.Q
Info:    routing  5.18  5.58 Net g_carrier[3].framer_rst_n (49,78) -> (118,71)
Info:    routing  1.07  6.83 Net g_carrier[3].u_framer.tx_rst_n_LUT4_D_Z (118,71) -> (115,68)
Info:      setup  0.29  7.12 Source g_carrier[3].u_framer.u_tx_run.chain_TRELLIS_FF_Q.LSR
```

36ea9a8 holds the framer's core reset flops at the right edge of the band
as well. Seeds 1 and 3 meet every clock, hold included, and the crossing
check passes on both ("471 crossings, all listed and bounded"):

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1 | 114.08 MHz | 170.50 | 154.58 | 159.16 | 173.73 | 175.28 |
| 2 | 111.45 MHz | 163.53 | 152.49 | 162.92 | 149.95 | 179.05 |
| 3 | 113.92 MHz | 173.37 | 160.82 | 159.18 | 185.32 | 185.25 |
| 4 | 112.22 MHz | 175.28 | 154.39 | 157.11 | 184.03 | 186.99 |

The image takes 69,312 LUT sites (82%) and 58,090 flip-flops (69%).
Router2 left no overuse and no failing arc at iteration 86 on seed 1 and
93 on seed 3. The misses of seeds 2 and 4 are core_clk by 0.08 and 0.02
ns. The routed budgets of seed 1 fail on the RGMII receive hold margin
(-0.137 ns at 127 taps), because its RXC route to the global buffer took
2.462 ns against 2.321 ns on seed 3 and on every earlier seed; seed 3
keeps 0.196 and 0.004 ns. These figures come from the runs above; `make
full` on a clean checkout of 36ea9a8 is recorded in
`runs/release/release-1.1.md`.

## Port defects mended and the core ends of the crossings held synchronously, 7ab427a

The RTL changes of 259b217 to 2abad89 (z(k) in 14 bits, the descriptor
word count in 7 bits, the waiting frame taken with its last word, the
descriptor verdict ordered against the slot's look-up, and every core end
of a crossing taking the other domain's reset synchronously) were laid
out again with the flow of 36ea9a8, unchanged. `make -j4 seeds-summary
THREADS=2` on a clean checkout of 7ab427a took 27 minutes (synthesis
included) and passed:

```
seed  result
   1  every clock met
   2  every clock met
   3  every clock met
   4  every clock met
report_pnr: PASS: committed seed 1 meets every clock, and so do seeds 2, 3, 4
hold: 0 violations
```

| Seed | core_clk | tx_sclk | rx_sclk[0] | rx_sclk[1] | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1 | 114.42 | 154.61 | 160.72 | 163.56 | 182.52 | 192.49 |
| 2 | 117.87 | 157.88 | 179.02 | 150.26 | 151.17 | 182.48 |
| 3 | 115.23 | 158.73 | 161.03 | 157.90 | 175.50 | 185.74 |
| 4 | 117.21 | 166.83 | 164.93 | 152.53 | 178.86 | 182.45 |

The image takes 69,916 LUT sites (83.6%, 604 more than 36ea9a8) and
58,137 flip-flops (47 more). `make crossings` passes on all four seeds
("535 crossings, all listed and bounded"), with the rule that follows
asynchronous clears (`runs/pnr/crossings.md`). Seed 1's RXC route to its
global buffer is 2.321 ns again, so the routed budgets give the RGMII
receive margins of release 1.0 (0.196 ns setup, 0.004 ns hold at 127
taps).

A first layout of the RTL before the framer's core-side reset synchronizer
was restored (seed 1, from the working tree, not committed) missed
core_clk at 111.91 MHz on a path of the estimator's read address in
carrier 3 (8.94 ns, 7.64 ns of it routing), which no change touched. It
was used only to list the new synchronizers for the crossing check, which
passed on it with 535 crossings.
