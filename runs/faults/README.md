# Fault cases of the top-level testbench

Each case is `make -C tb top case=NAME`, with the vectors written by the
model from `tests/cases/NAME.json`. The testbench checks every decoder-link
frame, UCI report, part 2 report and event against the model, the order of
frames, drop frames byte for byte with their allowed reasons, that every
carrier resumes whole slots after its fault, the RTL assertions, and at the
end of every run REPORT_GAPS, EVENTS_LOST and DL_FRAMES_LOST against what
it saw. `make ci` runs the cases of `ci_cases` in `tb/Makefile` side by
side on one build (`make -C tb ci-cases -j4`).

## Resets of one domain

Each reset is taken alone in mid-traffic. The testbench watches the
domain's own synchronized reset in the design and launches the access on
the port's first clock edge after the release, and it fails the run unless
the first beat is taken within that cycle. Bound checkers on every crossing
FIFO and both MACs, and a check of the slot ring's descriptor ready, count
the port cycles spent in reset and fail on any transfer taken there.

| Domain | Reset by | Access in the first cycle | Case |
|---|---|---|---|
| core | CONTROL bit 0, reset_n pin, core PLL unlock | register read at the RGMII pins, which must go unanswered because host_rx is still held, then a read that must be answered | reset_core, reset_core_pin, reset_core_pll |
| rx pair p | CONTROL bit 1 + p, loss of forwarded clock | the radio unit starts its next frame on the first edge after the release | reset_rx0, reset_rx1, reset_rx0_clock |
| tx | CONTROL bit 3, transmit PLL unlock | the image drives the port; the first tx_sclk cycle is checked, and later frames whole | reset_tx, reset_tx_pll |
| host_rx and host_tx | CONTROL bit 4 | register read on the first host_rx edge, answered | reset_host_access |
| host_tx alone | host PLL unlock | TX_EN low in the first host_tx cycle, a read answered later | reset_host_pll |

PLL unlock holds the model's lock output low by a force from the
testbench, so the models in `sim/` are unchanged.

## Results

History: runs of the working tree of that day. Every case below passes at
d955c94, da8e33a and a08913c (`runs/release/acceptance.md`), among them
part2, host_down, uci_scale_write and the later version of host_tx_cut.

Runs of the working tree, not committed, on a machine shared with other
jobs. "a9cc0ff" is the RTL of that commit with the new testbench, "live"
the RTL of the uncommitted working tree at 20:36 or 20:49 UTC. The nine CI
cases on a9cc0ff took 13 min 15 s with `-j4` (33 min of CPU).

| Case | What happens | RTL | Result |
|---|---|---|---|
| short | six slots, bad CRC, missing descriptor, tx reset mid-frame | a9cc0ff | 359 passed, 0 failed |
| stall | the radio unit sends idle only for 3 and 1 symbols | a9cc0ff | 1014 passed, 0 failed |
| lane_fault_boundary | bad CRCs on symbols 13 and 0 | a9cc0ff | 989 passed, 0 failed |
| reset_core | core soft reset, first-cycle access | a9cc0ff | 867 passed, 0 failed |
| reset_rx0 | pair 0 reset, frame on the first edge | a9cc0ff | 849 passed, 0 failed |
| reset_rx1 | pair 1 reset, frame on the first edge | a9cc0ff | 849 passed, 0 failed |
| reset_tx | two tx resets | a9cc0ff | 515 passed, 0 failed |
| reset_host_access | host reset, read on the first host_rx edge | a9cc0ff | 519 passed, 0 failed |
| reset_host_pll | host PLL unlock, host_tx alone | a9cc0ff | 518 passed, 0 failed |

These nine ran with the testbench before the end-of-run loss counters and
the scenario completion check were added. reset_core_pin and the
ci-cases target on the live RTL were not run.

| Case | What happens | RTL | Result |
|---|---|---|---|
| reset_core_pll | core PLL unlock for 5 us | live | 809 passed, 0 failed |
| reset_tx_pll | transmit PLL unlock for 3 us | live | 521 passed, 0 failed |
| reset_rx0_clock | forwarded clock 0 cut for 20 us, frame on the first edge | live | 919 passed, 0 failed |
| short | as above | live | 365 passed, 0 failed |
| registers | every register read, written and read back, MAC addresses, MDIO | live | 403 passed, 0 failed |
| part2 | 13 part 2 requests | live | 437 passed, 6 failed |
| trace_received | carrier 1, point 0, 4,096 words from slot 5102 | live | 348 passed, 0 failed |
| trace_equalized | carrier 2, point 1, 1,000 words | live | 336 passed, 0 failed |
| trace_soft_bits | carrier 0, point 2, 400 words over two slots | live | 398 passed, 0 failed |
| parser_cut | link status falls while the parser reads a descriptor | live | 341 passed, 0 failed |
| busy_tx | read, read, write and two bad descriptors behind a waiting answer | live | 463 passed, 0 failed |
| host_tx_cut | link down 700 us, then host PLL unlock while a report is written | live | 436 passed, 4 failed |
| host_down | RGMII link down for 1,250 us | live | 447 passed, 4 failed |
| slot_jump_back | pair 0 slot numbers jump back by 100 | live | 1008 passed, 0 failed |
| slot_jump_forward | pair 0 slot numbers jump forward by 40,000 | live | 1008 passed, 0 failed |
| uci_scale_write | UCI_SCALE written in slot 2 symbol 6 | live | 378 passed, 16 failed |

The six part 2 failures are reports that arrive with a soft-bit count of 0
where the model has 216 and more. host_down and host_tx_cut fail only on
the HARQ-ACK deadline: while the link is down the reports wait in the UCI
queues, and the oldest of them leaves 253 to 330 us after its slot once
the link is back. The gap counts and REPORT_GAPS agree in both (12 against
12 in host_tx_cut). uci_scale_write fails because the model applies one
UCI_SCALE to the whole case; the image used the new value from slot 5002.
In host_tx_cut the unlock hit a report without a gap count; the case now
waits for a report that carries one, and that version was not run.

## Checks seen to fail

History: the part 2 row is the live RTL of that day, whose failures were
fixed before d955c94.

| Check | Bad input | Result |
|---|---|---|
| port guards | copy of a9cc0ff whose crossing FIFO reports not full in reset and whose framer keeps writing in a tx reset | short: 361 passed, 111 failed, "u_framer.u_fifo.guard write accepted in reset" |
| first-cycle access | `+corrupt=access` moves the release a cycle early | reset_tx_pll: 520 passed, 1 failed |
| register map | `+corrupt=register` expects UCI_SCALE 0x21 | registers: 402 passed, 1 failed |
| trace words | `+corrupt=trace` spoils expected word 100 | trace_received: 347 passed, 1 failed |
| events | `+corrupt=event` spoils the reason of the first expected event | part2: "carrier 0 event differs from the model" |
| part 2 reports | the live RTL | part2: 6 failed |
| MDIO, REPORT_GAPS, EVENTS_LOST, DL_FRAMES_LOST, scenario completion, slot jumps, busy_tx, parser_cut | none | not seen to fail |

## Testbench speed

Short case, 1,770 us simulated (13 slots with training, lead and tail), on
the a9cc0ff RTL, timed by the harness (`tb_top: speed` line). The machine
carried a load of 20 to 30 during every run, so CPU seconds compare better
than wall time.

| Testbench | Time steps | CPU | Wall | us a wall second |
|---|---|---|---|---|
| a9cc0ff | 15,829,748 | 167 s | 213 s | 8.3 |
| lanes grouped by sub-bit delay, decoder link read at the clock edge | 13,121,239 | 144 s | 189 s | 9.4 |
| the same with a 400 ps sub-bit grid (not kept) | 13,367,976 | 147 s | 157 s | 11.3 |
| the same, `--threads 4`, first 500 us | 3,818,132 | 256 s | 77 s | 6.5 |
| the same, one thread, first 500 us | 3,818,132 | 44 s | 52 s | 9.6 |
| whole-bit lane skews only (`+sub_bit=0`), first 500 us | 2,362,841 | 31 s | 39 s | 13.0 |

Each time step costs about 11 us of CPU whatever happens in it, because
Verilator evaluates the trigger and active regions of the whole design,
so the gain comes from fewer distinct edge times. The fronthaul lanes with
a sub-bit delay and the DELAYF outputs behind them make about 3,000 of the
7,400 time steps a microsecond. Threads make the run slower, and `+sub_bit=0`
would change the lane skews that the interface specifies for the
testbench, so neither is used. The kept testbench on the live RTL took 13,174,320
time steps and 136 s of CPU for the same case. At 10 us a wall second the
200-slot case
(25.9 ms with training, lead and tail) takes about 45 minutes.

## Planted faults in the noise estimate

Four rows were drawn into `tests/mutants.json` in the RTL of the noise
estimate, with `flow/mutants.py draw` and seeds 1501 (two in
`reader_noise.sv`), 1502 (`uci_soft_bits.sv`) and 1503
(`dl_frame_build.sv`). `flow/mutants.py run --only m8 m9 m10 m11` caught
each of them:

| Row | Fault | Check | Result |
|---|---|---|---|
| m8 | `residual_count + 6'd1` to `- 6'd1` | reader testbench, full rate | caught |
| m9 | `stop_next` reset to 1 | reader testbench, full rate | caught |
| m10 | the CSI part 2 candidate count step 1 to 2 | UCI testbench, reports bit-exact | caught |
| m11 | bitmap fill compare 31 to 32 | decoder-link testbench | caught |

The first draw with seed 1502 took the reset value of `armed`, a register
of the demapper's simulation-only checks, which survived. Such a fault
changes no hardware, so the draw now skips every line between
`ifndef SYNTHESIS and its `endif, and seed 1502 then drew m10. Two draws
in `host_regs.sv` (seeds 1504 and 1505) took the reset values of the
registered address decodes of CONTROL and HOST_MAC_HIGH. Both survived the
host port testbench, and both are equivalent faults: the decode register is
loaded in the first cycle after reset, before the parser, which leaves
reset with it, can raise a write. They are not in the table, and the
register block of NOISE_CONTROL has no planted fault of its own.

## A descriptor for a new slot with one buffer free

`descriptor_no_buffer`, a CI case, sends to every carrier in slot 4102
symbol 6, while slot 4101 is read, 4102 is written and 4103 holds its
descriptor, copies of the descriptor frames of slots 4104 and 4105 and
then of 4104 again (the frames that the host sends later for those
slots). By the specification ("Descriptor buffers and slot timer") the
first copy of 4104 is accepted into the fourth buffer, 4105 is for a new
slot and finds one free buffer, so it is rejected with reason 11 and its
event, and the second copy of 4104 replaces the first through the fifth
buffer. The testbench checks the four events, DESC_ACCEPTED and
DESC_REJECTED of each carrier, and every decoder-link frame and UCI
report of the six slots against the model.

Planted fault m12 of `tests/mutants.json` changes the buffer choice of
`descriptor_intake.sv` to `free_found || (target_found || room_seen)`,
which lets a descriptor for a new slot take the last free buffer. Runs of
the testbench of d8014cd, RTL of 2abad89:

| RTL | Result |
|---|---|
| 2abad89 | "tb_top: 549 passed, 0 failed"; the four events by slot 4102 symbol 7, DESC_ACCEPTED 8 and DESC_REJECTED 1 on each carrier |
| 2abad89 with m12 | "tb_top: 477 passed, 73 failed": four events missing, the counts of each carrier wrong, 49 frames of slot 4103 different |

With m12 the copy of 4105 is accepted (DESC_ACCEPTED 9, DESC_REJECTED 0
on each carrier), no event comes ("1 events missing, the first
01000b001009" on carrier 0), and the frames of slot 4103 differ from the
model from symbol 0 on, on all four carriers. The second copy of 4104
then finds no free buffer, and with the fault the intake takes it anyway,
into buffer 0, the value of its free-buffer choice when none is free;
which slot buffer 0 held was not printed, so the damage to slot 4103 is
read from the outputs only. The ring unit testbench (`tb/unit/ring`,
outside CI) fails on m12 as well: "descriptor for slot 97 answered 1/0
reason 0, expected reason 11", then class errors in slot 100.
