# Receive lanes, out-of-context timing

The receive unit of one carrier (`fh_rx_lanes`) was synthesized and placed alone with
`flow/ooc.sh` (Yosys 0.69 with `-nowidelut`, nextpnr-ecp5 0.11.1) at 150 MHz from a folder
holding a copy of `rtl/`. The script's `--freq 150` applies to both clocks, rx_sclk and
core_clk. The unit now takes 1,834 LUT sites against 1,928 and meets 150 MHz on both clocks and
both seeds run.

```
sh flow/ooc.sh fh_rx_lanes N rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/rx/fh_rx_pkg.sv \
  rtl/rx/fh_rx_lane_trainer.sv rtl/rx/fh_rx_eye_tracker.sv rtl/rx/fh_rx_train_control.sv \
  rtl/rx/fh_rx_deskew.sv rtl/rx/fh_rx_deframer.sv rtl/rx/fh_rx_unpack.sv rtl/rx/fh_rx_lanes.sv
```

## Result

"Before" is the RTL of commit cf311b9 (these files are as at a9cc0ff), run again with the same
script.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB (LUT sites, a CCU2C counts two) | 1,928 | 1,834 |
| TRELLIS_FF | 1,323 | 1,329 |
| TRELLIS_RAMW (LUT RAM blocks) | 0 | 8 |
| DP16KD | 1 | 1 |
| MULT18X18D | 0 | 0 |
| Fmax rx_sclk, seeds 1 and 2 | 165.86, 159.52 MHz | 155.26, 152.32 MHz |
| Fmax core_clk, seeds 1 and 2 | 168.95, 163.24 MHz | 157.65, 165.62 MHz |

```
Info:           TRELLIS_FF:    1329/  83640     1%
Info:         TRELLIS_COMB:    1834/  83640     2%
Info:         TRELLIS_RAMW:       8/  10455     0%
Info: Max frequency for clock  'rx_sclk': 155.26 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'core_clk': 157.65 MHz (PASS at 150.00 MHz)
```

## Change

The six 32-bit register-map counters share one incrementer, which read the count to be
incremented through a 6:1 multiplexer of the count registers (about 140 LUT4 of the 197 in
`fh_rx_lanes` itself). The incrementer now reads a copy of the counts in LUT RAM (eight 16 x 4
blocks), written with the count registers. The count registers stay, because the register map
reads all six in parallel. LUT RAM is not cleared by the core reset, so a flag per counter,
cleared by the reset and set by the first write, makes a count that has not been written since
the reset read as 0. The module fell from 229 to 88 LUT4 plus two per CCU2C, and the unit by 94
LUT sites once the LUT RAM is counted.

No rx_sclk logic changed. The lower rx_sclk figures come from placement: on seed 2 the worst
rx_sclk path runs from the deskew word through seven LUT levels of the deframer's word compares
and state into the FIFO data register (1.65 ns logic, 4.91 ns routing). The worst core_clk path
on seed 1 starts at the crossing FIFO's EBR output (4.10 ns clock-to-out), as before.

The other blocks were examined for LUTs that an EBR or LUT RAM could take, and none was
changed: the CRC needs 16 bits a cycle, the deskew and unpacker multiplexers are narrow, and the
eye tracker's lane registers are cleared by `sweep_clear`, so LUT RAM would need the same flag
scheme for less than 40 LUTs.

The unit testbench (`tb/unit/rx/run.sh`, Icarus) passes with the figures of the earlier run:
relock after the lane slip, the clock restart, the pair reset and the core reset in mid-frame,
FRAMES_GOOD and FRAMES_BAD equal to the frames checked since the last core reset, and frames
bit-exact (55 and 70 in all, 8 and 8 since the last core reset). The top-level short case
passes.

## Not checked

Hold, the I/O cells and the Gray pointer bound are not covered by these runs, as before.

## Earlier record

The receive unit of one carrier (`fh_rx_lanes`: four lane trainers, eye tracker, training control, deskew, deframer with CRC-32, crossing FIFO, unpacker and register counters) and the pair logic (`fh_rx_pair`: clock monitor, edge-clock restart, pair reset) were synthesized and placed alone. Both clocks were constrained to 150 MHz, which is a third above the 112.5 MHz core clock and the nominal rate of rx_sclk. The I/O cells of `fh_rx_io` are not part of these runs.

Commands, with `FILES` standing for the sources under `rtl/rx/` and the four CDC cells in `rtl/common/`:

```
yosys -p "read_slang FILES --top fh_rx_lanes; synth_ecp5 -top fh_rx_lanes -nowidelut -json build/rx/fh_rx_lanes.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
    --json build/rx/fh_rx_lanes.json --pre-pack build/rx/ooc_clocks.py --report build/rx/report.json
```

`ooc_clocks.py` holds `ctx.addClock("rx_sclk", 150)` and `ctx.addClock("core_clk", 150)`. An LPF with `FREQUENCY NET` is refused in out-of-context mode ("IO 'rx_sclk' is unconstrained in LPF"), and the allow-unconstrained option was not used.

### Results

| Run | Synthesis | Seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | rx_sclk Fmax | core_clk Fmax |
|---|---|---|---|---|---|---|---|
| `fh_rx_lanes` | `-nowidelut` | 1 | 1,928 | 1,323 | 1 | 165.86 MHz | 168.95 MHz |
| `fh_rx_lanes` | `-nowidelut` | 2 | 1,928 | 1,323 | 1 | 159.52 MHz | 163.24 MHz |
| `fh_rx_lanes` | `-nowidelut` | 3 | 1,928 | 1,323 | 1 | 166.89 MHz | 159.62 MHz |
| `fh_rx_lanes` | default | 1 | 2,024 | 1,323 | 1 | 179.86 MHz | 163.00 MHz |
| `fh_rx_pair` | `-nowidelut` | 1 | 111 | 49 | 0 | 688.23 MHz | 315.46 MHz |

```
Info: 	          TRELLIS_FF:    1323/  83640     1%
Info: 	        TRELLIS_COMB:    1928/  83640     2%
Info: Max frequency for clock  'rx_sclk': 165.86 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock 'core_clk': 168.95 MHz (PASS at 150.01 MHz)
Info: Max delay posedge core_clk -> posedge rx_sclk : 1.11 ns
Info: Max delay posedge rx_sclk  -> posedge core_clk: 1.88 ns
```

Every seed meets 150 MHz on both clocks. The rx_sclk margin is 6 to 11%. The worst core path starts at the FIFO's EBR output (4.26 ns clock-to-out without the output register) and ends in the unpacker's skid buffer. The worst rx_sclk path runs from the training control's window budget into its cursor register. The crossing paths are synchronizer and reset-release paths of 1.1 to 1.9 ns, and the Gray pointer bound of the architecture has to be read from the routed full image.

### Area against the estimate

The unit is 1,928 LUT4 slots against the estimate of 1,100 per carrier (75% over), with one EBR as planned. The synthesis breakdown (`-nowidelut`, LUT4 plus two per CCU2C) is below. The pair logic adds 111 per carrier pair.

| Block | LUT4 slots | FFs |
|---|---|---|
| Four lane trainers (idle check, gap detection, alignment) | 328 | 180 |
| Training control (sweep sequence, window budget, centre moves) | 369 | 95 |
| Eye tracker (widest range for four lanes, shared) | 159 | 160 |
| Deframer with CRC-32, 16 bits a cycle | 318 | 171 |
| Deskew | 180 | 204 |
| Crossing FIFO control | 106 | 39 |
| Unpacker | 205 | 162 |
| Counters, lock, status synchronizers | 257 | 251 |

Nothing was removed to reach the estimate. The CRC alone needs about 200 LUTs at 16 bits a cycle, because a word arrives every second rx_sclk cycle, and the six 32-bit counters of the register map need about 100 even behind one shared incrementer.

### Changes made during the runs

| Step | COMB | rx_sclk | core_clk | Cause and fix |
|---|---|---|---|---|
| First version, default synthesis | 2,289 (yosys 2,467 LUT4) | 114.86 MHz | 150.53 MHz | The window budget of the sweep (distance, sum and compare) sat in one cycle. It is now registered in two steps. |
| Unpacker rewritten | 2,289 | 159.62 MHz | 156.81 MHz | The general byte buffer cost 821 LUT4. The fixed three-words-to-four-REs pattern with a two-entry skid buffer costs about 200. |
| Deskew marker registered | 2,289 | 167.56 MHz | 151.93 MHz | The marker compare fed the offset logic directly. |
| Shared eye tracker, serialized counters | 1,987 | 131.75 MHz | 141.12 MHz | Area down by 300, but the lane-indexed update and the counter mux each landed in one cycle. |
| Tracker read stage, counter read stage | 2,114 (default) / 1,906 (`-nowidelut`) | 179.82 / 156.81 MHz | 150.74 / 161.89 MHz | Each is now read in one cycle and written in the next. |
| CRC fed from registers, verdict one cycle later | 2,024 / 1,928 | 179.86 / 165.86 MHz | 163.00 / 168.95 MHz | The CRC step started from the word multiplexer. |

The default wide-LUT mapping (`abc9` with PFU multiplexers) mapped the mux-heavy blocks three times larger than `-nowidelut` in yosys's count (a two-entry skid buffer of 72 bits took 295 LUT4 against 79). The final unit is only 5% larger with the default mapping, but the full-image flow should compare both.

### Not checked

Hold was not reported separately, because out-of-context runs have no I/O timing. The I/O cells, the edge clock and the IDDRX2F capture window are not part of these runs. The Gray-coded pointer delays were not bounded here.

## Logic depth pass, a5be473 to d6e9455

The receive lanes were rewritten for logic depth (registered FIFO full and empty, one-hot training control from registered flags, deskew flags carried with the bytes, matrix CRC in the deframer, the eye tracker on a four-cycle round), in two rounds committed at 273ee1e and d6e9455, and timed alone with rx_sclk at 200 MHz and the core clock at 150 MHz, seed 1.

| Version | LUT sites | FF | rx_sclk | core clk | endpoints over the rx_sclk estimate |
|---|---|---|---|---|---|
| before (9f65c91) | 1,649 | 1,339 | 164.5 MHz | 163.2 MHz | 285 |
| 273ee1e | 1,786 | 1,570 | 197.7 MHz | 159.3 MHz | 80 |
| d6e9455 | 1,687 | 1,601 | 239.9 MHz | 156.6 MHz | 0 (worst 5.62 ns) |

The estimate is `flow/logic_depth.py` at 85% of the period. Only seed 1 was placed.

## Deskew flags a cycle ahead, 6f45e9f

Seeds 3 and 4 of a08913c had their worst receive path in `fh_rx_deskew`
(`runs/pnr/shared_paths.md`). On seed 3 the byte phase reached the enables of
the hunt registers through three LUT levels and 5.7 ns of routing (-0.02 ns on
rx_sclk[1], the one failing endpoint of that seed), and on seed 4 the lane
delays reached the half word through three levels (0.26 ns on rx_sclk[0]). The
phase toggles every cycle from the deskew's own reset, so the step flag
(`hunt_go`) now takes the strobe of the next cycle from it, and the hunt's
enables no longer see the phase. Each lane's byte is selected from its delay
in the cycle before the strobe (`lane_pick`), as its idle and sync flags
already were, and the word and half word load it. Both rest on values that
hold from one strobe to the next, and a simulation assertion in the module
compares each with what it replaces.

| Figure | Before (a08913c) | After (6f45e9f) |
|---|---|---|
| TRELLIS_COMB (LUT sites) | 1,915 | 1,913 |
| TRELLIS_FF | 1,675 | 1,707 |
| Fmax rx_sclk, seeds 1 and 2 | 231.86, 231.86 MHz | 237.59, 247.10 MHz |
| Fmax core_clk, seeds 1 and 2 | 162.00, 156.54 MHz | 160.98, 153.42 MHz |

Alone, neither deskew path is near the limit; the core clock limit on seed 1 is
the crossing FIFO's EBR output into the unpacker in both runs (6.17 and 6.21
ns), which this change does not touch, and the core clock figures move with placement
alone. The unit testbench passes on the
committed RTL (`frames checked bit-exact 55 and 72 in all, 8 and 8 since the
last core reset`, `tb_fh_rx: PASS`), and so do the top-level short and stall
cases. With the step flag taken from the wrong phase (`!phase`), both
assertions fire in the unit testbench (27,798 step and 5 byte messages), but
the Icarus run still ends in `tb_fh_rx: PASS`, because that testbench counts
only its own frame errors. The top-level runs in Verilator stop on a failed
assertion, so there the two assertions are enforced.
