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
