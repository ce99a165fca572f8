# Release runs of release 1.1

Release 1.1 adds the per-symbol noise estimate to release 1.0 (c0ccd41).
Each `make full` below ran on a clean clone of one commit, with its build
folder empty at the start and HOME set to an empty folder, on a machine
shared with other runs.

## 36ea9a8

The RTL of 213bab4 with the flow that closes it: the lanes' and the
framer's core reset flops held beside their pins, the reset inverters
merged after flattening and the stray repair leaving held flip-flops
(`runs/pnr/README.md`). `make full` started at 01:43 UTC on a clean
clone, with its build folder empty and HOME an empty folder; only two
short routed-budget runs shared the machine with it. The table is written by `flow/release_summary.py`.

| Run | Commit | Wall time | Result | Command |
|---|---|---|---|---|
| seeds | 36ea9a8 | 20.6 min | passed | `make seeds-summary THREADS=2 -j4` |
| slots200 | 36ea9a8 | 38.9 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/36ea9a8/build/release/tb top case=full run_timeout=36000` |
| netlist-smoke | 36ea9a8 | 22.9 min | passed | `make netlist-smoke` |
| cases | 36ea9a8 | 44.1 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/36ea9a8/build/release/tb all-cases -j4 long_cases=full drift clock_cut clock_cut_slot lane_fault` |
| coverage | 36ea9a8 | 7.1 min | passed | `make coverage` |
| errorrate | 36ea9a8 | 11.6 min | passed | `make errorrate` |
| units | 36ea9a8 | 11.9 min | passed | `flow/run_units.sh build/release/units` |
| clock_cut | 36ea9a8 | 8.1 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/36ea9a8/build/release/tb top case=clock_cut` |
| clock_cut_slot | 36ea9a8 | 9.6 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/36ea9a8/build/release/tb top case=clock_cut_slot` |
| lane_fault | 36ea9a8 | 9.7 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/36ea9a8/build/release/tb top case=lane_fault` |
| fourstate | 36ea9a8 | 6.2 min | passed | `make fourstate` |
| crossings | 36ea9a8 | 0.4 min | passed | `make crossings THREADS=2` |
| bitstream | 36ea9a8 | 0.2 min | passed | `make bitstream SEED=1 THREADS=2` |
| drift | 36ea9a8 | | not ended, no record | `make -C tb build=/var/cache/bojnice-pusch/release/36ea9a8/build/release/tb top case=drift run_timeout=36000` |

The committed seed 1 and seed 3 meet every clock, hold included, with no
allow-fail, allow-unconstrained or ignore option in the command
(`pnr_command.txt` is checked for them):

```
seed  result
   1  every clock met
   2  core_clk setup; clock 'core_clk' setup
   3  every clock met
   4  core_clk setup; clock 'core_clk' setup
report_pnr: PASS: committed seed 1 meets every clock, and so does seed 3
```

| Seed | core_clk | rx_sclk[0] | rx_sclk[1] | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1 | 114.08 MHz | 170.50 | 154.58 | 159.16 | 173.73 | 175.28 |
| 2 | 111.45 MHz | 163.53 | 152.49 | 162.92 | 149.95 | 179.05 |
| 3 | 113.92 MHz | 173.37 | 160.82 | 159.18 | 185.32 | 185.25 |
| 4 | 112.22 MHz | 175.28 | 154.39 | 157.11 | 184.03 | 186.99 |

The image takes 69,312 LUT sites (82.9%), 58,090 flip-flops (69.5%), 170
DP16KD and 112 MULT18X18D. Every seed and figure is the same as in the
runs that chose this flow, so placement and routing repeat from run to
run. The crossing check passed on seeds 1 and 3 ("check_crossings: PASS:
471 crossings, all listed and bounded") and skipped seeds 2 and 4, which
miss a clock. `make bitstream SEED=1` packed 1,819,485 bytes (not
committed).

The 200-slot run passed ("tb_top: 12810 passed, 0 failed"), the slowest
of its 800 HARQ-ACK reports 117.2 us after its slot's last element; the
clock-cut runs gave "2440 passed" and "2492 passed", and the lane-fault
run "2545 passed", each with 0 failed. The netlist smoke test gave
"netlist_smoke: PASS: 366 passed, 0 failed" on the netlist with the merged
inverters, coverage "92.7% of the RTL lines run", the four-state run "291
signals known" and the units "12 passed, 0 failed". The error-rate run
reproduced every point of `runs/errorrate/results.json`; only its commit,
worker count and run time differed, so the committed file was kept.

The drift run (1,000 slots, 126,025 us, the two pairs at +50 and -50
ppm) is the longest and had not ended when this record was last written:
at 03:26 UTC it had passed 57,125 us with "28,979 passed, 0 failed". The stop
of the work ends it, so it has no record, and `make full` is not complete
at 36ea9a8.

The routed budgets written from seed 1 (`doc/budgets_routed.rst`, outside
`make full`) fail on the RGMII receive hold margin, -0.137 ns at 127 taps,
because the RXC route to its global buffer took 2.462 ns on this seed
against 2.321 ns on seed 3 and every earlier seed (budgets document, review
row 39).

## 213bab4

The RTL and flow of the head, with the read reset copy of the FIFO.
`make full` started at 18:33 UTC. The tables are written by
`flow/release_summary.py` from the records that `flow/release_run.py`
keeps of each run.

| Run | Commit | Wall time | Result | Command |
|---|---|---|---|---|
| seeds | 213bab4 | 54.0 min | FAILED (exit 2) | `make seeds-summary THREADS=2 -j4` |
| slots200 | 213bab4 | 39.6 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/213bab4/build/release/tb top case=full run_timeout=36000` |
| netlist-smoke | 213bab4 | 25.6 min | passed | `make netlist-smoke` |
| cases | 213bab4 | 42.4 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/213bab4/build/release/tb all-cases -j4 long_cases=full drift clock_cut clock_cut_slot lane_fault` |
| coverage | 213bab4 | 7.3 min | passed | `make coverage` |
| errorrate | 213bab4 | 13.0 min | passed | `make errorrate` |
| units | 213bab4 | 14.2 min | passed | `flow/run_units.sh build/release/units` |
| clock_cut | 213bab4 | 8.3 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/213bab4/build/release/tb top case=clock_cut` |
| clock_cut_slot | 213bab4 | 8.2 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/213bab4/build/release/tb top case=clock_cut_slot` |
| lane_fault | 213bab4 | 9.4 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/213bab4/build/release/tb top case=lane_fault` |
| fourstate | 213bab4 | 6.5 min | passed | `make fourstate` |
| crossings | 213bab4 | 0.8 min | FAILED (exit 2) | `make crossings THREADS=2` |
| bitstream | 213bab4 | 1.4 min | FAILED (exit 2) | `make bitstream SEED=1 THREADS=2` |

The committed seed misses, so release 1.1 is not closed at this commit.

The drift run had passed 114,625 of its 126,025 us with "0 failed" at 21:35 UTC and was still running when this record was last written, so it has no row and no result.

- Seed 1 diverged in the router (19,372 overused wires and 10,275
  failing arcs at iteration 113, growing from iteration 9) and was
  stopped after 45 minutes. Its post-placement estimate was 93.14 MHz on
  core_clk and 99.01 MHz on tx_sclk.
- Seed 2 met every clock, hold included: core_clk 112.55 MHz, tx_sclk
  151.08, rx_sclk 166.03 and 153.42, host_rx 170.77, host_tx 187.48 MHz
  ("every clock met" in `seeds.txt`), 69,506 LUT sites (83.1%) and 58,090
  flip-flops (69.5%).
- Seed 3 stayed in the static placer's strict legalisation from 18:50
  and was stopped at 19:37.
- Seed 4 routed without overuse but kept 13 failing arcs to iteration
  1,500: core_clk 111.97 MHz and tx_sclk 136.80 MHz.

```
seed  result
   1  no result
   2  every clock met
   3  no result
   4  core_clk setup; tx_sclk setup; clock 'tx_sclk' setup; clock 'core_clk' setup
report_pnr: FAIL: the committed seed 1 does not meet every clock
```

The crossing and bitstream targets of `make full` take seed 1 and placed
it again, and both were stopped. The same scripts were then run alone in
the same clone on seed 2. `python3 flow/check_crossings.py build/pnr/seed2`
found one routed reset path above its bound, from core_clk to carrier 3's
overflow pulse synchronizer on rx_sclk[1], which leaves the bound of every
core_clk to rx_sclk[1] crossing open:

```
check_crossings: crossings.txt:30 reset core_clk -> rx_sclk[1]: routed path 8.031 ns above the bound of 6.666 ns, 1 of 4 crossings (first g_carrier[3].u_lanes.u_overflow_sync.u_src_reset.chain_TRELLIS_FF_Q)
check_crossings: FAIL: 9 problems in 471 crossings
```

`make bitstream SEED=2 THREADS=2` packed in 13 s (1,848,898 bytes, not
committed). The routed budgets and the unit placement table were written
again from seed 2 (`flow/budgets_routed.py` passed, the margins equal
those of c45f075).

The error-rate run reproduced the committed points of 0941d87 exactly;
`runs/errorrate/results.json` differed only in its commit, worker count
and run time, and the regenerated README dropped the hand-written notes,
so neither file was taken from this run.

## 1c31b5b, stopped after 45 minutes

`make full` started at 17:47 UTC. Four runs failed on one assertion
before the seeds were done, and the whole run was stopped at 18:31:

| Run | Wall time | Result |
|---|---|---|
| fourstate | 6.0 min | passed |
| errorrate | 11.6 min | passed |
| units | 12.5 min | failed, decoder-link framer testbench |
| coverage | 7.7 min | failed, short case |
| clock_cut | 9.5 min | failed, "2440 passed, 12 failed" |
| netlist-smoke, seeds, crossings | | stopped |

```
[3333] %Error: async_fifo.sv:190: Assertion failed in tb_dl_framer.dut.u_fifo: async_fifo: read side in reset without its empty flag
tb_top: FAIL tb_top.tb_top.dut.g_carrier[0].u_lanes.u_fifo.guard read accepted in reset at 2700001
```

1c31b5b took the read reset out of the FIFO's read logic on the grounds
that the empty flag is set during reset. A run that starts in reset has
no falling reset edge, so the flag stays at its initial 0 until the first
clock edge and a read was taken in reset. 213bab4 reads through a copy of
the reset that rises a cycle after it instead, which keeps the first-cycle
behaviour of release 1.0, and the short, clock_cut, stall and reset cases
passed on it before `make full` was started again.

When stopped, seeds 1 and 3 were diverging in the router (5,899 and 4,369
overused wires with 4,053 and 3,500 failing arcs at iterations 79 and
93), seed 4 had no overuse from iteration 229 with 5 failing arcs at 318,
and seed 2 was still being placed.
