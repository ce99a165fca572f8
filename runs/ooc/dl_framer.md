# Decoder-link framer out of context

`dl_framer` of one carrier (frame builder, 2,048-word crossing FIFO, lane serializer) was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with `flow/ooc.sh dl_framer 1 ...`, which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 150 --seed 1`. Both clocks are held to 150 MHz.

| Version | LUT (TRELLIS_COMB) | FF | EBR | core clk | tx_sclk |
|---|---|---|---|---|---|
| first, 128-bit packer and 768-bit bitmap register | 2,458 LUT4 (synthesis) | 1,208 | 4 | 100.3 MHz | 148.4 MHz |
| four-phase packer, bitmap in LUT RAM, registered word and CRC, registered FIFO level and frame count | 1,117 | 500 | 4 | 145.9 MHz | 169.2 MHz |

The first version's core path ran from the bitmap read through the word select into the CRC-32 of the same cycle (10 levels, 7.8 ns of it routing). The word now leaves through a register and the CRC takes it from there, and the CRC word waits one cycle. The worst core path left is the CRC update itself, from the CRC register through its XOR tree and the start-of-frame reset select back into the register:

```
Info: Max frequency for clock 'tx_sclk': 169.23 MHz (PASS at 150.00 MHz)
ERROR: Max frequency for clock     'clk': 145.88 MHz (FAIL at 150.00 MHz)
```

History: overtaken by the later runs below, which meet 150 MHz.

The unit meets the 112.5 MHz core clock and misses the 150 MHz unit target by 4 MHz. Splitting the CRC into a data term computed a cycle ahead and a register term would remove one level; it has not been tried. A stand-alone run of six symbols and a drop frame (a throwaway testbench, not kept) gave the model's frames word for word, and the top-level short case passes with this version.

## CRC and bitmap, 150 MHz reached

The CRC register was built from the bit-serial loop of `crc_word` and took its preset through the data input (the IDLE branch and the reset), so synthesis left a chain of seven LUTs from the CRC register back into itself (base, seed 1):

```
Info:   clk-to-q  0.40  0.40 Source u_build.crc_TRELLIS_FF_Q_1.Q
Info:    routing  0.12  6.86 Net rst_n_LUT4_C_D_LUT4_D_Z_LUT4_C_Z[12] (25,7) -> (25,7)
Info: 1.84 ns logic, 5.02 ns routing
```

Two changes, each keeping the frames bit for bit:

- The CRC update is written as 32 parities of `crc ^ word` over a fixed matrix, computed from `crc_word` at elaboration. With a word as wide as the register the update depends only on that XOR, and each bit takes 12 to 17 of its bits, which is three LUT levels as a balanced tree. The preset moved out of the data path: a flop (`crc_clear`), high in the cycle that sends the CRC word and during reset, presets the register at the end of that cycle, and the register then holds until the first header word of the next frame. In the netlist all 32 CRC flip-flops take the preset on LSR (REGSET SET) and `crc_take` on CE, so the data input sees only the XOR tree. A simulation check flags a CRC register that is not preset between frames.
- The CRC change alone (v1 below) left the core clock at 145.4 and 148.0 MHz, now limited by the bitmap flush, which shifted the partial bitmap word left by `32 - bitmap_fill` (a 32-bit barrel shifter after a carry chain) into the LUT RAM write port. Each candidate flag is now written straight to its position in the word (`bitmap_bits[~bitmap_fill]`), and the word is cleared after every full write, so a partial word is already aligned when it is flushed.

The worst core path is now the FIFO level into `dl_ready` (1.79 ns logic, 3.21 ns routing), and the worst tx_sclk path the unregistered read of the crossing FIFO's EBR into the lane serializer (4.26 ns clock-to-output).

| Version | LUT4 (TRELLIS_COMB) | FF | EBR | Seed | core clk | tx_sclk |
|---|---|---|---|---|---|---|
| base, four-phase packer (above) | 1,117 | 500 | 4 | 1 | 145.88 MHz | 169.23 MHz |
| base | 1,117 | 500 | 4 | 2 | 152.04 MHz | 156.47 MHz |
| v1, CRC matrix and preset from a flop | 1,063 | 501 | 4 | 1 | 145.37 MHz | 162.15 MHz |
| v1 | 1,063 | 501 | 4 | 2 | 147.97 MHz | 158.10 MHz |
| v2, v1 and the bitmap written in place | 922 | 502 | 4 | 1 | 200.24 MHz | 162.92 MHz |
| v2 | 922 | 502 | 4 | 2 | 199.20 MHz | 165.23 MHz |
| v2 | 922 | 502 | 4 | 3 | 191.75 MHz | 161.19 MHz |

All runs are `flow/ooc.sh dl_framer SEED` with `rtl/common/reset_sync.sv`, `sync_bits.sv`, `async_fifo.sv` and the three files of `rtl/dl/`, on the working tree at 6149952 with this change (base: the committed `rtl/dl/`). The base runs fail on seed 1 and pass on seed 2, so the old figure of 145.9 MHz was one seed of a unit that sat at the target.

The frames were checked by the unit testbench of the framer, `make -C tb/unit/dl` (`tb/unit/dl/tb_dl_framer.sv`). `make_vectors.py` writes 53 frames with the model's frame writer (`build_decoder_frame`, `build_drop_frame`): 47 symbols whose payload sizes cover every packing phase and bitmap fill, from 0 to 768 REs, with and without candidates, and 6 drop frames. The testbench drives them into `dl_framer` with gaps in the RE stream and between symbols, so that `dl_ready` also holds symbols back, deserializes the lanes at tx_sclk and compares every frame with the model byte for byte.

```
tb_dl_framer: 55 passed, 0 failed        (v2, rtl/dl as changed)
tb_dl_framer: 55 passed, 0 failed        (base, committed rtl/dl)
tb_dl_framer: 54 passed, 1 failed        (one byte of expected frame 5 changed)
tb_dl_framer: 22 passed, 33 failed       (v2 with the bitmap bit order reversed)
```

Not run here: resets of either domain in the unit testbench (the top-level cases cover the tx reset), and the full image's place and route with this change.

## Logic depth pass, d6e9455

The framer was rewritten for logic depth (one-hot state, registered room flag, each FIFO word read through a register in the lane serializer) and timed alone at 200 MHz on tx_sclk and 150 MHz on the core clock, seed 1: 826 LUT sites (786 before), 619 flip-flops, tx_sclk 175.7 MHz (164.7 before), core clock 208.8 MHz (198.3 before). The tx_sclk limit is the FIFO EBR's clock-to-output of 4.26 ns without its output register and the route to the first register; the output register is not used, because synthesis does not infer it and the netlist smoke test's EBR model does not cover it.

## FIFO word registered twice, 6f45e9f

The read of the crossing FIFO's EBR into the lane serializer was within 0.44 to 0.66 ns of the
tx_sclk period on all four seeds of a08913c (`runs/pnr/shared_paths.md`), 4.26 ns of it the
EBR's clock-to-output and the rest a route of about 15 tile rows from the EBR row to the lanes
beside the pins. `dl_lane_tx` now loads the word into a register (`fetched`) that only feeds a
second one (`staged`) and the end flag of the request, so the first register can be placed
beside the EBR. Each word is requested a cycle earlier: the first one when the serializer leaves
idle, the next ones from the staged end flag. The lane output is unchanged to the cycle.

| Figure | Before (a08913c) | After (6f45e9f) |
|---|---|---|
| TRELLIS_COMB (LUT sites) | 975 | 959 |
| TRELLIS_FF | 668 | 701 |
| Fmax tx_sclk, seeds 1 and 2 | 169.35, 198.33 MHz | 174.49, 167.36 MHz |
| Fmax core clk, seeds 1 and 2 | 200.96, 189.86 MHz | 193.95, 199.40 MHz |

```
seed 1, before  Info:    routing  1.64  5.91 Net rd_data[11] (46,22) -> (46,4)
seed 1, after   Info:    routing  1.47  5.73 Net rd_data[24] (33,22) -> (30,8)
seed 2, before  Info:    routing  0.78  5.04 Net rd_data[6] (31,22) -> (31,21)
seed 2, after   Info:    routing  1.71  5.97 Net rd_data[17] (42,22) -> (40,3)
```

Alone, nothing anchors the lanes to pins, so the placer is free to put the whole serializer
beside the EBR (seed 2 before) or far from it, and it still put the first register 14 and 19
rows from the EBR after the change. The figures alone therefore go both ways (+5.1 MHz on seed
1, -31.0 MHz on seed 2, both above 150 MHz). In the full image the lanes sit at the right-side
pins, so the route is always long before the change, and the first register only gives the
placer a place for it; whether it takes it is decided by the routed seeds, which were not run. The core clock logic did not change. `make -C tb/unit/dl`
passes (`tb_dl_framer: 55 passed, 0 failed`), and so do the top-level short and stall cases. With
the first request of a frame left at its old cycle, the unit testbench never finishes: it
printed nothing in 600 s and was stopped by the time limit, because the testbench has no
watchdog of its own.

## Noise estimate

The framer takes the noise word and its default flag into header bytes 17 to 19 and H8 bit 2, and
may grow by a tenth of its size at 6d05c79, the base of the change. The base was run again on an
export of 6d05c79 with

```
sh flow/ooc.sh dl_framer SEED rtl/common/reset_sync.sv rtl/common/sync_bits.sv \
    rtl/common/async_fifo.sv rtl/dl/dl_frame_build.sv rtl/dl/dl_lane_tx.sv rtl/dl/dl_framer.sv
```

and gave the figures of 6f45e9f above. Both clocks are held to 150 MHz, which is tx_sclk's own
frequency.

| Version | Seed | LUT sites (TRELLIS_COMB) | FF | LUT RAM (RAMW) | EBR | core clk | tx_sclk |
|---|---|---|---|---|---|---|---|
| 6d05c79 (before) | 1 | 959 | 701 | 16 | 4 | 193.95 MHz | 174.49 MHz |
| 6d05c79 (before) | 2 | 959 | 701 | 16 | 4 | 199.40 MHz | 167.36 MHz |
| limit, before + 10% | | 1,054 | 771 | 17 | 4 | 150 MHz | 150 MHz |
| ab889db (after) | 1 | 1,014 | 734 | 16 | 4 | 207.25 MHz | 198.65 MHz |
| ab889db (after) | 2 | 1,014 | 734 | 16 | 4 | 200.84 MHz | 167.79 MHz |

The framer grows by 55 LUT sites (5.7%) and 33 flip-flops (4.7%), which are the 25 bits of the
third header word that were constant before and the selects of the header shift behind them.
Both clocks meet 150 MHz on both seeds. The tx_sclk limit is still the FIFO's EBR output into
the first register of the lane serializer, and the core limit moved between the CRC update and
the FIFO level into `dl_ready`, neither of which the change touches:

```
after, seed 1  Info:      setup  0.00  5.03 Source u_lanes.fetched_TRELLIS_FF_Q_20.M
after, seed 1  Info: Max frequency for clock 'tx_sclk': 198.65 MHz (PASS at 150.00 MHz)
after, seed 1  Info: Max frequency for clock     'clk': 207.25 MHz (PASS at 150.00 MHz)
after, seed 2  Info:      setup  0.00  4.98 Source dl_ready_LUT4_Z_D_TRELLIS_FF_Q.DI
after, seed 2  Info: Max frequency for clock 'tx_sclk': 167.79 MHz (PASS at 150.00 MHz)
after, seed 2  Info: Max frequency for clock     'clk': 200.84 MHz (PASS at 150.00 MHz)
```

`make -C tb/unit/dl` gives "tb_dl_framer: 214 passed, 0 failed": 47 symbol frames and 6 drop
frames, each checked for its version, H8 with the noise word, its CRC and then whole. The noise
word and flag are driven with the start only and random otherwise, drops included. Hold and
the resets of either domain were not examined here.
