# Decoder-link frame start

The interface bounded the start of frame j by (1.1 + 0.906 j) T after the end of the slot's
last fronthaul frame, and by 209 cycles more only in a slot whose first PT-RS symbol is not
symbol 0. A slot whose symbol 0 carries PT-RS waits for that symbol's own estimate, which the
1.1 T did not count. The bound was derived again from the reader's cycles ("Slot timing and
ring budget" of the budgets document), and the derivation showed that the estimate's figure of
93 cycles, on which the 209 cycles, the 1.01 T interval and the 904-cycle read period rested,
was not a bound.

## Runs

The RTL is that of 2abad89, on a scratch checkout of 975a7ed with the instrumentation of
`dl_frame_start.patch` (`git apply` in a clone, then `make -C tb all-cases all_cases="..."`).
The patch times every frame start at the decoder-link pins against the end of its slot's last
fronthaul frame, splits the time at the reader's start, the symbol's start, its hand-over to
the framer and the frame's last FIFO word, and prints the estimate's cycles, W, the read
period and the buffer fill. It adds eight scratch cases (`probe_a` to `probe_h`, with a
`ptrs_symbols` override of the model's PT-RS positions) and a unit testbench of `reader_phase`
alone (`scratch/tb_noise_latency.sv`). None of it is part of the project's tests.

Top level, 20 cases (12 of `tests/cases` and the 8 scratch cases), every case "0 failed". The
instrumentation grew in three runs, and the formula lines come from the last, which is the
patch (9 of the cases):

| Case | Slot kind | Frame 0, worst | Worst over j, less 0.906 j |
|---|---|---|---|
| probe_e (DM-RS 7 and 13, PT-RS 0 to 6 and 8 to 12, -24 dB) | PT-RS on 0 | 1.1023 T | 1.1023 T |
| probe_a (the same at 0 dB) | PT-RS on 0 | 1.0946 T | 1.0946 T |
| probe_b (DM-RS 7 and 13, PT-RS 0, 4, 5, 8, 10, clipping) | PT-RS on 0 | 1.0865 T | 1.0865 T |
| probe_h (DM-RS 0 and 13, clipping) | extra pass | 1.0912 T | 1.1141 T (frame 1) |
| noise_free | PT-RS on 0 | 1.0812 T | |
| short | PT-RS on 0 | 1.0722 T | |
| noise_no_ptrs | no PT-RS | 0.9255 T | 0.9255 T |
| dl_back_to_back | no PT-RS | 0.9009 T | |

```
tb_top: probe PT-RS on 0 (32 slots) frame 0 worst 1.1023 T + 0.906 j, ...
tb_top: probe component sums_final->noise done min 93.0 max 98.0 cycles
tb_top: probe component buffer fill min 1.0 max 126.0 cycles
tb_top: probe component read period min 818.0 max 884.0 cycles
tb_top: probe formula ptrs handoff - W - E min 91 max 91
tb_top: probe formula ptrs period - handoff min 664 max 665
tb_top: probe formula plain period - W min 790 max 790
```

Over all runs: end of the last fronthaul frame to its last RE in the ring 29.4 to 30.6 cycles,
last RE to `est_done` 58 to 73, `est_done` to the reader's start 2, W 28 to 31, the estimate
62 to 98 cycles after `sums_final` (93 to 98 at -24 dB, 86 to 92 in `noise_free`), the hand-over
of a symbol with 32 PT-RS REs W + E + 91 (W + E + 59 with 16), whole 791 cycles later (813 or
814 with a UCI bitmap), at the pins 4.9 to 5.9 cycles after that. At -24 dB the symbol buffer
filled (126 entries) and the read period reached 884 cycles, the period being the hand-over
plus 664 or 665 once the buffer is full. The widest interval of consecutive frames was 0.9647 T.

Unit, `reader_phase` alone on 400,000 random passes of few-LSB or far-apart operands and a
sweep of passes of equal REs: the estimate was valid up to 151 cycles after `sums_final`
(done at 149, with 43 shift, 6 post, 82 normalization and 17 division cycles). Passes of equal
REs, with and without a one-LSB change, were valid after 108 to 110 cycles at full scale and up
to 135 at one LSB, and passes of full-scale REs with a channel estimate of up to 4 times their
size (an ordinary reception gives about 16 times) after up to 132.

## Result

| Figure | Before | Now |
|---|---|---|
| estimate after its sums | 93 cycles (claimed) | 150 at most (counts of `reader_noise`), 98 seen at the top level |
| hand-over of a symbol with 32 PT-RS REs | 226 cycles with crossing | W + E + 91, at most 272 |
| read period | 904 at most | longer of W + 852 and W + E + 756, at most 937 (0.933 T) |
| frame j, slot with PT-RS | (1.1 + 0.906 j) T, +209 cycles after an extra pass | (1.23 + 0.933 j) T |
| frame j, slot without PT-RS | (1.1 + 0.906 j) T | (1.1 + 0.906 j) T |
| frames of consecutive symbols | 1.01 T | 1.08 T |
| smallest ring margin | 789 cycles | 853 cycles |
| last HARQ-ACK report after the slot | 167.6 us | 172.2 us |

## Not checked

No top-level case has an estimate over 98 cycles, so the read period over 904 cycles, the
0.933 T spacing and the bounds that rest on them were not seen at the top level; the unit run
reached 149 of the 150 cycles. The 31 cycles of the deframer, the 6 of the frame-count crossing
and the 815 of a frame with a UCI bitmap are measured, not derived, and the estimator's 100 cycles
are the budget's allowance (73 seen, against the 61 that the specification gives as the worst
of the estimator testbench). The top-level testbench does not check the frame start bound.
