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
its generator, lint, the top-level testbench on the short case and nine
fault cases (a stall, a CRC error, a lane fault across a slot boundary, a
descriptor for a new slot that finds one free buffer and each domain's
reset with its first-cycle access, all with drifting clocks) on one build, synthesis of the whole design with packing for the
device, and the planted faults.

Outside CI:

| Command | What it does |
|---|---|
| `make errorrate` | HARQ-ACK error rate against SNR, fixed-point and floating-point, with the noise scaling off and on and over a channel whose noise changes from symbol to symbol, into `runs/errorrate` |
| `make pnr SEED=n` | place and route of the whole image with nextpnr-ecp5 (`--placer static --router router2 --tmg-ripup`, the floorplan script before placement and the stray flip-flop repair before routing), report and picture in `build/pnr/seedn` |
| `make repair-test` | the stray flip-flop repair on a small design with eight flip-flops planted far away, one of them held in a region that it must leave in place |
| `make -j2 seeds-summary` | seeds 1 to 4; seed 1 and one other must meet every clock, hold included |
| `make coverage` | line coverage of the short case, at least 90% of the RTL lines |
| `make netlist-smoke` | the top-level testbench on the synthesized netlist |
| `make fourstate` | an Icarus run of the elaborated RTL after reset, failing on any unknown control output |
| `make -C tb top case=NAME` | one case of `tests/cases/` in the top-level testbench |
| `make -C tb all-cases -j5` | every case but the two long runs on one build, with a table of outcomes |
| `make -C tb noise-cases` | the nine cases of the noise estimate on one build |
| `make crossings` | the clock crossings of seed 1, and of every other seed run that meets every clock, against `flow/crossings.txt`, with their routed bounds |
| `python3 flow/logic_depth.py build/synth/pusch_top.json` | the estimated delay of every endpoint of the synthesized netlist, listed by unit above 85% of its period |
| `flow/route_delays.py`, then `python3 flow/routed_paths.py build/pnr/seedn` | every failing endpoint of a routed image with its routed path (the first runs inside nextpnr on `routed.json`, see its header) |
| `make bitstream` | the packed bitstream of one seed |
| `flow/run_units.sh DIR` | every unit testbench, four at a time, with a table of outcomes |
| `python3 flow/unit_placement.py build/pnr/seed1/routed.json` | where each unit landed on a routed seed, as the floorplan section's table |
| `make full` | every release run above, with the 200-slot, drift, clock-cut and lane-fault runs, each leaving a record of its commit, command, wall time and closing lines, and a table of all outcomes |

`build/` is not committed. It may be a link to a folder elsewhere; stages
that take long are skipped when the content of their inputs is unchanged.

## Status

Release 1.0 is commit c0ccd41. `make full` on a clean checkout of it
passed every run (`runs/release/release-1.0.md`), and each figure below
comes from that run unless it names another record.

### Met

- Every clock of the routed image is met, hold included, on the committed
  seed 1 and on seed 2 ("report_pnr: PASS: committed seed 1 meets every
  clock, and so does seed 2"): seed 1 core_clk 118.0 MHz against 112.5,
  rx_sclk[0] 183.4 and rx_sclk[1] 151.3 MHz against 150, tx_sclk 150.8
  MHz, host_rx 154.7 and host_tx 186.4 MHz against 125; seed 2 core_clk
  114.9 MHz (`runs/pnr/README.md`, the same netlist as f2db026). Seed 3
  missed rx_sclk[0] at 149.95 MHz and seed 4 core_clk and tx_sclk. The
  image takes 66,363 LUT sites (79.3%) and 56,548 flip-flops.
- The clock-crossing check passes on seeds 1 and 2 (471 crossings, all
  listed and bounded), and the bitstream packs from seed 1.
- Defects of earlier releases fixed in the RTL, each with a top-level case
  that failed on the RTL of a08913c and passes now: a forward jump of the
  slot number by 9 to 32,767 slots restarts the numbering
  (`slot_jump_forward_9`, `_1000`, `_32767`); a repeated symbol 0 frame
  of the slot being written gives one report (`repeat_symbol0`); a UCI
  report lost in the host transmit FIFO at a link fall is counted in the
  gap (`host_fifo_report_lost`); the DM-RS to data power ratio of 0 or 3
  dB (descriptor W2 bit 9) is compensated by the estimator, in the model,
  the twin and the RTL (`dmrs_power`, `dmrs_power_rtl`). The descriptor
  intake rate is derived in the specification and shown by
  `descriptor_burst` (no receive FIFO drop) and `rx_fifo_drop` (drops
  counted). The estimator testbench aborts a slot in the cycle in which
  an estimate is smoothed, and a copy that takes the dead flags a cycle
  late fails it. The slot ring asserts that no LUT RAM entry is used after
  a reset before it was written, and the reset cases run with it. Review
  rows 32 to 38 (`doc/design_review.rst`).
- Every case of `tests/cases` passes ("cases: 39 passed, 0 failed", and
  the separate `clock_cut`, `clock_cut_slot` and `lane_fault` runs with
  2,440, 2,492 and 2,545 checks and 0 failed).
- The 200-slot run on four carriers at rate passes ("tb_top: 12810
  passed, 0 failed"): no slot dropped, every report bit-exact, the slowest
  of 800 HARQ-ACK reports 117.6 us after its slot's last element against
  250 us (the same vectors and RTL as c45f075, `runs/release/release-1.0.md`).
- The drift run of 1,000 slots at +50 and -50 ppm with the testbench's
  quarter-bit lane skews passes ("tb_top: 64010 passed, 0 failed", 186.4
  minutes), every one of 4,000 HARQ-ACK reports within 119.7 us.
- The netlist smoke test passes on the synthesized netlist ("netlist_smoke:
  PASS: 366 passed, 0 failed"). Its EBR model covers every DP16KD width
  that synthesis uses, checked against nine synthesized memories (`bash
  tb/unit/ebr/run.sh`, `runs/release/netlist.md`).
- Line coverage of the short case is 92.5% of the RTL lines (`make
  coverage`), and the four-state Icarus run shows all 287 watched control
  signals known after reset (`make fourstate`).
- Every unit testbench passes (`flow/run_units.sh`, "units: 12 passed, 0
  failed").
- 168 model tests pass (`make test-model`). The fixed-point model's 1%
  HARQ-ACK points lie within 0.01 dB of the twin's with the DM-RS at 0 and
  at 3 dB (`make errorrate`, `runs/errorrate/README.md`).
- The pin plan is unchanged since its first commit (`make pins`), and the
  pin-plan run passes its RGMII budget again with its own 116 taps
  (`runs/pinplan/README.md`).
- The planted faults of `tests/mutants.json` are each caught (`mutants: 7
  passed, 0 failed`, a stage of CI).
- Every changed unit meets 150 MHz alone (`runs/ooc/`): slot ring 173.6
  to 174.3 MHz, estimator 172.6 and 174.9 MHz, host port 168.0 core,
  213.8 host_rx and 202.3 host_tx MHz, UCI 172.3 and 169.3 MHz,
  decoder-link framer 174.5 and 167.4 MHz on tx_sclk, receive lanes 161.0
  and 153.4 MHz core and 237.6 and 247.1 MHz rx_sclk (seeds 1 and 2).
- CI took 13.1 minutes on a clean checkout of 67d8883 with an empty HOME
  ("ci: 7 passed, 0 failed"); c0ccd41 changes only the release target.
- The whole function is built at full size for four carriers: receive
  lanes, slot ring with the slot timer, estimator, reader with PT-RS CPE
  and equalizer, UCI demapper with CSI part 2, decoder-link framer, host
  port with register bus, events, loss counters, trace capture and MDIO.

### Open

- The RGMII receive capture keeps 0.196 ns of setup and 0.004 ns of hold
  margin at 127 DELAYG taps, the limit of the cell, over the assumed
  global network delay of 0.5 to 1.5 ns. A PLL on RXC cannot follow the
  PHY's duty cycle, so 0.25 ns on both sides was not reached (0.20 ns at
  best before any PLL error, doc/pins.rst); a host-trimmed DELAYF on the
  same pins is the remedy that remains. Review row 39.
- CI packs the image with nextpnr only (`make pack`), so only `make
  bitstream` in the release runs would catch a parameter that the device
  database does not have.
- Timing closure is thin. On every run one or two of the four seeds miss
  by a few hundredths of a nanosecond, on paths that differ from run to
  run (reset release logic, the deframer CRC, the framer FIFO flags, the
  descriptor intake compare), so any change of the RTL or the flow needs
  `make seeds-summary` again.
- The per-symbol noise estimate of the architecture's later change
  (release 1.1) is not part of release 1.0; the head carries it, below.

### Head: port defects mended and laid out again (7ab427a)

The head mends six defects found at the ports of the release 1.1 RTL
(review rows 47 to 52). Its RTL is that of 2abad89 and its flow that of
36ea9a8, laid out at 7ab427a; the later commits add a printed
measurement and a top-level case to the testbench, a planted fault, and
change documents and records. Release 1.1 is not
closed, because `make full` has not run on the head, and release 1.0
stays c0ccd41.

Met at 7ab427a:

- A PT-RS RE of I = Q = -2,048 with reference (-1, -1) keeps zr = +4,096
  (`ptrs_full_scale`, row 47). A descriptor whose verdict meets its slot's
  look-up is either used or rejected with reason 9, never accepted and left
  unused (`descriptor_sweep`, row 48). A tx reset held across symbol starts
  no longer stops the readers (`reset_tx_held`, `reset_tx_long_pll`,
  `reset_tx_pll_400`, row 49). The core end of every crossing takes the
  other domain's reset synchronously, so no core register changes between
  core_clk edges when another domain is reset (row 50). A frame that waits
  in the decoder-link FIFO leaves after one idle byte (`dl_back_to_back`
  and every other case, row 51). A descriptor of 7 + E words with E from
  58 to 63 is rejected with reason 5 (`descriptor_long`, row 52). Each of
  these cases failed on the RTL of 213bab4
  (`runs/release/cases_port_defects.md`,
  `runs/release/cases_descriptor_sweep.md`).
- Every case of `tests/cases` but the two long runs passes ("cases: 58
  passed, 0 failed", `make -C tb all-cases -j7` at 7ab427a), and every unit
  testbench passes (the dl, host and receive FIFO testbenches again after
  their port changes).
- `make -j4 seeds-summary` on a clean checkout of 7ab427a: "report_pnr:
  PASS: committed seed 1 meets every clock, and so do seeds 2, 3, 4",
  hold included. Seed 1 reaches core_clk 114.42 MHz, tx_sclk 154.61,
  rx_sclk 160.72 and 163.56, host_rx 182.52 and host_tx 192.49 MHz. The
  image takes 69,916 LUT sites (83.6%) and 58,137 flip-flops
  (`runs/pnr/README.md`). `constraints/pins.lpf` and
  `constraints/timing.lpf` are those of release 1.0.
- The crossing check now follows every asynchronous clear to the domain
  resets that assert it, and a register that another domain's reset
  clears is a crossing source for its users. It failed on seed 1 of
  a6b7e85 with 510 problems, and it passes on all four seeds of 7ab427a
  ("535 crossings, all listed and bounded", `runs/pnr/crossings.md`).
- The routed budgets, the unit placement table and
  `runs/pnr/placement.png` are from seed 1 of 7ab427a, whose RGMII receive
  margins are 0.196 ns setup and 0.004 ns hold at 127 taps.
- The documents of the head derive the decoder-link frame timing from the
  reader's cycles, with the noise estimate at its bound of 150 cycles:
  frame j within (1.1 + 0.906 j) T of the end of the slot's last fronthaul
  frame in a slot without PT-RS and (1.23 + 0.933 j) T in a slot with
  PT-RS, frames of consecutive symbols at most 1.08 T apart, reads of up
  to 937 cycles a symbol and a smallest ring margin of 853 cycles (budgets
  document). Instrumented top-level runs gave at most (1.114 + 0.906 j) T
  with PT-RS, 0.926 T for frame 0 without and 0.965 T between frames
  (`runs/release/dl_frame_start.md`, `dl_frame_interval.md`). They also
  state the report loss after a forward slot jump and the rules that were
  left unstated.
- With one buffer free, a descriptor for a new slot is rejected with
  reason 11 and its event, and a replacement then takes the fifth buffer
  (`descriptor_no_buffer`, a CI case, "tb_top: 549 passed, 0 failed" with
  the testbench of d8014cd). Planted fault m12, which lets such a
  descriptor take the last buffer, fails it with 73 failures, among them
  the missing events and 49 decoder-link frames of the next slot
  (`runs/faults/README.md`).
- CI passed on a clean checkout of 6b4e22a with an empty HOME ("ci: 7
  passed, 0 failed", 22.7 minutes), with the ten top-level cases and
  "mutants: 12 passed, 0 failed"; the later commits change this README
  only.

Open at the head:

- `make full` (200-slot, drift, clock-cut and lane-fault runs, netlist
  smoke test, coverage, four-state run, bitstream) has not run on the
  head, so the figures of those runs are those of 36ea9a8 below.
- A write end of a FIFO held only through its synchronizer (the
  decoder-link FIFOs at a transmit PLL unlock, the transmit frame FIFO at
  a host PLL unlock) can see a wrong read pointer for two cycles before it
  is held; only its full flag and level are affected while the frame being
  written is dropped anyway. This follows from the structure and was not
  provoked in a run.
- The unit testbenches run outside CI (`flow/run_units.sh`), so a fault
  that only a unit testbench catches passes CI unless a planted-fault row
  runs that testbench. The ring unit testbench catches m12 as well, and
  was not added to CI.
- `descriptor_sweep` sweeps one descriptor length only, and the testbench
  FIFO guards check that a synchronously held side is held within four of
  its cycles, not the exact cycle.
- The noise estimate of a PT-RS symbol takes up to 150 cycles after its
  sums by the counts of `reader_noise`. The top-level runs took 98 at
  most, and a unit run of operands far from an ordinary reception 149
  (`runs/release/dl_frame_start.md`, review row 53). A
  symbol whose estimate takes over 96 cycles fills the symbol buffer and
  reads for up to 937 cycles (0.933 T), above the link's 0.906 T and the
  904 that the reader testbench allows. The documents give the frame
  timing, the ring and estimate-store margins, the UCI request window and
  the HARQ-ACK budget for that case, and no test reaches it at the top
  level.
- `est_done` came 73 cycles after the slot's last DM-RS RE in a top-level
  run with clipping input and DM-RS on symbol 13, against the 61 that the
  specification gives as the worst of the estimator testbench; the slot
  timing budget allows 100.
- The reader alone takes 3,077 LUT sites and 2,549 flip-flops at 975a7ed,
  against 2,453 and 2,208 at release 1.0 and a tenth of 245 and 220. The
  14-bit z(k) added 24 and 2 to the figures of 1c31b5b, and the unit meets
  150 MHz with 172.71 and 169.23 MHz (`runs/ooc/reader.md`).

### Release 1.1, the per-symbol noise estimate (in progress)

The head carries the noise estimate of the architecture's later change,
built on c0ccd41. Its RTL is that of 213bab4 and its flow that of
36ea9a8; the commits after 36ea9a8 change documents and records only.
`make full` ran on a clean checkout of 36ea9a8
(`runs/release/release-1.1.md`), and each figure below comes from that
run unless it names another record. Every run passed but the drift run,
which had not ended when the work stopped, so release 1.1 is not closed
and release 1.0 stays c0ccd41.

Met at 36ea9a8:

- Specification first: the estimate's arithmetic with every width and
  rounding, the floor, the hold rule and the extra pass, NOISE_DEFAULT,
  NOISE_CONTROL at 0x048, the noise word in decoder-link header bytes 17
  to 19 with the default flag in H8 bit 2 (frame version 2), the cycles
  added to the slot timing budget, and the reader's growth costed item by
  item before the RTL (budgets document).
- The fixed-point model and the floating-point twin carry the estimator
  and the per-symbol soft-bit scale. Model tests give its bias (-0.72 to
  +0.83 dB) and spread (0.78 to 0.94 dB at N = 32, 1.13 to 1.36 dB at N =
  16) against the true noise from -3 to 30 dB, with and without the DM-RS
  offset (`model/tests/test_dsp_noise_estimator.py`); 221 model tests pass
  and one is an expected failure (below).
- Error rate with the scaling on: the fixed-point model within 0.02 dB of
  the twin at 1% HARQ-ACK errors, and over a channel whose noise changes
  from symbol to symbol no gain with the NR mapping (+0.04 and -0.07 dB)
  and 0.72 dB with the HARQ-ACK REs on six symbols
  (`runs/errorrate/README.md`, 0941d87). The run of `make full` gave the
  same points.
- Every case of `tests/cases` but the drift run passes, bit-exact with
  the model ("cases: 48 passed, 0 failed", and the separate `clock_cut`,
  `clock_cut_slot` and `lane_fault` runs with 2,440, 2,492 and 2,545
  checks and 0 failed), the nine `noise_*` cases among them (review rows
  42 to 46) and every reset case with its first-cycle access.
- The 200-slot run passes ("tb_top: 12810 passed, 0 failed"), the slowest
  of 800 HARQ-ACK reports 117.2 us after its slot's last element.
- The netlist smoke test passes ("netlist_smoke: PASS: 366 passed, 0
  failed"), line coverage of the short case is 92.7%, the four-state run
  shows all 291 watched signals known, and every unit testbench passes
  ("units: 12 passed, 0 failed").
- `make seeds-summary` passes: "report_pnr: PASS: committed seed 1 meets
  every clock, and so does seed 3", hold included. Seed 1 reaches core_clk
  114.08 MHz, tx_sclk 159.16, rx_sclk 170.50 and 154.58, host_rx 173.73
  and host_tx 175.28 MHz; seed 3 113.92, 159.18, 173.37, 160.82, 185.32
  and 185.25 MHz. Seeds 2 and 4 miss core_clk by 0.08 and 0.02 ns
  (111.45 and 112.22 MHz). The image takes 69,312 LUT sites (82.9%) and
  58,090 flip-flops. `constraints/pins.lpf` and `constraints/timing.lpf`
  are those of release 1.0.
- The crossing check passes on seeds 1 and 3 ("471 crossings, all listed
  and bounded"), and the bitstream of seed 1 packs. The routed budgets,
  the unit placement table and `runs/pnr/placement.png` are from seed 1.
- What closed it (`runs/pnr/README.md`): the core reset flops of the
  receive lanes and of the framer are held beside their pins, because the
  placer packed them with the carrier's other reset flops across the band
  (8.03 and 7.12 ns into their synchronizers against 6.67 ns), and the
  identical reset inverters of each unit's modules are merged after
  flattening, which took the groups of flip-flops with one clock and reset
  from 456 to 253. Before the merge 8 of 23 placements stayed in the
  placer's strict legalisation; after it none of 16 did, and 12 met every
  clock.
- The deep paths that the noise estimate added are gone: the estimated
  worst endpoint of the netlist is 7.78 ns as at c0ccd41 (206 endpoints
  above 85% of their period against 589 before, `flow/logic_depth.py`,
  `runs/pnr/README.md`).
- The demapper (+3.0% LUT sites), the framer (+5.7%) and the host port
  (+0.7%) grow within a tenth and meet their clocks alone
  (`runs/ooc/uci.md`, `dl_framer.md`, `host_port.md`). The reader meets
  150 MHz alone with 171.35 and 173.94 MHz (`runs/ooc/reader.md`).
  Planted faults m8 to m11 in the new RTL are caught.
- CI took 15.5 minutes on a clean checkout of 6fd6ba0 with an empty HOME,
  beside the drift run ("ci: 7 passed, 0 failed"); the commits after
  36ea9a8 change documents and records only.

Open at 36ea9a8:

- The drift run of 1,000 slots had not ended when the work stopped; it
  had passed 57,125 of 126,025 us at 03:26 UTC with "0 failed", and it has no record. `make
  full` is therefore not complete at this commit.
- The routed budgets of seed 1 fail on the RGMII receive hold margin
  (-0.137 ns at 127 taps), because the RXC route to its global buffer took
  2.462 ns against 2.321 ns on seed 3 and every earlier seed (review row
  39, budgets document).
- The reader grows from 2,453 to 3,053 LUT sites and from 2,208 to 2,547
  flip-flops out of context (measured at 1c31b5b, whose reader RTL is that
  of 36ea9a8), against a tenth of 245 and 220, after four attempts; the
  fourth (c2505ef, 3,038 and 2,511) is kept in the history and not in the
  image (`runs/ooc/reader.md`, review row 44).
- The DM-RS offset moves the estimate's bias by up to 0.36 dB against the
  0.2 dB first set, because the 3 dB DM-RS gives a channel estimate with
  less noise; the test stays as an expected failure.
- The host port's register block has no planted fault of its own; the two
  draws there were equivalent faults (`runs/faults/README.md`).
### Known issues

- The host must send at most one slot's descriptors in one burst and
  leave 10 us before the next; two slots' long descriptors sent at once
  overflowed the receive FIFO in a testbench run, and the dropped frames
  are counted in HOST_FRAMES_BAD.
- The stray flip-flop repair leaves 62 to 137 flip-flops a seed where
  they are, with no valid site within half their distance to their
  neighbours, and it moves a register placed between two distant groups
  of users towards the median of its neighbours when none is within 12
  tiles; it was tested on a small design (`make repair-test`) and on the
  routed seeds, not proven. It moves no LUT, so a lone LUT (such as a
  reset inverter) can still sit far from its source and sink; 139 LUTs
  that only invert a reset remain after the synthesis merges (323 before
  the identical inverters were merged).
- The architecture's carrier bands could not be placed by any placer of
  nextpnr, so only the multipliers and EBRs are held in their rows, and
  carriers 2 and 3 share the lower half of the die with the host port in
  the middle (floorplan section of `doc/budgets.rst`).
- LUT use is 79.3% of the device at release 1.0 and 82.9% at the head
  against the architecture's estimate of 54,700 LUTs.
- `flow/routed_paths.py` does not time the write data of LUT RAM (it read
  -0.42 ns where nextpnr read 11.09 ns on one seed), so nextpnr's report
  is the figure for such paths. A seed whose timing-driven rip-up cannot
  clear every failing arc routes for the full 1,500 iterations, about 35
  minutes, and one whose placement is far from its clocks diverges and
  would route for hours; `make full` then waits for it, and its crossing
  and bitstream targets place seed 1 again when it missed.
- The part 2 copy takes up to 23 us, which leaves the host about 60 us
  after the UCI report instead of 83.
- The receive and host FIFOs' full and empty flags are a cycle more
  pessimistic since they are registered, and several interface latencies
  moved by a cycle (specification).
- Coverage is measured on the short case alone, lines only.
- The netlist EBR model follows the data layout of Yosys's DP16KD mapping
  for the narrow widths, which was not checked on the device, and keeps
  the later of two writes to one row where the device gives an undefined
  word. The netlist run has no timing.
- The receive lanes' unit testbench (Icarus) ends in PASS when an RTL
  assertion fires, so those assertions are enforced only by the Verilator
  runs; the decoder-link unit testbench has no watchdog, so a stall hangs
  it instead of failing it.
- The error-rate comparison would not catch a missing 1/sqrt 2 on one
  side (a gap of -0.34 dB, inside the 0.5 dB limit); the model tests do.
- The slot numbering cases allow repeated numbers from before a jump on
  the jumping carrier and tolerate its event frames; the ten-slot recovery
  limit is looser than the specification's second or third slot.
- A host_tx reset landing in the setup and hold window of the edge that
  takes a report's last byte can leave the wire and the gap count
  disagreeing for that frame (interface document).
- The estimator abort test and the host port cases read internal signal
  names, so a rename fails them loudly.
- Hold was examined only in the routed image, where nextpnr lists it, at
  the speed 8 model with no fast corner or derating.
- A descriptor for a slot more than two slots ahead is rejected with
  reason 11 (no free buffer) although the slot window allows 8; a frame
  built while HOST_MAC changes can mix old and new bytes; after a tx reset
  the decoder card sees a slot with fewer than 14 frames and no drop frame
  (interface document).
- Holding the CPE leaves one symbol's phase drift (10 degrees at 3.1 kHz)
  on symbols without PT-RS, and the lanes' eye is not tracked after
  training (specification, budgets).
- The pin interfaces are checked for function only in simulation; the
  pin-plan run does not time the edge clocks, the IOLOGIC, the global
  networks or the LVDS pins, and `flow/report_pnr.py` does not check the
  clocks without a register-to-register path or the I/O budgets
  (`runs/pinplan/README.md`, `runs/release/seeds.md`).
- Faults in the MDIO path, REPORT_GAPS, EVENTS_LOST, DL_FRAMES_LOST and a
  few testbench checks were never seen to fail by a planted fault
  (`runs/faults/README.md`).
- The four-state run watches the control outputs of the unit tops only,
  over 35 us of idle input, and Icarus cannot read the RTL directly
  (`runs/release/fourstate.md`). The netlist smoke test cannot be cut
  short with `+slots`, and the PLL-unlock and report-write cases cannot
  run on the netlist (`runs/release/netlist.md`).
- Out of context, hold was not examined, 29 slot-writer endpoints stay
  above the depth estimate, the decoder-link EBR output registers are
  unused, and `mult_reg` was not measured against the architecture's
  band-crossing rule (`runs/ooc/`, budgets document).
- With the noise scaling on, S reaches its limit of 131,071 above 12 dB
  SNR at the reset UCI_SCALE of 32, so the host must lower UCI_SCALE to a
  few units; with the NR mapping every HARQ-ACK RE lies on one symbol and
  the scaling brings no gain (specification, `runs/errorrate`).
- At PT-RS time density 1 every symbol but the DM-RS carries PT-RS, so no
  case has HARQ-ACK on a symbol without PT-RS there; the held words are
  those of the DM-RS symbols (`runs/release/cases_noise.md`).
- The extra PT-RS pass waits until the previous slot's last estimate has
  been taken, so a decoder link holding back can delay a slot's start.
  The top-level testbench checks neither the read period (up to 937
  cycles) nor the frame start bound; the reader testbench checks the first
  against 904 cycles (892 at most).
- The trace of soft bits is checked only with the noise scaling off, and
  the channel's phase noise alone reads about -25 dB, so the noise-free
  case turns it off.
- The netlist model does not cover SOURCEB_MODE B_C_DYNAMIC, which is why
  the reader's square operands take fabric selects.
- The design review rows still open are listed in `doc/design_review.rst`.
