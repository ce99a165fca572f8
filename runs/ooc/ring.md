# Slot grid ring, out-of-context timing

The unit `slot_ring` (one carrier: descriptor intake, slot classifier, slot control with timer and
queue, ring memory) was synthesized alone and placed and routed out of context at 150 MHz, a third
above the 112.5 MHz core clock, with `flow/ooc.sh` (Yosys 0.69, nextpnr-ecp5 0.11.1) from a folder
holding a link to `rtl/`:

```
sh flow/ooc.sh slot_ring N rtl/ring/ring_memory.sv rtl/ring/descriptor_intake.sv \
  rtl/ring/slot_classifier.sv rtl/ring/slot_control.sv rtl/ring/slot_ring.sv
```

The LUTs of each submodule were counted with the same synthesis and `read_slang --keep-hierarchy`
and `synth_ecp5 -noflatten`, which maps each module alone and so gives slightly different totals
from the flattened run.

## Result

| Figure | Before | After |
|---|---|---|
| LUT4 (Yosys, flattened) | 2,261 | 1,765 |
| CCU2C (Yosys) | 364 | 375 |
| TRELLIS_DPR16X4 | 23 | 54 |
| TRELLIS_COMB (nextpnr, LUT4, carry halves and LUT RAM) | 3,365 | 3,089 |
| TRELLIS_FF | 2,665 | 2,294 |
| DP16KD | 21 | 21 |
| Fmax seed 1, 2, 3 (MHz) | 165.0, 173.4 | 156.1, 155.8, 163.7 |

"Before" is the RTL of the last commit, run again with the same script. "After" includes the
restart of the slot numbering and the part 2 soft-bit check as well as the changes below.

```
Info:         TRELLIS_COMB:    3089/  83640     3%
Info:         TRELLIS_RAMW:      54/  10455     0%
Info: Max frequency for clock 'clk': 156.08 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'clk': 155.79 MHz (PASS at 150.00 MHz)
```

## Where the LUTs go

| Module | LUT4 before | CCU2C before | LUT4 after | CCU2C after | DPR16X4 after |
|---|---|---|---|---|---|
| slot_control | 1,021 | 178 | 726 | 184 | 11 |
| descriptor_intake | 795 | 82 | 604 | 87 | 31 |
| slot_classifier | 396 | 72 | 394 | 72 | 12 |
| ring_memory | 66 | 0 | 66 | 0 | 0 |
| slot_ring (two 32-bit counters) | 3 | 32 | 3 | 32 | 0 |

Before the change the largest single item was the slot queue head, which selected 68 bits of
decoded descriptor fields among the five buffers' flip-flops with a 5:1 multiplexer (about 270
LUT4). The next were the intake's run presence matrix (14 symbols by 6 run kinds in flip-flops,
set by a decoder, shifted during the presence cycles and read by an 84:1 multiplexer, about 200
LUT4) and the stale-buffer test's 5:1 selection of a buffer slot. What remains is mostly the
classifier's six UCI run counters (about 400 LUT4 and carry halves, one counter set per pipeline
stage), the buffer state machine, the queue entry and range arithmetic on 16-bit slot numbers,
the ten 16-bit slot comparisons of the buffer lookups and five 32-bit register-map counters
(80 CCU2C).

## Changes for area

1. The decoded fields of each buffer (W1 fields, PT-RS fields, HARQ-ACK and CSI part 1 RE
   counts) are written into LUT RAM, one word per buffer, at the moments the flip-flops were
   written. The queue head reads one copy with its buffer index and the slot writer reads the
   comb and DM-RS mask from a second copy with the marker's buffer index.
2. A LUT RAM copy of each buffer's slot number serves the stale-buffer test. The flip-flops stay
   for the parallel comparisons of the buffer lookups.
3. The run presence matrix is a LUT RAM row per symbol with a valid flag per row, cleared by the
   first word. The presence cycles read the rows and the PUSCH, DM-RS and PT-RS masks by symbol
   index instead of shifting them.
4. The check of HARQ-ACK, CSI part 1 and the largest part 2 size keeps the count of each part 2
   size in LUT RAM and checks the sizes one a cycle during the presence cycles, with the
   addition a cycle after its run word and a bypass for two runs of one size in a row. A first
   version with four parallel sums and adders cost 78 LUT4 and 69 CCU2C. The total RE count
   keeps a sticky top bit, so the sums are 11 and 12 bits wide instead of 16.
5. The classifier registers the payload and candidate flags of each RE with its class, which
   takes one LUT level off the count enables behind `write_now`.

The outputs are unchanged wherever they are qualified. LUT RAM is not cleared by the core reset,
so the head fields of a dropped slot whose buffer was never written since the reset, and the
comb and DM-RS mask sampled at a marker without a descriptor, can show older values where the
flip-flops showed 0. No consumer uses them in those cases. The unit testbench (11 tests) and the
top-level short case pass with the changes.

## Timing

The worst path on every seed now runs from the slot writer's take and claim flags through
`re_take`, `re_write` and `write_now` into the enables of the symbol counts, five LUT levels
with up to 2 ns of routing in one hop. With the class decode still in that path, seed 2 of the
intermediate RTL reached only 143.3 MHz (seed 1 158.4); step 5 brought both seeds to 155.8 and
156.1 MHz.

## Earlier timing work

The earlier record synthesized without `-nowidelut`, so the earlier RTL was run again with it.
Each row below is one synthesis and its place and route.

| Run | LUT4 | CCU2C | FF | DP16KD | Fmax seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| earlier RTL, earlier record (wide LUTs) | 2,114 | 337 | 2,165 | 20 | 140.4 | 135.6 | 146.7 |
| earlier RTL, `-nowidelut` | 2,072 | 337 | 2,165 | 20 | 131.5 | 132.5 | 132.5 |
| spare buffer, end of frame decided a word ahead, head register | 2,259 | 373 | 2,450 | 21 | 132.7 | | |
| start and claim tests from registers, classifier port register | 2,259 | 373 | 2,504 | 21 | 147.6 | | |
| deferred sets, intake input register | 2,267 | 371 | 2,619 | 21 | 144.2 | | |
| intake checks a cycle after the word | 2,249 | 366 | 2,642 | 21 | 139.9 | | |
| W1 checks from registered masks | 2,250 | 364 | 2,649 | 21 | 148.0 | | |
| stale-buffer slot taken a cycle ahead | 2,252 | 364 | 2,668 | 21 | 152.0 | 150.3 | 154.8 |
| ring rows cleared by the EBR read reset | 2,261 | 364 | 2,665 | 21 | 173.0 | 173.4 | 161.1 |

### Cause and fix

With the earlier RTL the worst path on every seed ran from the classifier's output word through the
end-of-frame outcome and the first-marker decision into the held-slot registers, 11 LUT levels
with about 0.7 ns of routing each. An end marker and the next first marker can share a word, so the
end outcome (take, link, CRC, incomplete runs, symbol 13) sat in front of the continuation test,
which sat in front of the start, the buffer claim and the register enables. The queue head, read
combinationally from the LUT RAM, put a second chain of the same depth on the pop logic.

The fixes, in the order they were made:

1. The end outcome of a word is worked out while its end marker is the next word and is
   registered, since the word before an end marker never holds a first marker. A testbench
   assertion compares it with the outcome from the end word itself every cycle.
2. The queue head is a register loaded from the queue, with the span of a dropped range and its
   single and last flags worked out before the entry is stored.
3. The unread test takes the ring position of the next marker from a register, whatever the
   decision on that marker.
4. The start decision was rewritten from registered tests (a first marker of symbol 0, the same
   slot with the next symbol, the queued slot two words back folded in) and the claim test from a
   registered per-buffer flag made from the next buffer state. Assertions compare both with the
   earlier formulas.
5. A start or continuation sets running, provisional, held, take and no_descriptor through a
   register of its own, which the word after it ORs in.
6. The classifier gained a port register so the slot comparisons of the buffer lookup are
   registered, and the descriptor intake an input register. The intake checks land in the fail
   flags a cycle after their word, and the W1 checks are made from the masks that W1 left.
7. The stale-buffer test takes the slot of the buffer in turn a cycle ahead.
8. The EBR read of the ring clears the rows that are not read through its synchronous read reset,
   so the register after each EBR has no reset logic of its own. Before this change those
   registers were placed up to 20 columns from their EBR, and the route from the EBR output
   reached 2.3 ns on top of its 4.26 ns clock to output.

The input register of the intake moved its checks from the input port, which the out-of-context
run does not time, onto a register path. They limited the unit to between 139.9 and 144.2 MHz until
the W1 checks (an adder and a comparison chain in series) were made from registered masks. Step 8
gave the largest single gain.

The unit grew by about 190 LUT4 and 500 registers. The registers come from the fifth descriptor
buffer and its per-buffer HARQ-ACK and CSI part 1 counts, the queue head, the extra queue and
port stages and the registered tests above. The second run table EBR holds the fifth buffer.

## Not checked

History: hold is listed in nextpnr's log and read for the whole image (runs/release/seeds.md), and `desc_ready` now leaves a registered skid buffer.

- Hold timing is not reported separately by nextpnr and was not checked beyond its router.
- Paths from the input ports and to the output ports are not timed out of context. The RE stream
  and the descriptor words now go straight into registers, except that `desc_ready` depends
  combinationally on `desc_first` and the descriptor slot is compared with the five buffers before
  its register. The head fields of the slot queue (now read from LUT RAM) and `ring_rd_data` (an
  OR of six rows) leave without a register.
- The unit still takes 3,089 TRELLIS_COMB (1,765 LUT4, 375 carry cells and 54 LUT RAMs) against
  an estimate of about 2,200 LUTs, and 21 EBRs against 22. The rest sits in logic that has no
  table or register file behind it (see where the LUTs go).
- The record's earlier figures for the RTL before this change (173.0, 173.4 and 161.1 MHz) came
  from a Yosys run without `--single-unit`. The same RTL through `flow/ooc.sh` gave the figures
  in the before column, so the two columns compare like with like.
- The margin fell from 165.0 and 173.4 MHz to about 156 MHz on seeds 1 and 2 (0.25 ns of
  slack). The worst path is the take and write logic of the slot writer, which the LUT RAM moved
  about in placement without lengthening it. No seed below 150 MHz was seen with the final RTL,
  but three seeds are few, and seed 3 of the RTL before the change was not run again.

## Logic depth pass, a5be473

The slot ring was rewritten for logic depth (one-hot buffer states with per-buffer event flags, registered free-buffer choice and decodes at word take, down-counters with registered due and done flags, registered next slot, drop causes and head flags). Alone at 150 MHz, seed 1: 179.0 MHz (154.3 before), 3,189 LUT sites (3,077 before), 2,413 flip-flops; endpoints above 7.6 ns in the estimate 216 -> 29, none above 8.0 ns. The 29 left are the slot writer's per-word decision loop, which takes an RE every cycle with no ready and cannot be pipelined without changing its behaviour per word.

## Follow window and repeated symbol 0, 77c259c

The slot timer now follows a symbol 0 frame only 1 to 8 slots after the held or last queued
slot, and a frame of that slot itself starts nothing. Both tests are registered a word ahead, as
the earlier comparisons were: the window is the difference from the following slot with its top
13 bits zero, straight into a register, and the equality test is a plain 16-bit compare. The
start decision gains one term (`repeated`), which comes from registers. The LUT RAM checks of the
same commit are simulation only and do not reach synthesis.

The RTL of bbb64d8 and of 77c259c were run with the same command on seeds 1 to 3, the earlier
one from a folder holding its own copy of `rtl/ring`.

| Figure | bbb64d8 | 77c259c |
|---|---|---|
| LUT4 (Yosys, flattened) | 1,864 | 1,875 |
| CCU2C (Yosys) | 398 | 398 |
| TRELLIS_DPR16X4 | 53 | 53 |
| TRELLIS_COMB (nextpnr) | 3,244 | 3,255 |
| TRELLIS_FF | 2,963 | 2,965 |
| DP16KD | 21 | 21 |
| Fmax seed 1, 2, 3 (MHz) | 174.13, 175.72, 175.65 | 174.28, 174.00, 173.61 |

```
Info: Max frequency for clock 'clk': 174.28 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'clk': 174.00 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'clk': 173.61 MHz (PASS at 150.00 MHz)
```

The worst path of each run is one of four, none through the new tests. They are within 0.1 ns
of each other, so the seeds mostly pick among them.

| Run | Worst path | Logic, routing (ns) |
|---|---|---|
| bbb64d8 seed 1 | intake `replacing` to the stale-buffer flag of slot control | 1.48, 4.27 |
| bbb64d8 seeds 2, 3 | ring EBR to its output register | 4.26, 1.43 |
| 77c259c seeds 1, 2 | run table EBR of the intake to `table_rd_data` | 4.26, 1.48 |
| 77c259c seed 3 | registered slot of the word to the end slot of a queue entry | 2.42, 3.34 |

The window tests replace the sign tests of the earlier comparisons, so the carry count is
unchanged. The change adds 11 LUT4 and two flip-flops.

Not checked: the worst path through the new start term alone was not reported, since nextpnr
gives only the worst path of the clock, and hold timing was not checked beyond the router.
