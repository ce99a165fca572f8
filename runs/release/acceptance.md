# Acceptance runs

The function acceptance runs were made at commit d955c94 in a clean work
tree of that commit, each with `make -C tb top case=NAME` or
`make -C tb all-cases -j5` (one Verilator build per command), on a machine
shared with four place-and-route runs. The drift run was made earlier, at
d4f8e03, because it takes two hours; the RTL changes between d4f8e03 and
d955c94 are the registered multipliers, the report handshake, the host port
edge registers and the link-down discard, none of which touches the slot
timer, the receive lanes or the ring.

## 200 slots on four carriers

`make -C tb top case=full run_timeout=36000` at d955c94: 200 slots from
slot 65450, the pairs at +50 and -50 ppm, 37 minutes of wall time (2,008 s
of run after the build, 13.0 us simulated a wall second).

```
tb_top: REPORT_GAPS 0 against 0 carried, EVENTS_LOST 0
tb_top: DL_FRAMES_LOST 0 0 0 0 for 0 0 0 0 frames lost
tb_top: report latency over 800 reports, worst 117.3 us, mean 110.9 us
tb_top: report latency bins 100-110 us: 226, 110-120 us: 574,
tb_top: port guards, 29927 fifo, 213 mac and 24 descriptor port cycles in reset, 0 transfers taken
tb_top: 11228 frames, 28 ignored, 0 allowed drops, 28 reports ignored, 800 host frames sent
tb_top: 12810 passed, 0 failed
```

Every decoder-link frame and every report matched the model, no slot was
dropped, no crossing FIFO overflow or ring assertion fired (no `%Error` in
the log), and the slowest of the 800 HARQ-ACK reports arrived 117.3 us after
its slot's last element against the 250 us deadline. The 28 frames and
reports ignored are those of the slots before the carriers first locked.
An earlier run of the same case at a9cc0ff passed with 12,804 checks in 61
minutes.

## Clock cut and lane fault

| Case | Fault | Result | Carriers affected | Whole again | All carriers locked |
|---|---|---|---|---|---|
| `clock_cut` | forwarded clock 0 cut for 250 us from symbol 12 of slot 5 | 2,466 passed, 0 failed | 0 and 1 | from the 4th slot after the fault slot | lost at 1,127.6 us, back at 1,518.9 us |
| `clock_cut_slot` | forwarded clock 0 cut for 125 us (one slot) from symbol 6 of slot 5 | 2,492 passed, 0 failed | 0 and 1 | from the 3rd slot after the fault slot | lost at 1,074.1 us, back at 1,340.3 us |
| `lane_fault` | lanes of carrier 1 slip in slot 7 | 2,545 passed, 0 failed | 1 | from the 2nd slot after the fault slot | lost at 1,281.4 us, back at 1,402.8 us |

In both clock cuts the lanes locked again about 141 us after the clock
returned, and the first whole slot came 1 to 2 slots after the return,
inside the ten slots of the requirements. The carriers on the other clock,
and carrier 0 in the lane fault, were compared with the model frame by
frame throughout and matched; their slots had no allowance to drop.

## Drift over 1,000 slots

`make -C tb top case=drift plusargs=+sub_bit=0 run_timeout=30000` at
d4f8e03: 1,000 slots from slot 64900 with the pairs at +50 and -50 ppm and
5 ppm of slow drift on top, 1 hour 58 minutes of wall time.

```
tb_top: REPORT_GAPS 0 against 0 carried, EVENTS_LOST 0
tb_top: 56026 frames, 26 ignored, 0 allowed drops, 26 reports ignored, 4000 host frames sent
tb_top: 64010 passed, 0 failed
```

No slot was dropped and no descriptor missed its slot, so the slot timer
stayed phased with the radio unit's clock over 1,000 slots, in which a free
timer would have drifted by about 700 core cycles. The run used
`+sub_bit=0`, which puts every lane skew on whole bits instead of the
quarter-bit grid of the testbench conditions, to cut the run time by about
two fifths; the skews of the run were 0 to 13.3 ns on each pair.

## Every case of tests/cases

`make -C tb all-cases -j5` at d955c94, 29 minutes (the table is written by
`tb/cases_table.py`). `full` and `drift` are the long runs above.

| Case | Result | Closing line | First failure |
|---|---|---|---|
| busy_tx | passed | 463 passed, 0 failed |  |
| clock_cut | passed | 2466 passed, 0 failed |  |
| clock_cut_12 | passed | 1020 passed, 0 failed |  |
| clock_cut_13 | passed | 1020 passed, 0 failed |  |
| clock_cut_slot | passed | 2492 passed, 0 failed |  |
| host_down | passed | 427 passed, 0 failed |  |
| host_tx_cut | passed | 412 passed, 0 failed |  |
| lane_fault | passed | 2545 passed, 0 failed |  |
| lane_fault_boundary | passed | 995 passed, 0 failed |  |
| link_loss | passed | 467 passed, 0 failed |  |
| parser_cut | passed | 341 passed, 0 failed |  |
| part2 | passed | 443 passed, 0 failed |  |
| registers | passed | 403 passed, 0 failed |  |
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
| reset_tx | passed | 521 passed, 0 failed |  |
| reset_tx_pll | passed | 521 passed, 0 failed |  |
| short | passed | 365 passed, 0 failed |  |
| slot_jump_back | passed | 1008 passed, 0 failed |  |
| slot_jump_forward | passed | 1008 passed, 0 failed |  |
| stall | passed | 1020 passed, 0 failed |  |
| trace_equalized | passed | 336 passed, 0 failed |  |
| trace_received | passed | 348 passed, 0 failed |  |
| trace_soft_bits | passed | 398 passed, 0 failed |  |
| uci_scale_write | passed | 394 passed, 0 failed |  |

cases: 33 passed, 0 failed

## Every case of tests/cases at da8e33a

`make -C tb all-cases -j4` again after the logic depth pass of every unit
and the cross-unit registers, on one build of da8e33a. The 200-slot,
clock-cut, lane-fault and drift runs above were not repeated at this
commit as separate runs; the table includes the clock_cut, clock_cut_slot
and lane_fault cases, which passed, but their relock times were not read.

| Case | Result | Closing line | First failure |
|---|---|---|---|
| busy_tx | passed | 463 passed, 0 failed |  |
| clock_cut | passed | 2440 passed, 0 failed |  |
| clock_cut_12 | passed | 1020 passed, 0 failed |  |
| clock_cut_13 | passed | 1020 passed, 0 failed |  |
| clock_cut_slot | passed | 2492 passed, 0 failed |  |
| host_down | passed | 427 passed, 0 failed |  |
| host_tx_cut | passed | 412 passed, 0 failed |  |
| lane_fault | passed | 2545 passed, 0 failed |  |
| lane_fault_boundary | passed | 995 passed, 0 failed |  |
| link_loss | passed | 467 passed, 0 failed |  |
| parser_cut | passed | 341 passed, 0 failed |  |
| part2 | passed | 443 passed, 0 failed |  |
| registers | passed | 403 passed, 0 failed |  |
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
| short | passed | 366 passed, 0 failed |  |
| slot_jump_back | passed | 1008 passed, 0 failed |  |
| slot_jump_forward | passed | 1008 passed, 0 failed |  |
| stall | passed | 1020 passed, 0 failed |  |
| trace_equalized | passed | 336 passed, 0 failed |  |
| trace_received | passed | 348 passed, 0 failed |  |
| trace_soft_bits | passed | 398 passed, 0 failed |  |
| uci_scale_write | passed | 394 passed, 0 failed |  |

cases: 33 passed, 0 failed

## Every case of tests/cases at a08913c

`make -C tb all-cases -j3` on one build of the RTL of a08913c (estimator
push and compare registers, CRC bit compare, part 2 sums in flops, CORDIC
shifter source), on a machine shared with place-and-route runs. The
200-slot, clock-cut, lane-fault and drift runs above were not repeated;
the table includes the clock_cut, clock_cut_slot and lane_fault cases,
which passed, but their relock times were not read.

| Case | Result | Closing line | First failure |
|---|---|---|---|
| busy_tx | passed | 463 passed, 0 failed |  |
| clock_cut | passed | 2440 passed, 0 failed |  |
| clock_cut_12 | passed | 1020 passed, 0 failed |  |
| clock_cut_13 | passed | 1020 passed, 0 failed |  |
| clock_cut_slot | passed | 2492 passed, 0 failed |  |
| host_down | passed | 427 passed, 0 failed |  |
| host_tx_cut | passed | 412 passed, 0 failed |  |
| lane_fault | passed | 2545 passed, 0 failed |  |
| lane_fault_boundary | passed | 995 passed, 0 failed |  |
| link_loss | passed | 467 passed, 0 failed |  |
| parser_cut | passed | 341 passed, 0 failed |  |
| part2 | passed | 443 passed, 0 failed |  |
| registers | passed | 403 passed, 0 failed |  |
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
| short | passed | 366 passed, 0 failed |  |
| slot_jump_back | passed | 1008 passed, 0 failed |  |
| slot_jump_forward | passed | 1008 passed, 0 failed |  |
| stall | passed | 1020 passed, 0 failed |  |
| trace_equalized | passed | 336 passed, 0 failed |  |
| trace_received | passed | 348 passed, 0 failed |  |
| trace_soft_bits | passed | 398 passed, 0 failed |  |
| uci_scale_write | passed | 394 passed, 0 failed |  |

cases: 33 passed, 0 failed
