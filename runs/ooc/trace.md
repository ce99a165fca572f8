# trace_capture out of context

`trace_capture` (the 4,096-word trace buffer, its capture control and the
trace frame offer) was synthesized and placed and routed alone with
`sh flow/ooc.sh trace_capture SEED rtl/host/trace_capture.sv`, which runs
`synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 150`. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used.
The runs read only `rtl/host/trace_capture.sv`, which was not yet committed
when they were made.

## Result

All three seeds meet 150 MHz on one netlist.

| Seed | LUT (TRELLIS_COMB) | FF | EBR | Fmax | At 150 MHz |
|---|---|---|---|---|---|
| 1 | 464 | 323 | 8 | 174.5 MHz | meets |
| 2 | 464 | 323 | 8 | 173.2 MHz | meets |
| 3 | 464 | 323 | 8 | 188.9 MHz | meets |

```
Info: 	              DP16KD:       8/    208     3%
Info: 	          TRELLIS_FF:     323/  83640     0%
Info: 	        TRELLIS_COMB:     464/  83640     0%
Info: Max frequency for clock 'clk': 174.49 MHz (PASS at 150.00 MHz)
```

Yosys counts 320 LUT4, 53 CCU2C and 8 DP16KD. Each bank of 2,048 words of
32 bits takes four DP16KD in the 2048 x 9 shape with the block's own read
register (`REGMODE_B` NOREG), so a byte is read one cycle after its index.
On all three seeds the worst path runs from the registered tap word count
through the end-of-capture compare of the remaining length into the clock
enables of the read-out registers (5.29 to 5.77 ns).

## Fixes on the way

| Version | Seed 1 | Seed 2 | Seed 3 | Critical path | Fix |
|---|---|---|---|---|---|
| tap used straight from the ports | 170.9 MHz | not run | not run | input paths not timed | tap registered in the module, so that its route from the host port ends at a register here |
| tap registered | 164.2 MHz | 158.7 MHz | 165.9 MHz | start slot compare into the EBR write enable | none needed then |
| start slot rule for soft bits (any symbol) | 173.0 MHz | 167.9 MHz | 149.3 MHz | settle count and point compare into the EBR write enable, 1.9 ns of route to the EBR | slot compare made ahead of the tap register, buffer write enable, address and data registered before the EBRs |

The first version was timed on one seed only. The input ports of an
out-of-context run carry no timing, so its paths from the tap inputs were
not seen at all. The third version failed by 0.7 MHz on seed 3 because the
write enable was decided from the settle count, the point, the slot compare
and the remaining length in the cycle of the write.

## Not checked

History: the host port has since registered the trace tap and the frame byte (runs/ooc/host_port.md).

The port paths are not timed here. `frame_index` reaches the EBR read
address through a 7-bit decrement, and `frame_byte` leaves the EBR output
through the header and byte multiplexer without a register, because the
frame offer has the one-cycle latency of a UCI report. The host port must
register `frame_byte` at once, and both paths must be read from the full
image's report, as must the route from the host port's tap register into
this module. Hold was not examined.

## Output register

The EBR output fed the header and byte select and, in the host port, the stream register without a register of its own (4.26 ns clock to output), which limited the host port's core clock to 120.5 MHz out of context (`runs/ooc/host_port.md`). Both banks' outputs are now registered right after the EBRs, and the header fields from a registered index, so `frame_byte` comes two cycles after `frame_index`. Yosys keeps the register in the fabric (`REGMODE_B` NOREG). The runs used the command above with the build folder changed, on the working tree after 087a11a.

| Seed | LUT (TRELLIS_COMB) | FF | EBR | Fmax | At 150 MHz |
|---|---|---|---|---|---|
| 1 | 467 | 398 | 8 | 196.8 MHz | meets |
| 2 | 467 | 398 | 8 | 190.4 MHz | meets |

```
Info:   clk-to-q  0.40  0.40 Source tap_words_q_..._TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.25 Source words_captured_TRELLIS_FF_Q_5.DI
Info: 2.02 ns logic, 3.23 ns routing
Info: Max frequency for clock 'clk': 190.37 MHz (PASS at 150.00 MHz)
```

The trace testbench (`sh tb/unit/trace/run.sh`) reads bytes two cycles after the index and gives `tb_trace: 404 passed, 0 failed`. The unchanged module (one cycle) run against it gives `tb_trace: 143 passed, 255 failed`. Seed 3 was not run.
