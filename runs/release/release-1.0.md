# Release runs of release 1.0

Release 1.0 is commit c0ccd41. `make full` ran on a clean clone of it,
with its build folder empty at the start and HOME set to an empty folder,
on a machine shared with other runs, and every run passed. The tables are
written by `flow/release_summary.py` from the records that
`flow/release_run.py` keeps of each run. The sections after it are the
earlier attempts, kept as history.

## c0ccd41

The RTL and flow of 09a6e1b, with the crossing check of `make full`
reading the seeds with their own THREADS and running before the
bitstream. `make full` started at 05:42 UTC.

| Run | Commit | Wall time | Result | Command |
|---|---|---|---|---|
| drift | c0ccd41 | 186.4 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c0ccd41/build/release/tb top case=drift run_timeout=36000` |
| seeds | c0ccd41 | 61.8 min | passed | `make seeds-summary THREADS=2 -j4` |
| slots200 | c0ccd41 | 44.5 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c0ccd41/build/release/tb top case=full run_timeout=36000` |
| netlist-smoke | c0ccd41 | 32.2 min | passed | `make netlist-smoke` |
| cases | c0ccd41 | 42.0 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c0ccd41/build/release/tb all-cases -j4 long_cases=full drift clock_cut clock_cut_slot lane_fault` |
| coverage | c0ccd41 | 8.2 min | passed | `make coverage` |
| errorrate | c0ccd41 | 6.8 min | passed | `make errorrate` |
| units | c0ccd41 | 16.3 min | passed | `flow/run_units.sh build/release/units` |
| clock_cut | c0ccd41 | 10.7 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c0ccd41/build/release/tb top case=clock_cut` |
| clock_cut_slot | c0ccd41 | 9.3 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c0ccd41/build/release/tb top case=clock_cut_slot` |
| lane_fault | c0ccd41 | 9.2 min | passed | `make -C tb build=/var/cache/bojnice-pusch/release/c0ccd41/build/release/tb top case=lane_fault` |
| fourstate | c0ccd41 | 8.8 min | passed | `make fourstate` |
| crossings | c0ccd41 | 60.5 min | passed | `make crossings THREADS=2` |
| bitstream | c0ccd41 | 0.2 min | passed | `make bitstream SEED=1 THREADS=2` |

"release: 14 passed, 0 failed". Every case of `tests/cases` in one table, the
long runs among them:

| Case | Result | Closing line | First failure |
|---|---|---|---|
| busy_tx | passed | 463 passed, 0 failed |  |
| clock_cut | passed | 2440 passed, 0 failed |  |
| clock_cut_12 | passed | 1020 passed, 0 failed |  |
| clock_cut_13 | passed | 1020 passed, 0 failed |  |
| clock_cut_slot | passed | 2492 passed, 0 failed |  |
| descriptor_burst | passed | 403 passed, 0 failed |  |
| dmrs_power | passed | 394 passed, 0 failed |  |
| dmrs_power_rtl | passed | 330 passed, 0 failed |  |
| drift | passed | 64010 passed, 0 failed |  |
| full | passed | 12810 passed, 0 failed |  |
| host_down | passed | 427 passed, 0 failed |  |
| host_fifo_report_lost | passed | 852 passed, 0 failed |  |
| host_tx_cut | passed | 412 passed, 0 failed |  |
| lane_fault | passed | 2545 passed, 0 failed |  |
| lane_fault_boundary | passed | 995 passed, 0 failed |  |
| link_loss | passed | 467 passed, 0 failed |  |
| parser_cut | passed | 341 passed, 0 failed |  |
| part2 | passed | 443 passed, 0 failed |  |
| registers | passed | 403 passed, 0 failed |  |
| repeat_symbol0 | passed | 751 passed, 0 failed |  |
| reset_core | passed | 873 passed, 0 failed |  |
| reset_core_pin | passed | 809 passed, 0 failed |  |
| reset_core_pll | passed | 809 passed, 0 failed |  |
| reset_host | passed | 509 passed, 0 failed |  |
| reset_host_access | passed | 525 passed, 0 failed |  |
| reset_host_pll | passed | 524 passed, 0 failed |  |
| reset_rx | passed | 1060 passed, 0 failed |  |
| reset_rx0 | passed | 855 passed, 0 failed |  |
| reset_rx0_clock | passed | 919 passed, 0 failed |  |
| reset_rx1 | passed | 855 passed, 0 failed |  |
| reset_tx | passed | 522 passed, 0 failed |  |
| reset_tx_pll | passed | 522 passed, 0 failed |  |
| rx_fifo_drop | passed | 425 passed, 0 failed |  |
| short | passed | 366 passed, 0 failed |  |
| slot_jump_back | passed | 1018 passed, 0 failed |  |
| slot_jump_forward | passed | 1018 passed, 0 failed |  |
| slot_jump_forward_1000 | passed | 1028 passed, 0 failed |  |
| slot_jump_forward_32767 | passed | 1028 passed, 0 failed |  |
| slot_jump_forward_9 | passed | 1028 passed, 0 failed |  |
| stall | passed | 1020 passed, 0 failed |  |
| trace_equalized | passed | 336 passed, 0 failed |  |
| trace_received | passed | 348 passed, 0 failed |  |
| trace_soft_bits | passed | 398 passed, 0 failed |  |
| uci_scale_write | passed | 394 passed, 0 failed |  |

cases: 44 passed, 0 failed

- Seeds: "report_pnr: PASS: committed seed 1 meets every clock, and so
  does seed 2". Seed 1: core_clk 118.04 MHz against 112.5, rx_sclk[0]
  183.39 and rx_sclk[1] 151.31 MHz against 150, tx_sclk 150.76 MHz,
  rgmii_rxc 154.73 and host_tx_clk 186.43 MHz against 125, no hold
  violation, 66,363 LUT sites (79.3%), 56,548 flip-flops. Seed 3 missed
  rx_sclk[0] and seed 4 core_clk and tx_sclk, as at c45f075: the netlist
  and the seeds are those of f2db026 and 09a6e1b, and the placer and
  router are deterministic for a seed and a thread count.
- Crossings: "check_crossings: PASS: 471 crossings, all listed and
  bounded" on seed 1 and on seed 2; seeds 3 and 4 miss a clock and were
  not checked. The crossing check took 60.5 minutes, because its target
  named every seed as a prerequisite and seeds 3 and 4, which leave no
  stamp when they miss, were placed and routed again (with the same
  outcome).
- Bitstream: `ecppack` packed seed 1 into 1,804,827 bytes (not
  committed).
- Every case: "cases: 39 passed, 0 failed" on one build, and the three
  separate runs, `clock_cut` (2,440 passed), `clock_cut_slot` (2,492) and
  `lane_fault` (2,545), all with 0 failed.
- 200 slots on four carriers: "tb_top: 12810 passed, 0 failed".
- Netlist smoke test: "netlist_smoke: PASS: 366 passed, 0 failed".
- Coverage: "coverage: PASS: 92.5% of the RTL lines run, at least 90%".
- Four-state run: "fourstate: PASS: 287 signals known at 30000 samples
  between 4.7 and 34.7 us".
- Unit testbenches: "units: 12 passed, 0 failed".
- Error rate: fixed point within 0.01 dB of the twin at 0 and 3 dB, 12
  workers, 405 s, the same 1% figures as the committed record; the run
  rewrote `runs/errorrate` in its clone, which was not committed.
- Drift: 1,000 slots with the pairs at +50 and -50 ppm and the
  testbench's quarter-bit lane skews, 186.4 minutes: "tb_top: 64010
  passed, 0 failed", 56,026 frames, 126,025 us simulated, no slot
  dropped, every one of 4,000 HARQ-ACK reports within 119.7 us of its
  slot's last element (mean 110.2 us), none late.

## 51b700c

The same RTL and flow as c0ccd41 before the fix of the crossing target.
`make full` started at 04:32 UTC. Every run of the RTL passed as at
c0ccd41, and the seeds passed. The bitstream failed in 0.1 minutes
("report_pnr: FAIL: build/pnr/seed1/nextpnr.log: routing did not
complete"), because the crossing check, run without the seeds' THREADS
and beside the bitstream, was placing seed 1 again in the folder that the
bitstream read. That place and route was stopped, and so was the drift
run at 60,125 us ("tb_top: 60125 us, 26711 frames, 30515 passed, 0
failed"), to free the machine for the run at c0ccd41.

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
