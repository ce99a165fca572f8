# Near-critical paths shared by the four seeds of a08913c

The four routed seeds of a08913c (`runs/pnr/README.md`) were read with
`python3 flow/routed_paths.py build/pnr/seedN --paths 400 --margin 1.6`. For
each seed the 30 worst core_clk endpoints, the 25 worst of the two rx_sclk
clocks and the 20 worst tx_sclk endpoints were grouped by the unit and signal
of the endpoint, with the four carriers taken together. A group is
near-critical on a seed when one of its endpoints is within 0.6 ns of the
period. The slacks below are those of `routed_paths.py`, whose cell delays
come from the same critical path reports, so they can differ from nextpnr's
own figure by a few hundredths (seed 3 rx_sclk[1], -0.01 against nextpnr's
149.77 MHz).

## Shared groups and changes

Slack in ns of the worst endpoint of the group, with its carrier. A dash means
that no endpoint of the group was among the worst of that seed.

| Group (unit, signal) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Change |
|---|---|---|---|---|---|
| `uci_soft_bits` scaling product into the thresholds, and the multiplier itself | 0.12 (c2) | 0.74 (c2) | 0.40 (c2) | 0.60 (c3) | products in the DSP input and output registers, one fabric stage more (ea625b2) |
| `fh_rx_deframer` CRC matrix and verdict (rx_sclk[1]) | 0.14 (c2) | 0.47 (c2) | 0.34 (c3) | 1.07 (c2) | none |
| `fh_rx_deskew` hunt enables and lane select | - | 0.88 (c3) | -0.01 (c3) | 0.26 (c0, rx_sclk[0]) | step flag and lane bytes formed a cycle ahead of the strobe (6f45e9f) |
| `dl_lane_tx` FIFO word from the crossing FIFO's EBR (tx_sclk) | 0.44 (c0) | 0.66 (c0) | 0.51 (c1) | 0.55 (c0) | word registered beside the EBR and again beside the lanes (89a176c) |

The UCI group has three shapes. On seed 1 the product register stood beside
DSP row 34 and its route to the threshold adders took 6.57 ns, on seed 3 the
scale register reached the unregistered multiplier and its output register
through 5.1 ns of routing, and on seeds 2 and 4 the slot context reached the
second threshold adder through 4.1 and 5.0 ns. The first two are removed by the DSP
registers and the added stage. The third is a value loaded once a slot, which
is left as it is. A copy of the thresholds per component would be the next
step.

The deframer group was not changed. The CRC matrix is already a balanced
parity tree with its register held twice, and the verdict reads 32 registered
compare bits through an AND tree of three levels (5.41 ns of routing on
seed 1). Shortening the verdict needs it a cycle later, which moves the
frame's last FIFO word, and that was not done here.

```
seed 1 core_clk   8.77 ns  g_carrier[2].u_uci.u_soft_bits.soft2_TRELLIS_FF_Q.DI
                  0.40 + 6.57  TRELLIS_FF   X35/Y33    g_carrier[2].u_uci.u_soft_bits.scaled_i1_TRELLIS_FF_Q_10.Q
seed 3 core_clk   Info:      logic  3.07  5.63 Source g_carrier[2].u_uci.u_soft_bits.xq0_MULT18X18D_A9.P2
                  Info:      setup  0.00  8.55 Source g_carrier[2].u_uci.u_soft_bits.scaled_q1_TRELLIS_FF_Q_9.M
seed 1 rx_sclk[1] Info:      setup  0.00  6.53 Source g_carrier[2].u_lanes.u_deframer.fifo_data_TRELLIS_FF_Q_2.DI
                  Info: 1.12 ns logic, 5.41 ns routing
seed 3 rx_sclk[1] ERROR: Max frequency for clock '$glbnet$rx_sclk[1]': 149.77 MHz (FAIL at 150.01 MHz)
                  0.40 + 1.62  TRELLIS_FF   X18/Y83    g_carrier[3].u_lanes.deskew_phase_TRELLIS_FF_Q.Q
seed 4 rx_sclk[0] Info:      setup  0.00  6.40 Source g_carrier[0].u_lanes.u_deskew.word_half_TRELLIS_FF_Q_3.DI
seed 1 tx_sclk    Info:   clk-to-q  4.26  4.26 Source g_carrier[0].u_framer.u_fifo.memory.0.0.DOB3
                  Info:      setup  0.00  6.23 Source g_carrier[0].u_framer.u_lanes.frame_ready_LUT4_D_Z_TRELLIS_FF_DI_1_Q_LUT4_C_A_TRELLIS_FF_Q.M
```

## Groups on one seed only

These groups were near-critical on one seed, or on none but close on more.
None was changed.

| Group (unit, signal) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Reason for no change |
|---|---|---|---|---|---|
| `uci_report` report_ready (core) | - | -0.03 (c2) | - | - | 4.41 ns of the path is a detour on a hop of two tiles, and the next state is already formed for both values of the take |
| `slot_control` entry_slot (core) | - | 0.94 (c3) | - | 0.23 (c1) | slot ring, outside the units changed here |
| `symbol_reader` k and reader_position from the ring head (core) | 0.33 (c1) | 0.96 (c3) | - | - | the path starts in the slot ring and reads the descriptor LUT RAM; one seed |
| `slot_control` slot counts from the carrier reset (core) | 0.50 (c1) | - | - | - | slot ring |
| `descriptor_intake` csi1_sum (core) | - | 0.56 (c1) | 1.08 (c0) | - | slot ring |
| `reader_fifo` head_data (core) | - | - | 0.57 (c2) | - | one seed |
| `dl_frame_build` crc_input (core) | 0.60 (c3) | - | 0.93 (c3) | - | at the limit on one seed |
| `trace_capture` odd_address (core) | - | - | - | 0.39 | host port |
| `reader_equalizer` pr8 and pi8 (core) | - | 0.64 (c3) | 0.92 (c3) | 0.84 (c3) | never within 0.6 ns; the floor shift between two DSP blocks |
| `fh_rx_deframer` word compares into the state (rx_sclk[1]) | 0.68 (c2) | 0.48 (c2) | - | 0.86 (c2) | one seed |
| `fh_rx_train_control` home and cursor (rx_sclk[1]) | - | - | 0.43 (c3) | 0.87 (c2) | one seed |
| `fh_rx_eye_tracker` busy from its reset (rx_sclk[1]) | 1.27 (c3) | - | 0.55 (c3) | 1.57 (c3) | one seed |

## Checks and what was not run

The changed units pass their testbenches and were timed alone before and
after (`runs/ooc/uci.md`, `runs/ooc/dl_framer.md`, `runs/ooc/rx.md`). The
top-level testbench passes on the RTL of 6f45e9f in these cases:

| Case | Checks passed |
|---|---|
| short | 366 |
| stall | 1,020 |
| part2 | 443 |
| uci_scale_write | 394 |
| trace_soft_bits | 398 |
| reset_tx | 522 |
| lane_fault | 2,545 |
| reset_core | 873 |
| clock_cut | 2,440 |

The netlist of 6f45e9f has `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and
`REG_OUTPUT_CLK` at `CLK0` on the eight scaling multipliers of the four UCI
units. `flow/logic_depth.py` on it lists no endpoint of `uci_soft_bits`,
`dl_lane_tx` or `fh_rx_deskew` above 85% of its period, and 89 endpoints
above it in all, as on the netlist of a08913c. One of them is `report_ready`
of `uci_report` in every carrier (7.78 ns, six LUT levels from the report's
discard flag through the take), the endpoint that fails on seed 2; it was
left for a change of the report handshake, which is more than a register.

The whole image was not placed and routed with these changes, so whether the
four seeds gain is open until `make seeds-summary` runs on them. The UCI
change adds a core cycle between the last RE of a slot and its queued report,
which no port timing of the specification names; against the HARQ-ACK budget
of the architecture it is 8.9 ns.
