# Line coverage of the top-level testbench

`make coverage` builds the top-level testbench with `verilator --coverage-line` (otherwise the build line of `tb/Makefile`), runs the short case, writes an annotated copy of every source and an lcov file with `verilator_coverage --annotate-min 1`, and `flow/coverage.py` takes the lines of the files under `rtl/` from the lcov file. The target is 90% of those lines run at least once, from a passing run. The testbench's own main does not write coverage counts, so the build uses `flow/coverage_main.cpp`, which is the same loop followed by a write of `coverage.dat`.

Verilator places line points in procedural blocks only. Continuous assignments and instances carry none, so files that hold nothing else (`clock_gen`, `dl_tx_io`, `fh_rx_io`, `uci_demap` and the three packages) are listed as structural and left out of the figure. A file with an always or initial block that has no point in the data fails the check, because it would mean the file was not part of the build.

## Runs

Short case: 6 slots from 65533, pairs at +50 and -50 ppm. Both runs took about 6 minutes, 3.5 of them for the build.

| Run | Testbench | RTL lines | Run | Share | Verilator's total with `sim/` and `tb/` | Target |
|---|---|---|---|---|---|---|
| first, working tree at bffbd22 | 206 passed, 7 failed | 3,597 | 3,389 | 94.2% | 86.0% | failed (testbench) |
| second, working tree at d7945b8 | 358 passed, 0 failed | 3,715 | 3,541 | 95.3% | 83.0% | passed |
| third, commit d955c94 | 365 passed, 0 failed | 4,689 | 4,276 | 91.2% | not read | passed |

```
coverage: PASS: 95.3% of the RTL lines run, at least 90%
```

The first run failed because the testbench did (a descriptor rejected with reason 10, one frame of carrier 1 with a bad CRC, no answer to the closing register read and 36 to 38 frames missing per carrier). Least covered RTL files of the second run:

| File | Share | Lines never run |
|---|---|---|
| `rtl/host/host_regs.sv` | 57.7% | 22 |
| `rtl/host/mac_rx.sv` | 82.0% | 11 |
| `rtl/common/phase_table.sv` | 84.4% | 5 |
| `rtl/host/host_core.sv` | 87.7% | 30 |
| `rtl/rx/fh_rx_deskew.sv` | 89.7% | 8 |
| `rtl/rx/fh_rx_deframer.sv` | 89.8% | 10 |
| `rtl/rx/fh_rx_train_control.sv` | 90.4% | 16 |

## Checks seen to fail

Besides the first run, `flow/coverage.py` was run on altered copies of the lcov file of the first run.

| Input | Result |
|---|---|
| a line `XX:garbage` appended | `FAIL: ...:10158: line not understood` |
| the record of `host_regs.sv` removed | `FAIL: no coverage data for rtl/host/host_regs.sv` |
| counts of `host_core`, `est_read` and `slot_control` set to 0 | `FAIL: 68.5% of the RTL lines run, below 90%` |
| no lcov file | `FAIL: [Errno 2] No such file or directory` |

Not covered by this figure: expression, branch and toggle coverage, and the fault cases (`clock_cut`, `lane_fault`), which the short case does not run.

The third run, at d955c94, covers the part 2, trace and MDIO RTL, which the
short case exercises only in part, so the share fell to 91.2%. Least covered
files then: `mdio_master.sv` 35.2% (35 lines), `uci_part2.sv` 62.1% (88),
`skid_buffer.sv` 64.7% (6), `trace_tap.sv` 68.7% (26), `trace_capture.sv`
69.5% (36), `host_regs.sv` 81.1% (18). Those units run in the `registers`,
`part2` and `trace_*` cases, which the figure does not include because it
is taken from the short case alone.
