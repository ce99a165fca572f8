# Release runs of release 1.0

`make full` was run on clean clones of two commits, each with its build
folder empty at the start and HOME set to an empty folder, on a machine
shared with other runs. The tables are written by `flow/release_summary.py`
from the records that `flow/release_run.py` keeps of each run. A commit
shows as modified because the error-rate run rewrites its own record in
`runs/errorrate`; since 6ca5bde the marker ignores changes under `runs/`.
Release 1.0 is not declared, because no commit has every run passed yet.

## c45f075

The RTL and flow of bcaa349: the fixes of the slot numbering, the
transmit FIFO ledger, the DM-RS power ratio, the shared-path registers,
the reset synchronizers merged before mapping and the deframer's CRC
compare copies. `make full` started at 02:31 UTC.

| Run | Commit | Wall time | Result | Command |
|---|---|---|---|---|
| drift | | | not run, no record | |
| seeds | c45f075+modified | 48.0 min | passed | `make seeds-summary THREADS=2 -j4` |
| slots200 | c45f075+modified | 35.8 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c45f075/build/release/tb top case=full run_timeout=36000` |
| netlist-smoke | c45f075+modified | 24.0 min | passed | `make netlist-smoke` |
| cases | c45f075+modified | 33.8 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c45f075/build/release/tb all-cases -j4 long_cases=full drift clock_cut clock_cut_slot lane_fault` |
| coverage | c45f075+modified | 5.5 min | passed | `make coverage` |
| errorrate | c45f075+modified | 3.2 min | passed | `make errorrate` |
| units | c45f075+modified | 8.7 min | passed | `flow/run_units.sh build/release/units` |
| clock_cut | c45f075+modified | 9.4 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c45f075/build/release/tb top case=clock_cut` |
| clock_cut_slot | c45f075+modified | 7.8 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c45f075/build/release/tb top case=clock_cut_slot` |
| lane_fault | c45f075+modified | 7.9 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c45f075/build/release/tb top case=lane_fault` |
| fourstate | c45f075+modified | 3.9 min | passed | `make fourstate` |
| crossings | c45f075+modified | 0.1 min | FAILED (exit 2) | `make crossings` |
| bitstream | c45f075+modified | 5.9 min | FAILED (exit 2) | `make bitstream SEED=1` |


- Seeds: "report_pnr: PASS: committed seed 1 meets every clock, and so
  does seed 2". Seed 3 missed rx_sclk[0] (149.95 MHz) and seed 4 core_clk
  (111.88 MHz) and tx_sclk (131.89 MHz). No hold violation on any seed.
  The figures are those of f2db026 in `runs/pnr/README.md`, the same
  netlist and seeds.
- Every case: "cases: 39 passed, 0 failed" on one build, and the three
  separate runs: `clock_cut` (forwarded clock 0 cut for 250 us, 2,440
  passed, all carriers locked again at 1,536.7 us after losing lock at
  1,127.7 us), `clock_cut_slot` (one slot, 2,492 passed) and
  `lane_fault` (2,545 passed), all with 0 failed.
- 200 slots on four carriers: "tb_top: 12810 passed, 0 failed", no UCI
  report late, the slowest 117.6 us after its slot's last element.
- Netlist smoke test: "netlist_smoke: PASS: 366 passed, 0 failed".
- Coverage: "coverage: PASS: 92.5% of the RTL lines run, at least 90%".
- Four-state run: "fourstate: PASS: 287 signals known".
- Unit testbenches: "units: 12 passed, 0 failed".
- Error rate: fixed point within 0.01 dB of the twin at 0 and 3 dB.
- Crossings: failed with 64 problems, because the merged reset
  synchronizers name their later stages after the unit's net, which the
  check did not count (runs/pnr/crossings.md). With the check of 0cc5a9f,
  seeds 1 and 2 of this run pass: "check_crossings: PASS: 471 crossings,
  all listed and bounded".
- Bitstream: failed. `make bitstream SEED=1` ran with the default of four
  threads, so the cached place and route of two threads did not match and
  seed 1 was placed again; that run was stopped. `ecppack` on the routed
  seed 1 then stopped with "config enum MULT18_4.SOURCEB_MODE matched in
  no tilegroup tiles": `mult_reg` sets SOURCEB_MODE to B_INPUT, which the
  device database does not have (its values are B_SHIFT, C_SHIFT,
  B_C_DYNAMIC and HIGHSPEED). The config of seed 1 of a08913c stops in the
  same way, so no bitstream of the image has packed since `mult_reg` came
  in. The fix follows below.
- Drift: stopped at 04:03 UTC, 61,750 us of about 126,000 simulated,
  with "31350 passed, 0 failed" so far, to free the machine for CI; no
  record, so the summary lists it as not run.

The fix of the bitstream is in 09a6e1b, whose seeds 1 and 2 route exactly as
those of c45f075, meet every clock, pass the crossing check and pack
(runs/pnr/README.md). `make full` has not been run on a clean checkout of
09a6e1b.

## 8ca5a21

The RTL before the deframer's CRC compare copies, with the flow before
the reset synchronizer merge. `make full` started at 00:43 UTC.

| Run | Commit | Wall time | Result | Command |
|---|---|---|---|---|
| drift | 8ca5a21+modified | 171.6 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/8ca5a21/build/release/tb top case=drift run_timeout=36000` |
| seeds | 8ca5a21+modified | 52.4 min | FAILED (exit 2) | `make seeds-summary THREADS=2 -j4` |
| slots200 | 8ca5a21+modified | 36.7 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/8ca5a21/build/release/tb top case=full run_timeout=36000` |
| netlist-smoke | 8ca5a21+modified | 21.9 min | passed | `make netlist-smoke` |
| cases | 8ca5a21+modified | 35.1 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/8ca5a21/build/release/tb all-cases -j4 long_cases=full drift clock_cut clock_cut_slot lane_fault` |
| coverage | 8ca5a21+modified | 6.5 min | passed | `make coverage` |
| errorrate | 8ca5a21+modified | 4.6 min | passed | `make errorrate` |
| units | 8ca5a21+modified | 10.6 min | passed | `flow/run_units.sh build/release/units` |
| clock_cut | 8ca5a21+modified | 8.5 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/8ca5a21/build/release/tb top case=clock_cut` |
| clock_cut_slot | 8ca5a21+modified | 8.5 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/8ca5a21/build/release/tb top case=clock_cut_slot` |
| lane_fault | 8ca5a21+modified | 8.4 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/8ca5a21/build/release/tb top case=lane_fault` |
| fourstate | 8ca5a21+modified | 5.9 min | passed | `make fourstate` |
| crossings | | | not run, no record | |
| bitstream | | | not run, no record | |

- Seeds: failed. Seed 1 missed core_clk at 102.25 MHz and seed 4 core_clk
  and rx_sclk[1]; seeds 2 and 3 met every clock (`runs/pnr/README.md`,
  the run of 098da6f, the same netlist). The crossing check and the
  bitstream were not made, since their targets followed the failed seeds;
  since 6958bbd they run after a seed that misses.
- The runs of the RTL passed as at c45f075: 39 cases and the three
  separate runs, 200 slots ("tb_top: 12810 passed, 0 failed", slowest
  report 117.6 us), netlist smoke test (366 passed), coverage 92.5%, the
  four-state run, 12 unit testbenches and the error rate.
- Drift: 1,000 slots from slot 64900 with the pairs at +50 and -50 ppm
  and 5 ppm of slow drift on top, with the testbench's quarter-bit lane
  skews (no `+sub_bit=0`), 171.6 minutes: "tb_top: 64010 passed, 0
  failed", 56,026 frames, no slot dropped, every one of 4,000 HARQ-ACK
  reports within 119.7 us of its slot's last element. The RTL differs from
  the candidate's only in the deframer's CRC compare copies, whose
  equality with the load's groups an assertion checks in every run.
