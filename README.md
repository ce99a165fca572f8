# bojnice-pusch

The production image of a four-carrier millimeter-wave PUSCH control
demultiplexer for the LFE5U-85F, speed grade 8, CABGA554. For each of four
carriers it takes 86 M RE/s of frequency-domain REs from the radio unit on
four LVDS lanes, estimates the channel and each symbol's common phase
error, equalizes, forwards the data REs to the decoder card on four LVDS
lanes and sends HARQ-ACK, CSI part 1 and CSI part 2 soft bits to the L2
host over RGMII. The core runs at 112.5 MHz.

The reference manual is `doc/specification.rst` (with the budgets and the
pin plan it includes), what is seen at the ports is in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the image in SystemVerilog, one folder per unit, `rtl/top/pusch_top.sv` at the top |
| `sim/` | behavioural models of the device primitives that the top level uses |
| `tb/` | the top-level testbench (Verilator), primitive tests and unit testbenches |
| `model/` | the fixed-point model, its floating-point twin, the channel, HARQ-ACK coding and the vector writer |
| `constraints/` | the frozen pin plan (`pins.lpf`) and the clock constraints (`timing.lpf`) |
| `flow/` | synthesis, place-and-route and check scripts |
| `tests/cases/` | test cases the project writes itself; `tests/mutants.json` is the planted-fault table |
| `runs/` | records of the runs that decided something, with short report excerpts |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs side by side the model tests, the pin-plan and
clock-constraint checks, the check of the generated table header against
its generator, lint, the top-level testbench on the short case and eight
fault cases (a stall, a CRC error, a lane fault across a slot boundary and
each domain's reset with its first-cycle access, all with drifting
clocks) on one build, synthesis of the whole design with packing for the
device, and the planted faults.

Outside CI:

| Command | What it does |
|---|---|
| `make errorrate` | HARQ-ACK error rate against SNR, fixed-point and floating-point, into `runs/errorrate` |
| `make pnr SEED=n` | place and route of the whole image with nextpnr-ecp5 (`--placer static --router router2 --tmg-ripup`, the floorplan script before placement and the stray flip-flop repair before routing), report and picture in `build/pnr/seedn` |
| `make repair-test` | the stray flip-flop repair on a small design with eight flip-flops planted far away |
| `make -j2 seeds-summary` | seeds 1 to 4; seed 1 and one other must meet every clock, hold included |
| `make coverage` | line coverage of the short case, at least 90% of the RTL lines |
| `make netlist-smoke` | the top-level testbench on the synthesized netlist |
| `make fourstate` | an Icarus run of the elaborated RTL after reset, failing on any unknown control output |
| `make -C tb top case=NAME` | one case of `tests/cases/` in the top-level testbench |
| `make -C tb all-cases -j5` | every case but the two long runs on one build, with a table of outcomes |
| `make crossings` | the clock crossings of seed 1 against `flow/crossings.txt`, with their routed bounds |
| `python3 flow/logic_depth.py build/synth/pusch_top.json` | the estimated delay of every endpoint of the synthesized netlist, listed by unit above 85% of its period |
| `flow/route_delays.py`, then `python3 flow/routed_paths.py build/pnr/seedn` | every failing endpoint of a routed image with its routed path (the first runs inside nextpnr on `routed.json`, see its header) |
| `make bitstream` | the packed bitstream of one seed |
| `make full` | every release run above, with the 200-slot, drift, clock-cut and lane-fault runs, each leaving a record of its commit, command, wall time and closing lines, and a table of all outcomes |

`build/` is not committed. It may be a link to a folder elsewhere; stages
that take long are skipped when the content of their inputs is unchanged.

## Status

Each figure below names the record it comes from; records in `runs/` name
the commit they were made at. The head of the RTL is a08913c. The flow
changed after it only in the release runs of `make full` and the script
that writes the placement table, neither of which changes the image. At
a08913c the unit testbenches of the estimator, reader, slot
ring and receive lanes and all 33 top-level cases passed, and its four
routed seeds are recorded in `runs/pnr/README.md`. CI runs the planted
faults on every commit; the out-of-context figures come from the commits
that `runs/ooc/` names for each unit.

### Met

- Every clock of the routed image is met, hold included, on the committed
  seed 1 and on seed 4 of a08913c: `make seeds-summary` reports
  "report_pnr: PASS: committed seed 1 meets every clock, and so does seed
  4". Seed 1: core_clk 114.7 MHz against 112.5, rx_sclk[0] 175.4 and
  rx_sclk[1] 153.2 MHz against 150, tx_sclk 160.5 MHz, host_rx 168.0 and
  host_tx 195.8 MHz against 125. Seeds 2 and 3 miss by one endpoint each
  (core_clk 112.2 MHz, rx_sclk[1] 149.8 MHz). No seed reports a hold
  violation. The four seeds routed in 21 minutes side by side, with no
  allow-fail or ignore option (`runs/pnr/README.md`).
- The clock-crossing check passes on all four seeds of a08913c (468
  crossings, all listed and bounded; `runs/pnr/crossings.md`).
- The routed interface budgets hold on seed 1 of a08913c
  (`doc/budgets_routed.rst`): RGMII receive 0.196 ns of setup and 0.004 ns
  of hold margin at 127 DELAYG taps, RGMII transmit 1.50 and 1.34 ns at the
  PHY against 1.0 ns, with the assumed figures marked as assumptions.
- The whole function is built at full size for four carriers: receive
  lanes, slot ring with the slot timer and its restart on a slot number
  jumping back, estimator, reader with PT-RS CPE and equalizer, UCI
  demapper with CSI part 2 requests and reports, decoder-link framer, host
  port with register bus, events, loss counters, trace capture and MDIO.
- 154 model tests pass (`make test-model`). Over the phase-noise channel
  the fixed-point model's 1% HARQ-ACK points lie within 0.01 dB of the
  twin's (`runs/errorrate/README.md`).
- The pin plan is unchanged since its first commit (`make pins`).
- All 33 top-level cases of `tests/cases` pass at a08913c (`make -C tb
  all-cases`, "cases: 33 passed, 0 failed"), among them every
  domain's reset alone with its first-cycle access, every register, MDIO
  with a PHY model, trace captures of three points, CSI part 2 requests of
  four carriers in one slot with late, repeated and out-of-range requests,
  the host link down for ten slots, clock cuts, lane faults and slot
  numbers jumping back and far ahead (`runs/release/acceptance.md`).
- Unit testbenches pass, bit-exact with the model where it defines the
  output: receive lanes and their FIFO, slot ring, estimator with the
  CORDIC and reader at a08913c; UCI demapper with part 2, decoder-link
  framer, host port, trace capture, MDIO master and the registered
  multiplier at f901a53, whose RTL a08913c does not change (`tb/unit/*`).
  Since 0328d3c the estimator testbench also aborts a slot in, just before
  and just after the cycle in which an estimate is smoothed, and the RTL
  of a08913c passes it.
- The netlist smoke test passes on the synthesized netlist of a08913c
  with the same count as the RTL (`make netlist-smoke`, "366 passed, 0
  failed"). Its EBR model covers the 1, 2 and 4-bit widths and writes on
  port B, checked against nine synthesized memories of widths 1 to 36
  (`bash tb/unit/ebr/run.sh`, `runs/release/netlist.md`).
- The planted faults of `tests/mutants.json` (a moved pin, a lowered
  clock constraint, two faults in the decoder-link framer and one each in
  the part 2, trace and MDIO RTL) are each caught (`mutants: 7 passed, 0
  failed`, a stage of CI).
- The four-state Icarus run shows all 287 watched control signals known
  after reset (RTL of a08913c, `runs/release/fourstate.md`).
- Every unit meets 150 MHz alone on its core clock after the logic depth
  pass (`runs/ooc/`, seed 1): receive lanes 156.6 MHz core and 239.9 MHz
  rx_sclk, slot ring 179.0, estimator 179.1 and reader 169.2 (both at
  a08913c), UCI 165.8,
  decoder-link framer 208.8 core and 175.7 tx_sclk, host port 176.2 core,
  222.6 host_rx and 187.6 host_tx, trace tap 263.0.
- CI took 11.3 minutes on a clean checkout of d6d0c0c (the records of
  a08913c) and 12.5 minutes on 7d90437, each with an empty HOME (`ci: 7
  passed, 0 failed`); the commits after a08913c change records,
  documents and the release-run scripts only, none of which CI runs.

### Open

- Seeds 2 and 3 of a08913c each miss one clock by one endpoint (the UCI
  report's ready flag of carrier 2, -0.03 ns; carrier 3's deskew done
  flag, -0.02 ns). Timing closure rests on single routes in the lower half
  of the die, where carriers 2 and 3 and the host port meet, so a change
  anywhere in the netlist can move a seed either way; a commit that
  changes the RTL needs `make seeds-summary` again.
- The RTL after a08913c registers the UCI scaling products in their DSP
  blocks with one more stage, registers the decoder-link FIFO word beside
  its EBR and forms two deskew flags a cycle ahead of the strobe
  (`runs/pnr/shared_paths.md`). Its units pass their testbenches, the
  short and stall cases and 150 MHz alone, but the whole image has not
  been placed and routed with it.
- The stray flip-flop repair leaves 62 to 137 flip-flops a seed where
  they are, with no valid site within half their distance to their
  neighbours, and it moves a register placed between two distant groups
  of users towards the median of its neighbours when none is within 12
  tiles; it was tested on a small design with planted strays
  (`make repair-test`) and by the four seeds of a08913c, not proven.
- The architecture's carrier bands could not be placed: the static
  placer did not finish legalising, the heap placer failed on a carry
  chain, and the annealing placer stopped in its initial placement. Only
  the multipliers and EBRs are held in their rows, and carriers 2 and 3
  share the lower half of the die with the host port in the middle.
- LUT use is 65,520 of 83,640 LUT sites (78.3%) on seed 1 of a08913c,
  against the architecture's estimate of 54,700 LUTs.
- The RGMII receive hold margin of 0.004 ns rests on the assumed global
  network delay and tap size; 127 taps is the DELAYG limit, so a longer
  RXC route cannot be compensated without a host-trimmed DELAYF.
- Not rerun after the logic depth pass: the 200-slot and drift runs
  (d955c94 and d4f8e03) and line coverage (91.2% at d955c94). The
  clock-cut and lane-fault cases pass at a08913c among all 33 cases, but
  their relock times were last read at d955c94
  (`runs/release/acceptance.md`).
- Known weaknesses: a forward jump of the slot number by 1 to 32,767 slots
  is followed, not restarted, so a corrupted slot field can queue many
  drops; the slot being written at a restart is reported twice; the part 2
  copy takes up to 23 us, which leaves the host about 60 us after the UCI
  report instead of 83; descriptor words are forwarded every third cycle,
  which was not tried against the 526-byte receive FIFO limit; a report already
  in the transmit FIFO when the link falls is lost without a gap count; a
  receive FIFO drop is not tested at the top level; coverage is measured
  on the short case alone. The receive and host FIFOs' full and empty
  flags are a cycle more pessimistic since they are registered, and
  several interface latencies moved by a cycle (specification). The
  netlist EBR model follows the data layout of Yosys's DP16KD mapping for
  the narrow widths, which was not checked on the device.
  `flow/routed_paths.py` does not time the write data of LUT RAM (it read -0.42 ns where nextpnr read
  11.09 ns on one seed), so nextpnr's report is the figure for such paths.
  A seed whose timing-driven rip-up cannot clear every failing arc routes
  for the full 1,500 iterations, about 35 minutes.
- The design review rows still open are listed in `doc/design_review.rst`.
