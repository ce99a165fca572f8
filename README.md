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
| `make pnr SEED=n` | place and route of the whole image with nextpnr-ecp5 (`--placer static --router router2`), report and picture in `build/pnr/seedn` |
| `make -j2 seeds-summary` | seeds 1 to 4; seed 1 and one other must meet every clock, hold included |
| `make coverage` | line coverage of the short case, at least 90% of the RTL lines |
| `make netlist-smoke` | the top-level testbench on the synthesized netlist |
| `make fourstate` | an Icarus run of the elaborated RTL after reset, failing on any unknown control output |
| `make -C tb top case=NAME` | one case of `tests/cases/` in the top-level testbench |
| `make -C tb all-cases -j5` | every case but the two long runs on one build, with a table of outcomes |
| `make crossings` | the clock crossings of seed 1 against `flow/crossings.txt`, with their routed bounds |
| `make bitstream` | the packed bitstream of one seed |
| `make full` | all the release runs above, with the 200-slot run |

`build/` is not committed. It may be a link to a folder elsewhere; stages
that take long are skipped when the content of their inputs is unchanged.

## Status

Each figure below names the record it comes from; records in `runs/` name
the commit they were made at. The function figures are from d955c94, the
routed timing from 9f65c91 and d955c94 as named. The commits after
9f65c91 change documents, records and the crossing list only.

### Met

- The whole function is built at full size for four carriers: receive
  lanes, slot ring with the slot timer and its restart on a slot number
  jumping back, estimator, reader with PT-RS CPE and equalizer, UCI
  demapper with CSI part 2 requests and reports, decoder-link framer, host
  port with register bus, events, loss counters, trace capture and MDIO.
- 154 model tests pass (`make test-model`). Over the phase-noise channel
  the fixed-point model's 1% HARQ-ACK points lie within 0.01 dB of the
  twin's (`runs/errorrate/README.md`).
- The pin plan is unchanged since its first commit (`make pins`).
- All 33 top-level cases of `tests/cases` pass at d955c94, among them every
  domain's reset alone with its first-cycle access, every register, MDIO
  with a PHY model, trace captures of three points, CSI part 2 requests of
  four carriers in one slot with late, repeated and out-of-range requests,
  the host link down for ten slots, and slot numbers jumping back and far
  ahead (`runs/release/acceptance.md`).
- 200 slots on four carriers at rate, bit-exact at the decoder link and in
  every report, with no FIFO overflow and the slowest of 800 HARQ-ACK
  reports 117.3 us after its slot's last element (`tb_top: 12810 passed,
  0 failed`, d955c94).
- Forwarded clock 0 cut for 250 us and for one slot mid-slot: carriers 0
  and 1 drop and flag their slots and are whole again 1 to 2 slots after
  the clock returns, carriers 2 and 3 bit-exact throughout. A lane fault of
  carrier 1: whole again 2 slots after the fault slot, the others
  bit-exact (d955c94).
- 1,000 slots with the pairs at +50 and -50 ppm without a dropped slot
  (`tb_top: 64010 passed, 0 failed`, d4f8e03, run with whole-bit lane
  skews).
- Unit testbenches, bit-exact with the model where it defines the output:
  receive lanes, slot ring, estimator, reader, UCI demapper with part 2,
  decoder-link framer, host port, trace capture, MDIO master and the
  registered multiplier (`tb/unit/*`).
- Every unit meets 150 MHz alone (`runs/ooc/`): receive lanes 152.3 MHz
  rx_sclk and 157.7 MHz core on the worse of two seeds, slot ring 154.3,
  estimator 163.7, reader 154.0, UCI demapper 152.1 (one seed), decoder-link framer
  191.8 core and 161.2 tx_sclk, host port 156.0 core, 193.4 host_rx and
  180.0 host_tx, trace capture 190.4, MDIO master 234.6 (one seed).
- Line coverage of the RTL by the short case is 91.2% (d955c94,
  `runs/release/coverage.md`), and the four-state Icarus run shows all 275
  watched control signals known after reset (d955c94,
  `runs/release/fourstate.md`).
- The planted faults of `tests/mutants.json` (a moved pin, a lowered
  clock constraint, two faults in the decoder-link framer and one each in
  the part 2, trace and MDIO RTL) are each caught by their check.
- CI took 12.7 minutes on a clean checkout of f6adaa1 with an empty HOME
  (`ci: 7 passed, 0 failed`), on a machine shared with four
  place-and-route runs.
- The host clocks and tx_sclk meet their frequencies on all four seeds of
  d955c94 and of 9f65c91, every seed finishes routing, and no seed reports
  a hold violation (`runs/pnr/README.md`).

### Open

- Timing closure. The best routed core_clk is 89.2 MHz (seed 2 of
  9f65c91; 82.6 MHz on the committed seed 1) against 112.5 MHz, and
  rx_sclk[0] and rx_sclk[1] reach 127.9 and 116.3 MHz at best against 150;
  `make seeds-summary` fails on every seed. Five runs, each after a fix of
  the cause found in the one before (`runs/pnr/README.md`): per-carrier
  resets (73 MHz), fewer LUTs and registered multipliers (71 MHz, the reset
  synchronizers merged by synthesis), kept synchronizers with the hard
  blocks held in their rows (78 to 87 MHz), and a synchronizer per unit
  (83 to 89 MHz). What limits the core is the length of routes inside a
  carrier whose logic spreads over the die, now mostly from a ring EBR's
  unregistered output to a phase-estimator multiplier in another row: the
  architecture's carrier bands could not be placed, because with band
  regions the static placer did not finish legalising in 26 to 53 minutes
  and the heap placer failed on a carry chain.
- The clock-crossing check fails on seed 1 of d955c94: all 468 crossings
  are listed, but the core reset reaches each receive pair's monitor
  synchronizer 7.3 ns after its launch against 6.67 ns, which leaves the
  other crossings of those two pairs undecided (`runs/pnr/crossings.md`).
- The RGMII receive budget fails on the routed image: the RXC insertion
  delay is 2.32 ns instead of the 2.00 ns of the pin-plan run, which leaves
  -0.271 ns of hold margin at the DELAYG setting of 116 taps; the best
  setting, 127 taps, leaves 0.004 ns (`doc/budgets_routed.rst`).
- LUT use is 63,109 LUT sites (75.5%) against the architecture's estimate
  of 54,700 LUTs.
- The netlist smoke test was last passed at an earlier commit
  (`runs/release/netlist.md`); it was not run on the netlist of d955c94.
- The drift run used whole-bit lane skews to halve its two-hour run time,
  and was made at d4f8e03, before the timing changes of the RTL.
- Known weaknesses: a forward jump of the slot number by 1 to 32,767 slots
  is followed, not restarted, so a corrupted slot field can queue many
  drops; the slot being written at a restart is reported twice; the part 2
  copy takes up to 23 us, which leaves the host 74 us after the UCI report
  instead of 97; descriptor words are forwarded every third cycle, which
  was not tried against the 526-byte receive FIFO limit; a report already
  in the transmit FIFO when the link falls is lost without a gap count; a
  receive FIFO drop is not tested at the top level; coverage is measured
  on the short case alone, which runs the MDIO master at 35% and the
  part 2 unit at 62% of their lines.
- The design review rows still open are listed in `doc/design_review.rst`.
