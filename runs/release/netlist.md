# Netlist smoke test

`make netlist-smoke` writes the synthesized netlist (`build/synth/pusch_top.json`) back as Verilog with `write_verilog -noattr`, builds the top-level testbench around it with Verilator, and runs the short case. The test passes when the testbench's last line reports no failure, which means every expected decoder-link frame and UCI report came out bit-exact. The whole case is run (6 slots, 1.77 ms simulated), because the testbench's `+slots` limit does not yet give a clean shorter run: the RTL that passes the whole case (358 passed, 0 failed) ends a one-slot run with 70 passed and 25 failed, all on the reports of the slots after the limit. `NETLIST_SLOTS` sets the limit once that works.

## Cell models

Every cell type in the netlist gets exactly one model, and `flow/netlist_smoke.py` prints which.

| Cells | Model |
|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | Yosys's ECP5 library, `cells_sim.v` read where it lies as a Verilator library file (`-v`) with `NO_INCLUDES` defined |
| DP16KD, MULT18X18D | `flow/netlist_cells.v` |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS, DELAYF, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F | `sim/`, as in the RTL runs |
| `$_TBUF_` (MDIO) | Yosys's `simcells.v`, also as a library file |

`cells_sim.v` includes `cells_io.vh` (IB, OB, BB, ILVDS, OLVDS and their variants, all also in `sim/`) and `cells_ff.vh` unless `NO_INCLUDES` is defined. With the define, `sim/` and the library share no name. The library's DP16KD has parameters and ports but no behaviour, and it has no MULT18X18D at all, so `flow/netlist_cells.v` provides both. Verilator keeps a declaration from an ordinary source file over one from a library file and reports the pair as MODDUP. The script checks that DP16KD is the only such pair, with the flow's model as the one kept, and stops on any other overlap.

Until b493a21 the DP16KD model covered what `synth_ecp5` produced (from Yosys's `brams_map_16kd.v`): equal widths of 9 or 18 bits on both ports, or 36 bits with port A writing and port B reading, no output register, chip selects tied low, synchronous or asynchronous output reset, and read-before-write. It stopped the simulation on anything else, including a write on port B. The narrow widths it gained since are described under the run of b493a21. It was compared with the RTL it came from: a test module with a 2,048 x 9 memory with synchronous output reset, a 1,024 x 18 memory with byte enables, a 512 x 36 memory with four byte enables and asynchronous output reset, and a 1,024 x 18 ROM, synthesized with `synth_ecp5` into four DP16KD, ran 40,000 random cycles next to its RTL in Verilator with no difference. The same netlist with the library's DP16KD differed on every cycle. The MULT18X18D model was compared with a direct product on 20,000 random operands with all four signedness settings, in Verilator and Icarus, with no difference.

## Runs

| Run | Netlist | DP16KD model | Result |
|---|---|---|---|
| first | working tree at bffbd22, one slot | Yosys library (no behaviour) | 0 passed, 10 failed |
| second | working tree at d7945b8, whole case | Yosys library (no behaviour) | 0 passed, 30 failed |
| third, `make netlist-smoke` | the same | `flow/netlist_cells.v` | 358 passed, 0 failed |
| fourth, `make netlist-smoke` | f29b829, per-unit mapping, testbench at 102148c | `flow/netlist_cells.v` | stopped at time 0: `DP16KD ...u_est.u_read.ref_table.0.0: widths 4 and 4 are not modelled` |
| fifth, `make netlist-smoke` | RTL of a08913c, flow and testbench of b493a21 | `flow/netlist_cells.v` with narrow widths | 366 passed, 0 failed |

The third run passes, bit-exact on every decoder-link frame and UCI report of the short case, the same count as the RTL run of the same tree:

```
tb_top: 327 frames, 24 ignored, 0 allowed drops, 24 reports ignored, 23 host frames sent
tb_top: 358 passed, 0 failed
netlist_smoke: PASS: 358 passed, 0 failed
```

The first two runs saw no carrier lock, no decoder-link frame and no answer to the register read, while the RTL of the same trees locked every carrier at 206.4 us and sent frames. Every EBR output was undriven: the receive crossing FIFOs, the host frame FIFOs and the ring all read nothing.

```
tb_top: FAIL no answer to the register read at 1770000010
tb_top: FAIL no decoder-link frame seen at 1770000010
tb_top: 0 passed, 30 failed
netlist_smoke: FAIL: the testbench did not pass on the netlist: tb_top: 0 passed, 30 failed
```

A probe of the first netlist by RTL names was misleading along the way. `pair_rx_rst_n` and `core_rst_n` survive in the JSON as names whose bits have neither driver nor load, while the logic uses the renamed outputs of the synchronizer flip-flops, so a probe has to follow the cells, not the names.

The Verilator build takes 17 to 23 minutes with two compile jobs and 5.7 GB. The run of the whole case took 590 s when passing (374 s in the second run, with no traffic getting through).

## Checks seen to fail

| Input | Result |
|---|---|
| the netlist with the library's DP16KD | `FAIL: the testbench did not pass on the netlist` |
| a missing netlist JSON | `FAIL: missing build/release/none.json` |
| the first build, before the MDIO tristate had a model | `FAIL: verilator failed ... Can't resolve module reference: '$_TBUF_'` |
| a testbench source list that lacked `tb_scenario.sv` | `FAIL: verilator failed ... Cannot find file containing module: 'tb_scenario'` |

The testbench sources are now read from `tb/Makefile`. The run has no timing (zero-delay cells), so it checks function only.

## Run of f29b829

Since the third run the testbench gained probes, forces and guard binds
into the RTL hierarchy (the host port's transmit FIFO writes, the PLL lock
outputs, the descriptor intake's ready and the FIFO and MAC guards), which
the flattened netlist does not have, so the build stopped on 18 unresolved
references. They are now left out when `NETLIST` is defined, which
`flow/netlist_smoke.py` does; the cases that use them (PLL unlock, the
report-write wait) stop with a message on the netlist. The build then took
1,195 s, and the run stopped at once in the DP16KD model: the estimator's
reference table is now a 4-bit wide EBR, which the model does not cover.
Extending the model to the 1, 2 and 4-bit widths needs the packing of
narrow words into the INITVAL rows that synthesis uses, checked against
the RTL as the other widths were; that was not done, so the smoke test is
open.

## Run of b493a21

The DP16KD model now takes each port at 1, 2, 4, 9 or 18 bits, in any
pairing, or port A at 36 bits with port B at any width, and port B may
write. Mixed widths are needed even for a ROM, because Yosys leaves the
unused port of a narrow memory at 18 bits with its clock enable low. The
netlist of a08913c holds 170 DP16KD:

| Widths A, B | Count | Memories |
|---|---|---|
| 4, 4 | 8 | the estimator's reference tables and the UCI size stores |
| 9, 9 | 98 | 72 of them with synchronous output reset |
| 18, 18 | 20 | 4 with writes on both ports (the UCI part 2 stores) |
| 36, 36 | 44 | port A writing, port B reading |

A row of the model is 18 bits, two 9-bit halves, which is also how the
INITVAL rows are laid out (16 rows of 20 bits, of which the low 18 are
used). A 9-bit word fills a half. A narrower word is packed from bit 0 of
a half, so bit 8 of each half stays unused, and four 4-bit, eight 2-bit or
sixteen 1-bit words share a row. Address bits 13:4 pick the row, and the
word in the row is picked by bit 3 at 9 bits, bits 3:2 at 4 bits, bits 3:1
at 2 bits and bits 3:0 at 1 bit. This is the layout in which Yosys's
DP16KD mapping writes a memory's initial contents into INITVAL and connects
the address (ADA1 and ADA0 tied low at 4 bits, ADA0 at 2 bits), read from
a ROM of known contents at each width. Where narrow words sit in the
silicon was not checked, because the bitstream database describes the EBR's
configuration bits but not the layout of its data.

`bash tb/unit/ebr/run.sh` checks the model against the RTL that
`synth_ecp5` maps onto it. Nine memories are synthesized into one DP16KD
each, and the run stops if the widths of port A differ from those listed
below. The netlist then runs next to its RTL in Verilator, reading every
address once with writes off and then for 40,000 random cycles of reads,
writes and resets.

| Memory | Widths A, B | Kind |
|---|---|---|
| 16,384 x 1 | 1, 18 | ROM |
| 8,192 x 2 | 2, 2 | one write, one read port |
| 4,096 x 4 | 4, 18 | single port, read before write, output reset in the fabric |
| 512 x 4 | 4, 4 | no initial contents, as the reference table |
| 4,096 x 4 | 4, 4 | a write on each port |
| 2,048 x 9 | 9, 9 | one write, one read port |
| 1,024 x 18 | 18, 18 | ROM |
| 1,024 x 18 | 18, 18 | a write on each port with 9-bit lanes, as the part 2 store |
| 512 x 36 | 36, 36 | four byte enables |

| Model | Result |
|---|---|
| `flow/netlist_cells.v` at b493a21 | `tb_ebr_widths: 507456 passed, 0 failed` |
| narrow words packed without the unused bit 8 | `tb_ebr_widths: 470099 passed, 37357 failed` (the 1, 2 and 4-bit memories) |
| the 4-bit word picked by address bits 1:0 | `tb_ebr_widths: 415936 passed, 91520 failed` |
| `flow/netlist_cells.v` at bbb64d8 | stopped at time 0, `widths 4 and 18 are not modelled` |

`make netlist-smoke` then passed on the netlist of a08913c, with the same
count as the RTL run of the short case at a08913c (366 passed, 0 failed):

```
netlist_smoke: built in 738 s
netlist_smoke: ran in 444 s
tb_top: 332 frames, 28 ignored, 0 allowed drops, 28 reports ignored, 23 host frames sent
tb_top: speed 1777 us simulated in 444 s wall and 441 s cpu, 4.00 us a wall second, 13158586 time steps
tb_top: 366 passed, 0 failed
netlist_smoke: PASS: 366 passed, 0 failed
```

Synthesis took 4 min 12 s, and `make netlist-smoke` 19 min 53 s in all,
with two compile jobs. Note what the model still leaves out. A write from
both ports to one row in the same cycle keeps the later one, where the
device gives an undefined word, and the testbench keeps its two write
ports apart. The synchronous output reset was not exercised at the narrow
widths, because Yosys put that reset in the fabric. The run has no timing.
