# Release runs of release 1.1

Release 1.1 adds the per-symbol noise estimate to release 1.0 (c0ccd41).
Each `make full` below ran on a clean clone of one commit, with its build
folder empty at the start and HOME set to an empty folder, on a machine
shared with other runs.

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
