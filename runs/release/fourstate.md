# Four-state run after reset

`make fourstate` runs `flow/fourstate.sh`. Icarus 13 cannot read the RTL itself (array parameters in the table header, named struct patterns in `slot_control`, `est_write` and `est_read`), and the top-level testbench needs Verilator, so the run differs from the RTL runs in two ways:

- slang elaborates the RTL and Yosys writes it back as plain Verilog after `proc`, `memory_collect` and a bit-level split of `$bwmux`, with every register and memory left uninitialised;
- `flow/fourstate_tb.sv` is a small Icarus harness that drives the 25 MHz oscillator, reset_n (low for 1 us), both forwarded clocks with the idle byte on every lane, and an idle RGMII receive side with in-band status "link up".

The primitives come from `sim/`, as in the RTL runs. After phy_reset_n rises (the synchronized pin reset, which the core reset follows two cycles later) and 2 us more, the harness samples every nanosecond for 30 us, a little over three symbols. It checks the control outputs (dl_data, dl_clk, rgmii_tx_ctl, rgmii_txc, rgmii_txd, phy_reset_n, led, mdc) and every signal named `*valid`, `*ready` or `*state` in pusch_top or directly inside one of its instances (the unit tops, named `u_*`), 168 signals in the RTL of d7945b8 (287 at a08913c). `wr_dmrs_state` and `out_dmrs_state` are data and left out.

Because processes become muxes, an X on a select gives X where an RTL `if` would take the else branch, so the run is more pessimistic than an RTL simulation would be. Registers without a reset start as X in both.

## First run, working tree of the day

Elaboration took 20 s, the Icarus compile 12 minutes and the run 5 minutes.

```
fourstate: unknown port dl_data from 4.709 us
fourstate: unknown port led from 4.709 us
fourstate: unknown g_pair[0].u_pair.state from 4.709 us
fourstate: unknown u_host_port.desc_ready from 4.709 us
fourstate: FAIL: 83 of 137 signals X or Z between 4.7 and 34.7 us
```

A run with a trace of every signal from the core reset release (`FOURSTATE_PLUSARGS=+dump_us=0.3`) showed the core reset itself unknown. `u_reset_ctrl.soft_count`, which only `pin_rst_n` resets, was X at the release, so `u_core.async_rst_n = pin_rst_n && soft_count == 0` was X and so were `tx_hold`, `tx_eclk_stop` and the transmit edge clock behind ECLKSYNCB.

The cause is the power-up of the simulation, not the reset logic. The harness declared reset_n low and the EHXPLLL model declares LOCK low (`logic locked = 1'b0`). A declaration's initial value makes no event, so `reset_n & core_locked` is 0 from time zero without a falling edge, and the model's output clocks only start at lock. The synchronizer chains in `reset_sync` therefore never see their asynchronous reset or a clock edge while reset is asserted, and go from X straight to 1 when the PLL locks. On the device every flip-flop starts at its reset value after configuration, so the hole exists only in four-state simulation.

## Second run, power-up events

History: the one-line model change of this run was committed later, and
`make fourstate` passes from the fourth run on.

The harness now drives reset_n low from an initial block. A copy of `sim/ehxplll.sv` in the build folder assigned `locked` in an initial block instead of in its declaration, with nothing else changed.

```
fourstate: PASS: 164 signals known at 30000 samples between 4.7 and 34.7 us
```

| Run | RTL | Harness reset_n | EHXPLLL LOCK at time zero | Result |
|---|---|---|---|---|
| first | working tree at bffbd22 | declared low | declared low | 83 of 137 unknown |
| second | working tree at bffbd22, 20 minutes later | driven low | assigned low | 164 of 164 known |
| third, `make fourstate` | working tree at d7945b8 | driven low | declared low (committed model) | 106 of 168 unknown |

Between the first and second runs the signal list grew by the nets between the units in pusch_top (137 to 164). With the committed model the target fails, because LOCK is still declared low. The change to `sim/ehxplll.sv` is one line. The other way to close the hole is an initial value on the chain in `reset_sync` (`logic [STAGES-1:0] chain = '0`), which the device gives anyway.

The failing first run is the check seen to fail. A call without RTL files fails as well (`fourstate: FAIL: no RTL files given`).

Not checked: data signals, and any signal deeper than the unit tops. The run covers 35 us after reset with idle inputs only, so no frame, descriptor or register access reaches the core.

## Fourth run, LOCK set at time zero in the model

`sim/ehxplll.sv` now declares `locked` without a value and sets it to 0 in an initial block, the one-line change tried in the second run. LOCK therefore falls from X to 0 at time zero, and every reset synchronizer behind it sees its asynchronous reset before the PLL locks. `reset_sync` keeps no initial value. `make fourstate BUILD=build/mdio` on the working tree at 6149952, with the uncommitted RTL of other changes (the MDIO master in the host port among them), passed:

```
fourstate_signals: 249 signals, 8 ports and 241 in 39 unit tops
fourstate: PASS: 249 signals known at 30000 samples between 4.7 and 34.7 us
```

The same elaborated netlist and harness, compiled with the committed `sim/ehxplll.sv` in place of the changed one and nothing else, failed as before:

```
fourstate: unknown port dl_data from 4.709 us
fourstate: unknown port mdc from 4.709 us
fourstate: FAIL: 169 of 249 signals X or Z between 4.7 and 34.7 us
```

| Run | RTL | EHXPLLL LOCK at time zero | Result |
|---|---|---|---|
| fourth, `make fourstate` | working tree at 6149952 | assigned low (changed model) | 249 of 249 known |
| fourth, committed model | same elaborated netlist | declared low | 169 of 249 unknown |

Elaboration took under a minute, the Icarus compile 7 minutes and the run 1 minute. The signal list grew from 168 to 249 with the trace capture, part 2 and MDIO logic of the working tree. The primitive tests pass with the changed model, `make -C tb prim` and `make -C tb prim-icarus` (delayf 13, gearing 65, ehxplll 19 and io 8 passed, 0 failed, in both simulators). The coverage of the run is unchanged: idle inputs only, 35 us after reset, control signals of the unit tops.

## Fifth run, commit d955c94

With every multiplier in `mult_reg`, the elaborated netlist instantiates
MULT18X18D, which Icarus did not know (`Unknown module type: MULT18X18D`,
"Icarus could not compile the design"). `flow/fourstate.sh` now also reads
`flow/netlist_cells.v`, whose MULT18X18D model covers the registered use.
With that change and the RTL of d955c94:

```
fourstate_signals: 275 signals, 8 ports and 267 in 39 unit tops
fourstate: PASS: 275 signals known at 30000 samples between 4.7 and 34.7 us
```

## Sixth run, commit da8e33a

`make fourstate` on the RTL after the logic depth pass of every unit, with
no change to the script:

```
fourstate_signals: 287 signals, 8 ports and 279 in 39 unit tops
fourstate: PASS: 287 signals known at 30000 samples between 4.7 and 34.7 us
```

## Seventh run, RTL of a08913c

`make fourstate` on the RTL of a08913c (estimator push and compare
registers, CRC bit compare, part 2 sums in flops, CORDIC shifter source),
with no change to the script:

```
fourstate_signals: 287 signals, 8 ports and 279 in 39 unit tops
fourstate: PASS: 287 signals known at 30000 samples between 4.7 and 34.7 us
```
