# uci_demap out of context

The unit was timed alone at 150 MHz, a third above the core clock, as one carrier's full-size
`uci_demap`: the soft-bit pipeline `uci_soft_bits`, the two-EBR slot buffer `uci_buffer`, the
report queue `uci_report`, and for CSI part 2 the size store `uci_size_store` and the request
handling, copy and part 2 store of `uci_part2`. `tb/unit/uci/ooc.sh` runs `flow/ooc.sh` on these
files (`SEED=n` picks the seed), that is Yosys 0.69 with `synth_ecp5 -nowidelut` and
nextpnr-ecp5 0.11.1:

```
yosys -p "read_slang -D SYNTHESIS --single-unit -Irtl/common <files> --top uci_demap; \
  synth_ecp5 -nowidelut -top uci_demap -json uci_demap.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 150 --seed 1 \
  --json uci_demap.json --report report.json
```

The runs below were made on the working tree of commit cf311b9 with the part 2 changes, and the
figures before them come from the same commands on the unit as committed there.

## Result

All three seeds meet 150 MHz after the part 2 changes, with a margin of 0.2% to 3%.

| Unit | Seed | LUT4 + CCU2C | TRELLIS_COMB | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|---|
| before | 1 | 1,077 + 216 | 1,629 | 1,456 | 2 | 4 | 164.8 MHz |
| before | 2 | | | | | | 172.2 MHz |
| before | 3 | | | | | | 164.5 MHz |
| after | 1 | 1,737 + 358 | 2,669 | 2,037 | 4 | 4 | 154.8 MHz |
| after | 2 | | | | | | 150.3 MHz |
| after | 3 | | | | | | 154.2 MHz |

```
Info:               DP16KD:       4/    208     1%
Info:           TRELLIS_FF:    2037/  83640     2%
Info:         TRELLIS_COMB:    2669/  83640     3%
Info: Max frequency for clock 'clk': 150.33 MHz (PASS at 150.00 MHz)
```

The part 2 path costs about 660 LUT4, 140 carry cells and 580 flip-flops: the four per-size
byte counters and their limit compares, the request checks with their 16-bit slot compares, the
copy state machine with its counters, the part 2 header and the trace register (73 flip-flops).
The unit is now at 2,450 LUT4 equivalents against the architecture's 1,500. The two new EBRs are
the size store (4,096 x 4) and the part 2 store (1,024 x 18, true dual port).

On seed 2 the worst path runs from the unregistered output of the part 2 store through the size
selection into the register of four selected candidates (6.65 ns), and on seed 1 from the UCI
buffer output through the lane selection into the copy's byte register.

## Fixes on the way

Four runs on seed 1 failed or met with no margin before the figures above.

| Run | Fmax | Critical path | Fix |
|---|---|---|---|
| first | 105.4 MHz | part 2 store output through the size selection into the copy state and counters | size sets of four candidates registered before the copy decides on them, a down-counter for the last candidate |
| second | 106.0 MHz | request slot through the 16-bit serial compares and the refusal order into the loads of the copy | request checks split over two cycles, comparisons registered first |
| third | 148.4 MHz | HARQ-ACK, CSI part 1 and part 2 byte sums into the limit flag | room left by the UCI report formed once a slot, one compare per size |
| fourth, seeds 1 to 3 | 151.4, 150.7, 139.1 MHz | claim event through the found half and the refusal order into the copy loads | a claim in the cycle of the decision cuts the copy a cycle later instead of entering the decision, served and limit flags registered with the comparisons |

## Not checked

History: the report port has since been registered at both ends (runs/ooc/host_port.md).

The output paths are not timed here. `report_byte` leaves the EBR outputs through the lane and
offer multiplexers with no register, because the host read port has a latency of one cycle, and
`report_index` reaches both EBR addresses through subtractors. Both paths must be read from the
full image's report. The margin of seed 2 is 0.3 MHz, so the full image may need the part 2
store's output register. Hold was not examined.

## Report handshake and link-down discard

The same flow on `uci_demap` after the report offer was registered at both
ends (a655864) gave 156.8 MHz on seed 1; registering the carrier's byte
output first had exposed the buffer EBR to the byte register at 115.8 MHz,
so the UCI buffer output is registered in `uci_report` too. Adding the
link-down discard (d955c94) dropped it to 116.1 MHz through the path into
the gap-count adder; with the gap count moved a cycle behind the queue the
committed version reached 152.1 MHz on seed 1. Seed 2 of that version was
not run.

## Logic depth pass, ac8d481

The UCI unit was rewritten for logic depth (the report queue's next state formed for both outcomes of the take, part 2 request checks over three registered cycles, the buffer output registered before the byte select, part 2 room counted down to a sign bit). Alone at 150 MHz, seed 1: 165.8 MHz (152.1 before), 1,823 LUT4 cells (1,819 before), 2,334 flip-flops; endpoints above 7.56 ns in the estimate 101 -> 0, worst 7.32 ns.

## Scaling products in the DSP registers, 6f45e9f

In the routed image of a08913c the soft-bit scaling was near-critical on three of four seeds
(`runs/pnr/shared_paths.md`): the product register sat beside the DSP row and its route to the
threshold adders took 6.57 ns on seed 1, and on seed 3 the path from the scale register through
the unregistered multiplier took 8.55 ns. The two products of `uci_soft_bits` are now
`mult_reg` instances, whose input registers are loaded with stage 0 (the scale operand is the
value that the slot context takes in the same edge) and whose output register is stage 1. A
fabric copy of each product is stage 2, so every marker, context and size set runs one stage
longer, and the soft bits, events and reports of the unit are one core cycle later. No port
timing of the specification names that depth. `tb/unit/uci/ooc.sh` now passes
`rtl/common/mult_reg.sv`.

| Figure | Before (a08913c) | After (6f45e9f) |
|---|---|---|
| TRELLIS_COMB (LUT sites) | 2,772 | 2,793 |
| TRELLIS_FF | 2,409 | 2,476 |
| DP16KD | 4 | 4 |
| MULT18X18D | 4 | 4 |
| Fmax clk, seed 1 | 172.80 MHz | 172.32 MHz |
| Fmax clk, seed 2 | 170.56 MHz | 169.26 MHz |

```
before  Info:      logic  3.07  4.68 Source u_soft_bits.xi0_MULT18X18D_A9.P3
before  Info:      setup  0.00  5.79 Source u_soft_bits.scaled_i1_TRELLIS_FF_Q_2.M
after   Info:      setup  0.17  5.80 Source u_buffer.g_bank[1].memory.0.0.ADB12
after   Info: Max frequency for clock 'clk': 172.32 MHz (PASS at 150.00 MHz)
```

Alone, the multiplier path was the worst (5.79 ns) and is gone; the limit is now the report
header's address into the buffer EBR, a path this change does not touch, at the same figure.
All 10 tests of `tb/unit/uci` pass, the Icarus run among them. The testbench sent a part 2
request "at once" a fixed number of cycles after the slot's last symbol, which with one more
stage reached the unit before the slot's report was queued and was refused with reason 2. It
now waits until the unit has taken the slot's completion, as the model assumes. With the first
soft bits taken from the DSP output instead of its copy (one cycle early) the test
`test_reports_bit_exact_at_one_re_a_cycle` fails on the trace of slot 65533. With the second
threshold of the I component read from the context one stage early, the same test passes, because contexts
differ between stages only in the cycles around a slot start.

## Noise estimate

The per-symbol noise scale changes this unit, and it may grow by a tenth of its size at 6d05c79,
the base of the change, in LUT sites, flip-flops, EBRs and multipliers (budgets document, growth
of the noise estimate). The base was run again with `SEED=n sh tb/unit/uci/ooc.sh` on an export
of 6d05c79 and gave the figures of 6f45e9f above to the cell.

| Version | Seed | LUT sites (TRELLIS_COMB) | FF | EBR | MULT18X18D | clk |
|---|---|---|---|---|---|---|
| 6d05c79 (before) | 1 | 2,793 | 2,476 | 4 | 4 | 172.32 MHz |
| 6d05c79 (before) | 2 | 2,793 | 2,476 | 4 | 4 | 169.26 MHz |
| limit, before + 10% | | 3,072 | 2,723 | 4 | 4 | 150 MHz |
| first attempt | 1 | 3,075 | 2,476 | 4 | 4 | 179.18 MHz |
| b396778 (after) | 1 | 2,876 | 2,467 | 4 | 4 | 179.28 MHz |
| b396778 (after) | 2 | 2,876 | 2,467 | 4 | 4 | 172.56 MHz |

The unit as committed grows by 83 LUT sites (3.0%) and shrinks by 9 flip-flops, with no EBR and
no multiplier added, and meets 150 MHz on both seeds. The same command was run on the working
tree of each version, in the build folder of the worktree.

The first attempt missed the LUT limit by 3 sites. Synthesis had built each `t - abs(v)` of the
three threshold levels as an adder, a subtractor and a select, now 29 bits wide, and the range of
e from comparators and subtractors. In the committed version each level is one carry chain
(`t + v` for a negative v and `t + ~v + 1` otherwise), which is 8 carry cells narrower per
level than release 1.0 for the wider values, and the range of e and the power of two are
decoded from e[7:4] and e[3:0] alone. One intermediate version took S a cycle late and failed
the unit testbench, and its figures are not counted.

The flip-flops go down because the scaled thresholds, once a slot in release 1.0 and copied
along the pipeline with the slot context, are now two registers loaded once a symbol, which
pays for the noise word, the gain, the power of two, S and the wider distances.

```
before, seed 1  Info: Max frequency for clock 'clk': 172.32 MHz (PASS at 150.00 MHz)
before, seed 2  Info: Max frequency for clock 'clk': 169.26 MHz (PASS at 150.00 MHz)
after, seed 1   Info:      setup  0.00  5.58 Source u_soft_bits.store6_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_1.DI
after, seed 1   Info: Max frequency for clock 'clk': 179.28 MHz (PASS at 150.00 MHz)
after, seed 2   Info:      setup  0.00  5.80 Source u_part2.verdict_size_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_DI_LUT4_Z_2_C_TRELLIS_FF_Q_1.DI
after, seed 2   Info: Max frequency for clock 'clk': 172.56 MHz (PASS at 150.00 MHz)
Info: 	          TRELLIS_FF:    2467/  83640     2%
Info: 	        TRELLIS_COMB:    2876/  83640     3%
```

Neither critical path runs through the new logic. `python3 -m pytest -q tb/unit/uci` gives "14
passed". Hold was not examined, and the full image was not placed and routed with this change.
