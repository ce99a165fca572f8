# Channel estimator, out-of-context timing

`chan_est` of one carrier is synthesized and placed alone with `flow/ooc.sh` (Yosys 0.69 with
`-nowidelut`, nextpnr-ecp5 0.11.1) at 150 MHz, a third above the 112.5 MHz core clock. Every
multiplier is now a `mult_reg` with its operand and product registers in the DSP block. The unit
takes 2,808 LUT sites and 2,098 flip-flops and meets 150 MHz on both seeds run (163.72 and
167.50 MHz).

```
sh flow/ooc.sh chan_est N rtl/est/chan_est_pkg.sv rtl/common/cordic_angle.sv \
  rtl/common/phase_table.sv rtl/common/mult_reg.sv rtl/est/est_bank.sv rtl/est/est_write.sv \
  rtl/est/est_read.sv rtl/est/chan_est.sv -v $(yosys-config --datdir)/ecp5/cells_bb.v
```

The script does not read the cell library, so the MULT18X18D of `mult_reg` is named on the
command line with `-v`, which `read_slang` takes as a library file.

## DSP registers

Yosys infers the MULT18X18D with none of its registers, and in the routed full image a path
through an unregistered multiplier 44 columns from its fabric registers took 13.75 ns. The
eight products of the unit are now `mult_reg` instances. Each one's operands are the D inputs of
the old operand registers and its output is the old product register, so the latency and the
port timing are unchanged. The netlist has `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and
`REG_OUTPUT_CLK` at `CLK0` on all 8 MULT18X18D (checked in the JSON of both seeds).

| Multipliers | Operands into the DSP input registers |
|---|---|
| time interpolation in `est_read` (4) | the W_a or W_b select and the estimate select (registered store output, or the sines) |
| DM-RS phase correlation in `est_write` (4) | `read_e` from the correlation queue, and `corr_rd_data` straight from bank 0 |

`mult_reg` first tied the cascade inputs SRIA and SRIB to 0. Routing then failed
(`Failed to find a route for arc 122 of net $PACKER_GND_NET`), because those pins have no route
from the fabric. They are now left open, and the unit routes.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 2,818 | 2,808 |
| TRELLIS_FF | 2,474 | 2,098 |
| TRELLIS_RAMW | 33 | 33 |
| DP16KD | 6 | 6 |
| MULT18X18D | 8 | 8 |
| Fmax clk, seed 1 | 165.37 MHz | 163.72 MHz |
| Fmax clk, seed 2 | 154.68 MHz | 167.50 MHz |

"Before" is the committed RTL (0f4d46d) run again with the same script and seeds.

| Run | Worst path | Delay |
|---|---|---|
| before, seed 1 | request run compare to the group queue enables | 6.05 ns |
| before, seed 2 | the same path | 6.47 ns |
| after, seed 1 | bank 0 EBR output into a correlation multiplier | 6.11 ns |
| after, seed 2 | the same path | 5.97 ns |

```
Info:   clk-to-q  4.26  4.26 Source g_bank[0].u_bank.memory.0.0.DOB10
Info:    routing  1.80  6.07 Net store_rdata[136] (44,22) -> (49,10)
Info:      setup  0.04  6.11 Source u_write.u_product_rr.u_mult.B10
Info: Max frequency for clock 'clk': 163.72 MHz (PASS at 150.00 MHz)
```

The bank 0 output had gone to fabric operand registers and now goes to the DSP input registers
of the correlation, from EBR row 22 to DSP row 10. The EBR output register is still not
inferred, so this path carries the 4.26 ns clock-to-out. In the full image it has a whole core
cycle, but it is the path to watch where the estimator's EBRs and multipliers sit in different
rows.

The outputs stay bit-exact. `tb/unit/est/run.sh` passes: 9,216 request patterns, 69,536 CORDIC
and phase cases and three runs of `tb_chan_est` (96,435 H values each), with est_done at most
58 cycles after the last DM-RS RE and sym_ready at most 31 cycles after sym_start, as before.
The symbol reader's test with the estimator passes too. Hold was not examined, and only seeds 1
and 2 were run.

## Tables and buffers out of LUTs

### Result

"Before" is the RTL of commit cf311b9 (these files are as at a9cc0ff), run again with the same
script. The LUT RAM figure counts TRELLIS_RAMW, one per 16 x 4 block, and each block also takes
about six LUT sites of TRELLIS_COMB.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB (LUT sites, a CCU2C counts two) | 4,101 | 2,818 |
| TRELLIS_FF | 2,586 | 2,474 |
| TRELLIS_RAMW | 57 | 33 |
| DP16KD | 4 | 6 |
| MULT18X18D | 8 | 8 |
| Fmax clk, seed 1 | 158.91 MHz | 165.37 MHz |
| Fmax clk, seed 2 | 155.50 MHz | 154.68 MHz |

```
Info:               DP16KD:       6/    208     2%
Info:           MULT18X18D:       8/    156     5%
Info:           TRELLIS_FF:    2474/  83640     2%
Info:         TRELLIS_COMB:    2818/  83640     3%
Info:         TRELLIS_RAMW:      33/  10455     0%
Info: Max frequency for clock 'clk': 165.37 MHz (PASS at 150.00 MHz)
```

Per module, in Yosys LUT4 plus two per CCU2C with `--best-effort-hierarchy` and
`synth_ecp5 -noflatten`:

| Module | Before | After |
|---|---|---|
| `cordic_angle` (40 bits) | 859 | 586 |
| `phase_table` | 439 | 13 and one EBR |
| `est_read` | 1,570 and 44 LUT RAM blocks | 1,219, 20 LUT RAM blocks and one EBR |
| `est_write` | 705 and 13 LUT RAM blocks | 627 and 13 LUT RAM blocks |
| `chan_est` | 11 | 20 |

### Steps

| Step | Change | COMB | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| 0 | before | 4,101 | 2,586 | 4 | 158.91 | 155.50 |
| 1 | sine table and reference bits in EBR | 3,397 | 2,562 | 6 | 164.77 | 168.32 |
| 2 | CORDIC with one shifter and one adder | 3,097 | 2,491 | 6 | 149.86 | 151.68 |
| 3 | CORDIC selects registered a cycle ahead | 3,122 | 2,502 | 6 | 158.76 | 157.21 |
| 4 | E_b read from the store in the odd cycle | 2,888 | 2,475 | 6 | 160.67 | not run |
| 5 | rounding constants added without carry chains | 2,887 | 2,475 | 6 | 168.92 | 163.21 |
| 6 | correlation sums cleared by the synchronous reset | 2,818 | 2,474 | 6 | 165.37 | 154.68 |

1. `phase_table` held the quarter-wave sine as LUT logic, with a fold of the index and a
   negation of the value (439 LUTs). It now reads the full 1,024-entry SIN table from one EBR,
   cosine on one port and sine on the other, and keeps its five-cycle latency.
2. The reference bits of DM-RS index 0 (both parities) were 24 LUT RAM blocks with a read
   multiplexer. They are now one EBR of 512 x 4, addressed by parity and group. The EBR read is
   registered, so `ref_bits` follows `ref_m` by two cycles instead of one, and the symbol reader
   presents `ref_m` one cycle earlier. No port changed.
3. `cordic_angle` used two barrel shifters and two adders for the x and y updates and two
   negators for the start vector. One shifter and one adder now serve both: in rotation cycle t
   the shifter forms x or y shifted right by t / 2, and the adder uses it in the next cycle, so
   two chains of dependent steps interleave and a step still takes two cycles. The start values
   are formed as 0 plus or minus the shifted input by the same adder. The magnitude test of the
   normalization takes only the bits above bit 20 of the absolute values, with the +1 of the
   negation entering only when the low 20 bits are zero. The latency is unchanged (57 cycles at
   most), and the selects are registered a cycle ahead (step 3), because at step 2 the control
   decode in front of the adder limited seed 1 to 149.86 MHz.
4. The time interpolation needs E_a and E_b of the same group in consecutive cycles. Both were
   selected from the four registered bank outputs in one cycle, with E_b held for the next. The
   store is now read again with the same address in the odd cycle after an interpolation read,
   so E_b comes from the bank outputs a cycle later through the same 4:1 selection. Bank 0 may
   hold a correlation read in that cycle, but it is E_b only where W_b is 0. The sines are kept
   negated, which saves one negator.
5. The rounding constant of the time interpolation is added from bit 13 up, and 4 H(g) + 2 is
   formed by wiring. Yosys had already reduced most of this, so the step saved one LUT.
6. The 40-bit correlation sums started each symbol through a multiplexer in front of the adder
   (term or sum plus term). They are now cleared in the cycle before the first term, while it
   is still a product, which the flip-flops' synchronous reset does. Terms come at most every
   second cycle, because the correlation queue drains on odd cycles, so no term is added in the
   cycle of the clear, and the angle unit takes the previous sums in that same cycle. An
   assertion in `est_write` checks that no term meets a clear. The worst path of seed 2 is now
   the request run compare into the group queue enables (6.47 ns), which the earlier record
   also found.

The outputs are bit-exact and the port timing is unchanged except for `ref_bits`. The unit
testbench (`tb/unit/est/run.sh`) passes: 9,216 request patterns of the scheduling model, 4,000
CORDIC cases and all 65,536 phase angles, and three runs of `tb_chan_est` (96,435 H values each),
with est_done at most 58 cycles after the last DM-RS RE and sym_ready at most 31 cycles after
sym_start, as before. A further 80,000 CORDIC cases (10 seeds at 40 and at 37 bits, with every
power-of-two magnitude from 2^20 up) were run with a copy of `tb_cordic_phase` in the build
folder. The symbol reader's tests with the estimator and the top-level short case pass.

Two checks were seen to fail on a bad input: `tb_chan_est` with the old one-cycle wait for
`ref_bits` reported mismatches from m = 2, and a copy of `chan_est` without the held odd-cycle
address gave 20 mismatches of the nearest-group estimates.

### Not checked

Only seeds 1 and 2 were run, and step 4 only on seed 1. Hold was not examined. The band-crossing
paths between the DSP and EBR rows are timed only in the full image.

## Earlier record

`chan_est` was synthesized alone with Yosys 0.69 and placed and routed alone with nextpnr-ecp5
0.11.1 on the LFE5U-85F, speed grade 8, CABGA554, at 150 MHz, a third above the 112.5 MHz core
clock. The unit meets 150 MHz with 168.3 MHz on the default seed. Its logic is 29% above the
3,200 LUTs of the estimate.

```
yosys -p "read_slang --single-unit -D SYNTHESIS -Irtl/common rtl/est/chan_est_pkg.sv \
  rtl/common/cordic_angle.sv rtl/common/phase_table.sv rtl/est/est_bank.sv rtl/est/est_write.sv \
  rtl/est/est_read.sv rtl/est/chan_est.sv --top chan_est; synth_ecp5 -top chan_est -json chan_est.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 150 --json chan_est.json \
  --report report.json --log nextpnr.log
```

`--single-unit` is needed because every file that uses the generated tables includes their
header, and slang would otherwise see the package once per file.

### Results

| Resource | Used | Estimate per carrier |
|---|---|---|
| TRELLIS_COMB (LUT4 sites, a CCU2C counts two) | 4,120 | 3,200 LUTs |
| LUT4 / CCU2C / PFUMX / L6MUX21 (Yosys) | 2,612 / 486 / 411 / 107 | |
| TRELLIS_FF | 2,586 | |
| TRELLIS_DPR16X4 (LUT RAM) | 57 | |
| DP16KD | 4 | 4 |
| MULT18X18D | 8 | 8 |
| Fmax, clk | 168.32 MHz | 150 MHz |

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          MULT18X18D:       8/    156     5%
Info: 	          TRELLIS_FF:    2586/  83640     3%
Info: 	        TRELLIS_COMB:    4120/  83640     4%
Info: 	        TRELLIS_RAMW:      57/  10455     0%
Info: Max frequency for clock 'clk': 168.32 MHz (PASS at 150.00 MHz)
```

The critical path is now a multiplier of the DM-RS phase correlation, from its operand register
through the MULT18X18D to the product register: 3.46 ns of logic (3.07 ns of it in the
multiplier) and 2.48 ns of routing, 5.94 ns in all.
History: the multipliers have since been instantiated through `mult_reg` with their DSP registers.

Yosys 0.69 infers the MULT18X18D without its input and output registers (every `REG_*`
parameter stays at `NONE`) and the DP16KD without its output register, so the fabric registers
placed next to them stand in for those.

Synthesized alone, `cordic_angle` (40 bits) takes 609 LUT4 and 126 CCU2C, most of it in the two
24-bit barrel shifters, the 40-bit absolute values and the normalization shift registers, and
`phase_table` takes 272 LUT4 and 18 CCU2C for the quarter-wave table. Together they explain most
of the difference to the estimate. The 57 LUT RAMs hold the reference bits of DM-RS index 0
(24), the interpolation group results and group queue, and the correlation queue.

### Timing closure

The first complete version reached 97.8 MHz. Each run fixed the critical path that the one
before it reported. Placement varies by several percent from one run to the next, which is why
run 5 is slower than run 4 and run 10 slower than run 9.

| Run | Fmax | Critical path | Fix |
|---|---|---|---|
| 1 | 97.82 MHz | symbol index through the DM-RS mask arithmetic and popcount to `sym_phi` | masks from thermometer codes, symbol decode over two cycles, request decode over two cycles (H_LATENCY 16 to 17) |
| 2 | 122.61 MHz | EBR output (clock-to-out 4.10 ns) through the DM-RS index mux | store output registered before any logic |
| 3 | 132.66 MHz | first DM-RS RE detection to the enable of the slot information | slot information write registered |
| 4 | 141.32 MHz | `cordic_angle` state through an adder shared with the start negation | start vector negated in its own register |
| 5 | 133.90 MHz | popcount of the DM-RS mask to `sym_phi` | count registered in a third decode cycle |
| 6 | 134.92 MHz | `cordic_angle` barrel shifter and 24-bit adder in one cycle | a rotation step takes two cycles, shifts registered |
| 7 | 151.35 MHz | request run compare to the group queue enable | met, normalization then cut from four bits a cycle to one to save LUTs |
| 8 | 152.98 MHz | `phase_table` index fold and table in one cycle | fold registered, latency 4 to 5 cycles |
| 9 | 165.48 MHz | request run compare (6.04 ns) | met, `sym_phi` then shares the phase lookup mux to save LUTs |
| 10 | 150.31 MHz | k minus comb through a 191 compare to the interpolation fraction | range checks compare k with constants in parallel |
| 11 | 157.33 MHz | EBR output through a LUT to its register | collision bypass removed from the store (`no_rw_check`), 212 LUT4 and 332 FF fewer |
| 12 | 170.13 MHz | EBR clock-to-out (4.26 ns) to its register | met, table index then registered in `phase_table` to save 145 LUT4 |
| 13 | 168.66 MHz | multiplier operand register through the MULT18X18D (5.93 ns) | met |
| 14 | 167.11 MHz | multiplier operand register through the MULT18X18D (5.98 ns) | met, then H_LATENCY 17 to 18 so that normal requests may follow the last nearest-group request in the next cycle |
| 15 | 168.32 MHz | correlation multiplier operand register through the MULT18X18D (5.94 ns) | final |

### Not checked

History: hold is listed in the routed timing report of nextpnr's log, which `flow/report_pnr.py` reads for the whole image (runs/release/seeds.md).

Only the default placer seed was run. The full-image paths between the DSP and EBR rows, and
the placement of this unit in its carrier band, are not covered. Hold time is not reported
separately by this nextpnr version.

## Logic depth pass, ec2416a

The estimator was rewritten for logic depth (the group-queue comparison in its own stage with an adder per tap, the DM-RS mask split at the symbol start, balanced count and priority encoders, the correlation operands registered after the store EBR), with H_LATENCY kept at 18 and est_done within 58 cycles. Alone at 150 MHz, seed 1: 163.6 MHz (163.6 before, now limited by `cordic_angle`), 1,649 LUT4 cells (1,642 before); endpoints above the estimate's 7.56 ns went from 79 to 0 in `est_read` and `est_write`.

## a08913c: registered push and compare, CORDIC shifter source

With the liveness and correlation push of each estimate registered, the
`low == run_high` compare registered and the CORDIC's shifter reading a
copy of its adder's output, `chan_est` alone at 150 MHz (same command)
takes 2,872 LUT sites and 2,324 flip-flops and reaches 179.05 MHz on seed
1 and 180.57 MHz on seed 2. The worst path of seed 1 starts at the
reference table EBR's output (4.26 ns clock-to-out).

## DM-RS power scaling, 827be7b

With descriptor W2 bit 9 set, `est_write` scales each group sum by 181/256 before the
smoothing. The scaling adds two register stages, so `est_done` now comes up to 61 cycles after
the last DM-RS RE (59 before). Alone at 150 MHz with the command above, the unit meets 150 MHz
on both seeds.

| Figure | a08913c | 827be7b |
|---|---|---|
| TRELLIS_COMB (LUT sites) | 2,872 | 2,997 |
| TRELLIS_FF | 2,324 | 2,455 |
| TRELLIS_RAMW | 33 | 33 |
| DP16KD | 6 | 6 |
| MULT18X18D | 8 | 8 |
| Fmax clk, seed 1 | 179.05 MHz | 172.59 MHz |
| Fmax clk, seed 2 | 180.57 MHz | 174.89 MHz |

The first version formed 160 G, 20 G and G + 128 in one stage and their sum in the next, with
multiplexers that gave 256 G, 0 and 128 when bit 9 was clear. It took 3,111 LUT sites and 2,483
flip-flops (180.60 MHz on seed 1), most of the growth in those multiplexers. The committed form
is G - 75 G / 256: the first stage registers 5 G, held at 0 by the flip-flops' synchronous
reset when bit 9 is clear, and the second adds the upper bits of 5 G - 16 (5 G) with bit 7 as
the rounding carry. That saved 114 LUT sites and 28 flip-flops against the first version.

Neither worst path touches the new stages. Both start at an EBR output with its 4.26 ns
clock-to-out, the sine table on seed 1 and estimate bank 0 on seed 2:

```
Info:   clk-to-q  4.26  4.26 Source u_read.u_phase.wave.0.0.DOB6
Info:    routing  1.53  5.79 Net u_read.u_phase.wave_sin[6] (28,22) -> (27,6)
Info: Max frequency for clock 'clk': 172.59 MHz (PASS at 150.00 MHz)
Info:    routing  1.62  5.72 Net g_bank[0].u_bank.read_word[12] (53,22) -> (53,8)
Info: Max frequency for clock 'clk': 174.89 MHz (PASS at 150.00 MHz)
```

The unit testbench (`tb/unit/est/run.sh`) passes bit-exact with five of its nine slots
boosted. A copy of `est_write` without the 4 G term of the imaginary part gave 59,250
mismatches, and tying the boost input to 0 gave mismatches from the first estimate of the
first boosted slot. Hold was not examined, and the full image was not placed and routed with
this change.
