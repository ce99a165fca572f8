# symbol_reader out of context

One carrier's `symbol_reader` (equalizer, PT-RS phase unit, symbol buffer, `cordic_angle` at 37
bits and `phase_table`) is synthesized and placed alone with `flow/ooc.sh` (Yosys 0.69 with
`-nowidelut`, nextpnr-ecp5 0.11.1) at 150 MHz, a third above the core clock. Every multiplier
is now a `mult_reg` with its operand and product registers in the DSP block. The unit takes
2,611 LUT sites and 1,785 flip-flops and meets 150 MHz on the four seeds run (153.99 MHz at
worst).

```
sh flow/ooc.sh symbol_reader N rtl/est/chan_est_pkg.sv rtl/common/cordic_angle.sv \
  rtl/common/phase_table.sv rtl/common/mult_reg.sv rtl/reader/reader_fifo.sv \
  rtl/reader/reader_equalizer.sv rtl/reader/reader_phase.sv rtl/reader/symbol_reader.sv \
  -v $(yosys-config --datdir)/ecp5/cells_bb.v
```

The script does not read the cell library, so the MULT18X18D of `mult_reg` is named on the
command line with `-v`, which `read_slang` takes as a library file.

## Noise estimate

### Release 1.0 figures

The growth of the noise estimate is measured against the unit at 6d05c79, the base of the
change, with the command above on seeds 1 and 2. These are the figures of a08913c below.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| TRELLIS_COMB (LUT sites) | 2,453 | 2,453 |
| TRELLIS_FF | 2,208 | 2,208 |
| DP16KD | 4 | 4 |
| MULT18X18D | 16 | 16 |
| Fmax clk | 169.23 MHz | 171.73 MHz |

A tenth of the unit is 245 LUT sites and 220 flip-flops, so the unit with the estimate may
take at most 2,698 LUT sites and 2,428 flip-flops, with 4 EBRs and 16 multipliers.

```
Info: 	        TRELLIS_COMB:    2453/  83640     2%
Info: Max frequency for clock 'clk': 169.23 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'clk': 171.73 MHz (PASS at 150.00 MHz)
```

### Estimate in the reader

The estimate is built as the specification gives it, with its exact sums and its CPE. The four
correlation multipliers take |H|^2 and 64 |z|^2 in the cycle after each PT-RS sample, through a
fabric select on one operand of each, and Gm^2, Gm Zm and |P'|^2 after the pass. The real and
imaginary sums each sit in an accumulator of two registers around one adder, which hold 8 P and
G (or 64 Z) in turn, so the common shift is a doubling of both until G or 64 Z reaches bit 40.
D and Gm^2 are normalized the same way in the real accumulator, and a non-restoring divider
forms the mantissa. Three attempts were run with the command above (the file list with
`rtl/reader/reader_noise.sv`).

| Attempt | LUT sites | FF | EBR | MULT | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| release 1.0 (6d05c79) | 2,453 | 2,208 | 4 | 16 | 169.23 MHz | 171.73 MHz |
| 1, plain serial form | 3,091 | 2,518 | 4 | 16 | 139.24 MHz (fail) | 140.41 MHz (fail) |
| 2, decisions from registers, 128-entry buffer (933371e) | 3,053 | 2,521 | 4 | 16 | 150.24 MHz | 156.67 MHz |
| 3, as 2 with the CORDIC taking Pr' and Pi' | 2,947 | 2,476 | 4 | 16 | 140.49 MHz (fail) | 152.88 MHz |

1. Every failing path of attempt 1 ran from a sum bit through the doubling decision into the
   42-bit operand select and the adder (`u_phase.u_noise.second_top ... CCU2C`). The reader
   testbench measured a read period of 907 cycles against 904, because the 96-entry buffer
   filled while the estimate was formed.
2. Each decision is now taken from the register that feeds the adder in the next cycle, and the
   symbol buffer has 128 entries, which its two EBRs address anyway. The read period is 892
   cycles at worst (882 with the channel estimator), and the buffer held 121 entries at most.
3. The CORDIC took the shifted Pr' and Pi' (22 bits, so that it never normalizes) instead of
   the 37-bit sums, the third cut of the budget. It saved 106 LUT sites and 45 flip-flops but
   failed seed 1 on a 6.03 ns path from the post-pass control through the divider's select. It
   also changes the CPE, so it was not kept.

```
Info: 	          TRELLIS_FF:    2521/  83640     3%
Info: 	        TRELLIS_COMB:    3053/  83640     3%
Info: Max frequency for clock 'clk': 150.24 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'clk': 156.67 MHz (PASS at 150.00 MHz)
```

The tenth (2,698 LUT sites and 2,428 flip-flops) is not met. The best figure is attempt 2, 600
LUT sites and 313 flip-flops above release 1.0. Most of it is the select in front of each
correlation multiplier (18 bits, two levels on the one that also forms Gm Zm), the operand
selects of the two accumulators (42 bits each) and the divider with its normalized operands.

SOURCEB_MODE B_C_DYNAMIC was tried on one MULT18X18D with registered A, B and C inputs and SOURCEB
from a flip-flop: nextpnr placed and routed it and ecppack packed it (`MULT18_5.SOURCEB_MODE
B_C_DYNAMIC` in the configuration). It was not used, because the netlist model of MULT18X18D in
`flow/netlist_cells.v` stops on a registered C input and on SOURCEB high, so the netlist smoke
test cannot run on such an image, and no document in the project states where the selection
sits against the B register.

Hold was not examined, and seeds 3 and 4 were not run.

### Logic depth of the estimate

In the whole image the estimate's control was the deepest core logic. `flow/logic_depth.py` put
80 endpoints a carrier in `u_noise` at 8.4 to 8.9 ns, where the worst core endpoint of release
1.0 was 7.78 ns. The doubling select of the real accumulator was decoded from the binary state
register and the normalization decisions (`residual_ready`, `residual_floor`, the count of 40,
`gain_done`) through four LUT levels before the operand select and the 42-bit carry chain. The
enables of the divider registers passed through the end of normalization and the sign of the
18-bit partial remainder.

The steps are now one-hot flags. The doubling selects of the shift rounds and of normalization,
the floor and the end of normalization are registered from `re_first`, which is the next cycle's
`re_second`. This holds because a gain turn is always followed by a residual turn, whose state
does not change in the gain turn. The quotient bit reaches no enable. The mantissa shifts in
every cycle of the division, and a leading zero is registered and steps the exponent and the bit
count a cycle late. The exponent steps on the registered doubling. Every port is unchanged cycle
for cycle.

| Figure | Before (caa48d2) | After |
|---|---|---|
| TRELLIS_COMB (LUT sites) | 3,053 | 3,064 |
| TRELLIS_FF | 2,521 | 2,524 |
| DP16KD, MULT18X18D | 4, 16 | 4, 16 |
| Fmax clk, seed 1 | 150.24 MHz | 169.23 MHz |
| Fmax clk, seed 2 | 156.67 MHz | 174.09 MHz |
| worst `u_noise` endpoint, estimate of the seed 1 netlist | 9.94 ns | 6.70 ns |
| `u_noise` endpoints above 7.5 ns, same netlist | 106 | 0 |
| worst `u_noise` endpoint, `flow/synth.ys` with the unit as top | 8.86 ns | 6.70 ns |
| `u_noise` endpoints above 7.5 ns, same netlist | 72 | 0 |

Before the change the critical path of both seeds lay in `u_noise` (6.66 and 6.38 ns, more than
half of it routing). It is now the reciprocal EBR output into the H R multiplier of the
equalizer on both seeds, as in release 1.0.

```
Info: Max frequency for clock 'clk': 169.23 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'clk': 174.09 MHz (PASS at 150.00 MHz)
Info:   clk-to-q  4.26  4.26 Source u_equalizer.recip5_DP16KD_DOB1.DOB0
Info:                          Sink u_equalizer.u_hr_recip.u_mult.B9
```

The reader's unit tests pass (`10 passed in 48.86s`), and so do the nine top-level noise cases
of `make -C tb noise-cases`, bit-exact with the model (`tb_top: 466 passed, 0 failed` on the
largest). The new assertions (one step at a time,
post stages only in POST, shift count at most 21, residual count at most 40) were each seen to
fire on a copy of the RTL with the matching fault. The port equivalence was checked by running
the unit against the previous RTL in lockstep on random passes, abandoned estimates and resets
(4 seeds, 30 million cycles, 13,410 words and 121,365 floors, no differing cycle). That
testbench needs the previous RTL, so it is not kept.

The unit stays above the tenth (2,698 LUT sites and 2,428 flip-flops). The whole image was not
placed again with this change, and hold was not examined.

### Head fields registered, 1c31b5b

The reader now registers what it derives from the slot queue head's PT-RS fields, and the
head's mask ahead of the first-symbol encoder (`runs/pnr/README.md`, logic depth of the noise
estimate). The command above on seeds 1 and 2 at 1c31b5b gives the unit of release 1.1.

| Figure | Release 1.0 (6d05c79) | 1c31b5b | Growth | Limit |
|---|---|---|---|---|
| TRELLIS_COMB (LUT sites) | 2,453 | 3,053 | 600 (24.5%) | 245 |
| TRELLIS_FF | 2,208 | 2,547 | 339 (15.4%) | 220 |
| DP16KD, MULT18X18D | 4, 16 | 4, 16 | 0 | 0 |
| Fmax clk, seeds 1 and 2 | 169.23, 171.73 MHz | 171.35, 173.94 MHz | | 150 MHz |

The 26 flip-flops over the previous step hold the head's fields. Hold was not examined.

### Fourth attempt, c2505ef, not in the image

Four exact cuts in `reader_noise` and `reader_phase`, none of which changes the CPE: the
imaginary ring and its term leave out the three low bits of 8 Pi and 64 Z, which are always zero
(39 and 34 bits instead of 42); the divider adds the divisor inverted by the remainder's sign with
the sign as carry-in, one adder instead of a sum, a difference and a select; the division ends
when the mantissa's leading one reaches bit 14, without the 4-bit count; and the phase unit takes
the noise word from the exponent and mantissa registers instead of a 24-bit copy.

| Figure | 1c31b5b | c2505ef | Limit |
|---|---|---|---|
| TRELLIS_COMB (LUT sites) | 3,053 | 3,038 | 2,698 |
| TRELLIS_FF | 2,547 | 2,511 | 2,428 |
| DP16KD, MULT18X18D | 4, 16 | 4, 16 | 4, 16 |
| Fmax clk, seeds 1 to 4 | 171.35, 173.94, 173.94, 169.03 MHz | 162.23, 169.23, 173.94, 163.27 MHz | 150 MHz |

The worst path of both is the reciprocal EBR into the H R multiplier, outside the estimate.
A lockstep testbench ran the previous RTL beside the new one and compared every output every
cycle: `symbol_reader` on six seeds of 10 million cycles (55 to 62 resets, about 11,750 symbol
starts and 4,000 to 4,200 estimates each) and `reader_phase` on six seeds of 20 million cycles,
with estimates abandoned in flight. No output differed, and both benches failed on planted
differences (an unsigned part-select of the imaginary term, the division ended on bit 13). The
bench needs the previous RTL and is not kept. `make lint`, the reader unit tests ("10 passed")
and every top-level case ("cases: 51 passed, 0 failed") passed on it.

The cut is 15 LUT sites and 36 flip-flops against a gap of 355 and 119, so the tenth is still
missed, and closing it would take another form of the estimate. The accumulator selects are
already one LUT per bit, and the multiplier selects are needed because each multiplier turns
from a cross product to a square in the next cycle. The whole image with this RTL was placed
on eight seeds of two floorplans before the reset inverters were merged, and none met every
clock on seed 1 (`runs/pnr/README.md`). The closing runs of 36ea9a8 keep the RTL of 213bab4, so c2505ef is
kept in the history and not merged; the figures of 1c31b5b above stand.

### 14-bit z(k), 975a7ed

The head widens z(k) and its carry-save sum to 14 bits (RTL of 2abad89). The command above
on seeds 1 and 2 at 975a7ed:

| Figure | Release 1.0 (6d05c79) | 1c31b5b | 975a7ed | Growth over 1.0 | Limit |
|---|---|---|---|---|---|
| TRELLIS_COMB (LUT sites) | 2,453 | 3,053 | 3,077 | 624 (25.4%) | 245 |
| TRELLIS_FF | 2,208 | 2,547 | 2,549 | 341 (15.4%) | 220 |
| DP16KD, MULT18X18D | 4, 16 | 4, 16 | 4, 16 | 0 | 0 |
| Fmax clk, seeds 1 and 2 | 169.23, 171.73 MHz | 171.35, 173.94 MHz | 172.71, 169.23 MHz | | 150 MHz |

```
Info: 	          TRELLIS_FF:    2549/  83640     3%
Info: 	        TRELLIS_COMB:    3077/  83640     3%
Info: Max frequency for clock 'clk': 172.71 MHz (PASS at 150.00 MHz)
```

The wider z(k) costs 24 LUT sites and 2 flip-flops. Hold was not examined.

## DSP registers

The routed full image had a core path from a fabric register through 5.1 ns of routing into an
unregistered MULT18X18D and 5.2 ns back. Yosys infers the multiplier with none of its
registers, so the fabric operand and product registers only stood in for them. The 16 products
are now `mult_reg` instances. Each one's operands are the D inputs of the old operand registers
and its output is the old product register, so the latency (14 cycles in the equalizer) and
the port timing are unchanged. The netlist has `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and
`REG_OUTPUT_CLK` at `CLK0` on all 16 MULT18X18D (checked in the JSON of all four seeds).

| Multipliers | Operands into the DSP input registers |
|---|---|
| derotation (4) and abs(H)^2 (2) | `in_y`, `rot_cos`, `rot_sin` and `in_h` by wiring |
| H R and H (-R) (2) | `hr5`, `hi5` and the reciprocal EBR output |
| q products (4) | `yr7`, `yq7` and the floor shift of the H R product by s1 |
| PT-RS correlation (4) | z(k) from the reference signs and `sample_h` |

The operand copies that steps 8 and 10 below had added for the second multiplier of each pair
are gone with the fabric operand registers, because each DSP block has input registers of its
own. `hr0` and `hi0` stay for the H pipeline.

In the first run the reciprocal R still passed through its select (1024 for entry 0) between
the EBR and the DSP: 4.10 ns of EBR clock-to-out, one LUT and 1.42 ns of routing from EBR row 22
to DSP row 10 (6.53 ns on seed 1, 6.43 ns on seed 2). Entry 0 holds 0 in its low nine bits, so
bits 10 and 9 of R now come from two flip-flops loaded with the EBR read (`recip_top5`,
`recip_normal5`), and the EBR output reaches the multiplier by wiring alone.

`mult_reg` first tied the cascade inputs SRIA and SRIB to 0. Routing then failed on both units
(`Failed to find a route for arc 695 of net $PACKER_GND_NET`), because those pins have no route
from the fabric. They are now left open. The constant C inputs stay tied, as in Yosys' own
mapping.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 2,618 | 2,611 |
| TRELLIS_FF | 2,687 | 1,785 |
| DP16KD | 4 | 4 |
| MULT18X18D | 16 | 16 |
| Fmax clk, seed 1 | 165.15 MHz | 171.88 MHz |
| Fmax clk, seed 2 | 161.03 MHz | 153.99 MHz |
| Fmax clk, seeds 3 and 4 | not run | 158.43, 159.62 MHz |
| R select in front of the DSP, seeds 1 and 2 | | 153.02, 155.62 MHz |

"Before" is the committed RTL (0f4d46d) run again with the same script and seeds.

| Run | Worst path | Delay |
|---|---|---|
| before, seed 1 | `qi10` through the fit test to `fits_i11` | 6.05 ns |
| before, seed 2 | `qr10` through the fit test to `fits_r11` | 6.21 ns |
| after, seed 1 | H R product register through the s1 shift into a q multiplier | 5.82 ns |
| after, seed 2 | the same path, H R in DSP row 34 and the q products in row 10 | 6.49 ns |
| after, seed 3 | the same path from H (-R) | 6.31 ns |
| after, seed 4 | reciprocal EBR output into the H (-R) multiplier | 6.26 ns |

```
Info:   clk-to-q  0.58  0.58 Source u_equalizer.u_hr_recip.u_mult.P20
Info:    routing  1.74  2.32 Net u_equalizer.hr_recip7[20] (63,34) -> (63,17)
Info:    routing  1.27  6.45 Net u_equalizer.pr_wide[9] (67,13) -> (70,10)
Info:      setup  0.04  6.49 Source u_equalizer.u_yr_pr.u_mult.B9
Info: Max frequency for clock 'clk': 153.99 MHz (PASS at 150.00 MHz)
```

The floor shift is four levels of LUTs between two DSP blocks, so it depends on the placer
keeping both pairs in one DSP row. If it fails on another seed, the shift can take a register
stage of its own at the cost of one cycle of equalizer latency. That was not done.

The outputs stay bit-exact. All 9 unit tests of `tb/unit/reader/test_symbol_reader.py` pass
(`9 passed in 76.49s`), among them the 20,090 equalizer corner cases, full rate, reset in
mid-slot, H_LATENCY 4 and the run with the channel estimator. Hold was not examined. Seeds 3
and 4 were run after the change only.

## Tables and buffers out of LUTs

### Result

"Before" is the RTL of commit cf311b9 (these files are as at a9cc0ff), run again with the same
script.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB (LUT sites, a CCU2C counts two) | 4,537 | 2,618 |
| TRELLIS_FF | 2,630 | 2,687 |
| TRELLIS_RAMW (LUT RAM blocks) | 102 | 0 |
| DP16KD | 1 | 4 |
| MULT18X18D | 16 | 16 |
| Fmax clk, seeds 1 and 2 | 135.23, 135.87 MHz (fail) | 165.15, 161.03 MHz |
| Fmax clk, seeds 3 and 4 | not run | 151.98, 168.07 MHz |

```
Info:               DP16KD:       4/    208     1%
Info:           MULT18X18D:      16/    156    10%
Info:           TRELLIS_FF:    2687/  83640     3%
Info:         TRELLIS_COMB:    2618/  83640     3%
Info:         TRELLIS_RAMW:       0/  10455     0%
Info: Max frequency for clock 'clk': 165.15 MHz (PASS at 150.00 MHz)
```

Per module, in Yosys LUT4 plus two per CCU2C with `--best-effort-hierarchy` and
`synth_ecp5 -noflatten`:

| Module | Before | After |
|---|---|---|
| `cordic_angle` (37 bits) | 815 | 572 |
| `phase_table` | 439 | 13 and one EBR |
| `reader_equalizer` | 1,269 | 1,017 |
| `reader_fifo` (symbol buffer) | 304 and 102 LUT RAM blocks | 30 and two EBRs |
| `reader_phase` | 396 | 322 |
| `symbol_reader` | 595 | 547 |

The four EBRs hold the reciprocal table, the sine table and the symbol buffer (two EBRs of
512 x 36 for the 65-bit entries, of which 128 are addressed).

### Steps

| Step | Change | COMB | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| 0 | before | 4,537 | 2,630 | 1 | 135.23 | 135.87 |
| 1 | sine table and symbol buffer in EBR, leading zeros as a tree | 3,229 | 2,606 | 4 | 171.97 | 153.05 |
| 2 | shift counts read from a table indexed by the leading zeros | 3,223 | 2,606 | 4 | 164.42 | 168.35 |
| 3 | equalizer output from 13 bits and a fit flag | 3,120 | 2,552 | 4 | 145.67 | 155.40 |
| 4 | CORDIC with one shifter and one adder | 2,849 | 2,481 | 4 | 156.74 | 158.23 |
| 5 | counts by one-hot symbol select, CORDIC selects registered | 2,812 | 2,505 | 4 | 154.06 | 149.59 |
| 6 | request tags reduced a cycle early | 2,813 | 2,507 | 4 | 164.37 | not run |
| 7 | derotation rounding from bit 13 | 2,735 | 2,507 | 4 | 158.83 | 147.49 |
| 8 | multiplier operands registered once per multiplier | 2,732 | 2,625 | 4 | 162.79 | 163.29 |
| 9 | PT-RS correlation sums cleared by the synchronous reset | 2,672 | 2,625 | 4 | 152.25 | 141.10 |
| 10 | operand copies in the PT-RS correlation, saturation by two compares | 2,618 | 2,687 | 4 | 165.15 | 161.03 |

1. The 96-entry symbol buffer was 102 LUT RAM blocks with a 6:1 read multiplexer on 65 bits. It
   is now two EBRs. The EBR output is a stage of its own ahead of the head register, so the pop
   decision drives only enables and the EBR clock-to-out ends at a register. An entry pushed
   into the empty buffer reaches the head one cycle later than before. The room rule in the
   reader is unchanged (94 entries). `phase_table` is the one of the estimator record. The
   leading-zero count of the 36-bit den was a priority chain of 12 LUTs, the critical path of
   both seeds before, and is now a tree of halves.
2. The table of s1 and t over the leading zeros was a chain of compares, which became the next
   critical path. It is now a constant table indexed by the count.
3. The output stage shifted all 36 bits of {q, 0000} by t and compared the result with the
   clamp limits. Only the low 13 bits are now shifted, and whether the shifted value fits 13
   bits is taken from the highest bit of q that differs from its sign (q fits 9 + t bits). The
   rounding then saturates to -2047 and 2047, which gives the same result as the clamp to
   -4095 and 4094 followed by the rounding.
4. `cordic_angle` as in the estimator record.
5. The symbol's N and M counts came from a 14:1 multiplexer on 20 bits. They now come from an
   and-or with a one-hot symbol register. 768 times the ring position is 3 p shifted by 8.
6. The or of 17 request tags that ends a symbol fed the symbol state enables in the same cycle,
   the critical path of seed 2 at step 5. It is now registered from the stages that shift into
   place.
7. The rounding 2^13 of the derotation was a third adder operand. It is now an increment from
   bit 13, and the sums are 27 bits wide.
8. At steps 3 and 7 one seed failed on a multiplier path: an operand register shared by two
   multipliers, 1.6 ns of routing into the MULT18X18D, 3.07 ns in it and 1.8 ns out (6.78 ns).
   The derotation and q products now have a copy of their operand registers for the second
   multiplier of each pair. The copies carry a reset so that Yosys does not merge them. This
   costs 118 flip-flops and no LUTs. Step 8 met 150 MHz on seeds 1 to 4 (162.79, 163.29,
   158.25 and 161.42 MHz).
9. The 37-bit PT-RS correlation sums had an asynchronous reset, so their clear at each CPE
   request was a multiplexer in front of the registers. Each CPE request clears them before
   any sample arrives, so they need no reset, and the clear now uses the synchronous reset.
10. After step 9, seed 2 failed at 141.10 MHz on a PT-RS correlation multiplier whose operand
   register fed two multipliers (1.75 ns in, 1.88 ns out), so those operands are copied as in
   step 8 (62 flip-flops). The output saturation of step 3 was reduced at the same time: of the
   values that fit 13 bits, only 4095 and -4096 round beyond 2047, so two compares replace the
   range checks after the increment. All 8,192 values of v were compared with the clamp of the
   model's order of operations in Python.

With step 10 seeds 3 and 4 reached 151.98 and 168.07 MHz. The worst path is the fit flag of
step 3 (6.05 and 6.21 ns) on seeds 1 and 2, a derotation multiplier (6.58 ns) on seed 3 and
the H R multiplier (5.95 ns) on seed 4.

The outputs are bit-exact. Apart from the buffer latency, the only change at the ports is that
`ref_m` is presented one cycle earlier, because the estimator answers it in two cycles. The
unit tests (`tb/unit/reader/test_symbol_reader.py`, 9 tests) pass: lint, the equalizer corner
cases (20,090), bit-exact at full rate (read period at most 891 cycles, and 882 with the
estimator as recorded before), behind the decoder link, reset in mid-slot, fast estimator,
H_LATENCY 4, with the channel estimator, and the corrupted expectation that must be caught. Six
further sets of 65,090 equalizer cases (seeds 5 to 10) were run with the equalizer testbench. A
copy of the equalizer with the fit compare off by one (`<=` for `<`) gave 2,144 errors in
20,090 cases.

### Not checked

History: the multipliers have since been instantiated through `mult_reg` with their DSP registers.

Hold was not examined. The band-crossing paths between the DSP and EBR rows are timed only in
the full image. Step 6 was run on seed 1 only. The multiplier paths stay close to the limit
(6.58 ns on seed 3), because the inferred MULT18X18D uses neither its input nor its output
registers, so other seeds may fall below 150 MHz.

## Earlier record

The unit was timed alone at 150 MHz, a third above the core clock, as one carrier's full-size
`symbol_reader` with its equalizer, PT-RS phase unit, 96-entry symbol buffer and the shared
`cordic_angle` and `phase_table`, with `H_LATENCY` taken from the channel estimator (16 cycles).
Yosys 0.69 synthesized it and nextpnr-ecp5 placed and routed it from the checkout root.

```
yosys -p "read_slang --single-unit -Irtl/common rtl/est/chan_est_pkg.sv rtl/common/cordic_angle.sv \
  rtl/common/phase_table.sv rtl/reader/reader_fifo.sv rtl/reader/reader_equalizer.sv \
  rtl/reader/reader_phase.sv rtl/reader/symbol_reader.sv; \
  synth_ecp5 -top symbol_reader -json build/reader/ooc/symbol_reader.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 150 --seed 1 \
  --json build/reader/ooc/symbol_reader.json
```

### Result

| Seed | LUT (TRELLIS_COMB) | FF | EBR | MULT18X18D | Fmax | At 150 MHz |
|---|---|---|---|---|---|---|
| 1 | 4,612 | 2,626 | 1 | 16 | 168.1 MHz | meets |
| 2 | 4,612 | 2,626 | 1 | 16 | 162.4 MHz | meets |

```
Info:               DP16KD:       1/    208     0%
Info:           MULT18X18D:      16/    156    10%
Info:           TRELLIS_FF:    2626/  83640     3%
Info:         TRELLIS_COMB:    4612/  83640     5%
Info:         TRELLIS_RAMW:     102/  10455     0%
Info: Max frequency for clock 'clk': 168.12 MHz (PASS at 150.00 MHz)
```

The unit's budget is 1,800 LUTs for the PT-RS phase estimator and derotator and 2,200 for the
equalizer, 4,000 in all, and the unit is 15% above it. The shared CORDIC and phase table account
for about 1,280 of the 4,612 (995 LUT4 and 142 carry cells synthesized alone). With both replaced
by registered stand-ins of the same ports, in the build folder only, the reader's own logic takes
3,335 LUTs and 2,374 FFs and reaches 170.2 MHz on seed 1. Of that, the 96-entry buffer of 65-bit
entries takes 102 distributed RAM blocks, about 410 LUTs. It is sized by the time from the last
PT-RS request to the symbol's rotation, 70 to 71 cycles in simulation (16 of estimator latency,
about 50 in the CORDIC), during which the symbol's REs are read ahead.

The one EBR holds the reciprocal table. The 16 multipliers are 4 for the PT-RS correlation, 4 for
the derotation, 2 for |H|^2, 2 for H R and 4 for y' p, all within 18 x 18 with registered inputs
and outputs in fabric.

### Critical path

| Seed | Path | Delay |
|---|---|---|
| 1 | `hr0` through the Hr squared multiplier to `hr_sq1` | 5.95 ns, 3.46 ns of it logic |
| 2 | reciprocal EBR output (clock-to-out 4.10 ns) to `recip6` | 6.16 ns |

Both are single-stage paths with registers at each end, so the next step would be the DSP and EBR
output registers, which the inferred flow does not use.

### Runs that failed

Earlier runs failed at 150 MHz. Each was followed by the change in the last column.

| Run | Fmax | Critical path | Change |
|---|---|---|---|
| equalizer alone | 142.4 MHz | leading-zero count through two chained subtractions to the shift counts s1 and t | s1 and t looked up from the leading-zero count in a constant table |
| equalizer alone | 157.3 MHz | negation of Hi R after the multiplier, before the floor shift | -R fed to the multiplier instead |
| unit, CORDIC stubbed | 155.6 MHz | EBR clock-to-out through the negation of R | each table entry holds the low 9 bits of R and of 1024 - R, so R and -R are wired from the EBR output |
| unit, seed 1 | 115.0 MHz | buffer pop through the buffer's occupancy adder, routed across the die | pointers with a lap bit, and a registered room flag on the issue side |
| unit, seed 1 | 134.7 MHz | `cordic_angle` rotation step, barrel shift by the step count into the 24-bit adder | the shared module now registers the shifted operands and takes two cycles a step |
| unit, CORDIC stubbed, seed 2 | 148.7 MHz | buffer push decision into the LUT RAM write enables | buffer writes registered once, entry selected by registered state |

The two-cycle CORDIC step lengthened the PT-RS phase to 70 cycles, so the 64-entry buffer filled
and stalled the reads for 11 cycles on every PT-RS symbol (900 cycles a symbol against 889). The
buffer was deepened to 96 entries, which removed the stall.

### Not checked

The band-crossing paths between the DSP and EBR rows are timed only in the full image, and hold
was not examined here. Only seeds 1 and 2 were run.

## Logic depth pass, cd7d7b3

The reader was rewritten for logic depth (the ring word read a stage earlier and registered before arithmetic, z(k) registered before the PT-RS multipliers, the equalizer's normalization in three registered steps with a 512 x 20 reciprocal table, one-hot control; equalizer 15 cycles). Alone at 150 MHz, seed 1: 174.6 MHz (171.9 before), 2,516 LUT sites (2,611 before), 2,187 flip-flops; no endpoint of the reader's own files above 7.6 ns in the estimate. The limit alone is the reciprocal EBR's output into the H.R multiplier's input register.

## a08913c: CORDIC shifter source

With the CORDIC's shifter reading a copy of its adder's output,
`symbol_reader` alone at 150 MHz (same command) takes 2,453 LUT sites and
2,208 flip-flops and reaches 169.23 MHz on seed 1 and 171.73 MHz on seed 2.
