# Clock crossings of the routed image

## Core ends held synchronously: seeds 1 to 4 of 7ab427a

`make crossings` on a clean checkout of 7ab427a passes on every seed:
"check_crossings: PASS: 535 crossings, all listed and bounded". The core
end of every receive FIFO, decoder-link FIFO, host frame FIFO and event
handshake into the core keeps only the core reset asynchronous and takes
the other domain's reset through a two-flop synchronizer of that domain's
reset flop (budgets document, "Clock crossings"), so none of the flags of
the run below is read across a reset any more. flow/crossings.txt lost the
11 rows of the core-side reset synchronizers, which now take the core
reset alone, and gained:

| Rows | Kind | What |
|---|---|---|
| 10 | sync | the far reset into the receive FIFO read ends and event handshakes (rx_sclk, host_rx), the decoder-link FIFO write ends (tx_sclk), and the transmit frame FIFO write end (host_tx and the host PLL lock) |
| 3 | ebr | the write ports of the receive FIFO memories, reached from write pointers that the core reset clears; the counts of the framer and transmit frame FIFO rows double for their read ports |
| 4 | static | the trainers' `nibble` and the train control's `delay_cflag` readers of the I/O cells that the lane reset clears, a false alarm for the reason given below |

The routed paths of the new synchronizers are 1.37 to 2.41 ns on seed 1,
within one core period.

## Registers cleared by another clock's reset: seed 1 of a6b7e85

`python3 flow/check_crossings.py RUN --out crossings.txt` on seed 1 of
a6b7e85, whose RTL is that of 36ea9a8 and which meets every clock
("report_pnr: PASS: every timed clock meets setup and no hold violation
is reported"). The check of 23b02c2 follows each asynchronous clear to the
domain resets that assert it (budgets document, "Crossing check"), and it
fails. The 471 crossings that the check of a6b7e85 passes are found
unchanged, and 527 more come from registers that a reset of another clock
clears. Of those, 505 match no row and 22 are EBR ports that push five ebr
rows past their count.

```
check_crossings: unlisted crossing host_tx_clk -> core_clk into u_host_port.u_core.tx_end_TRELLIS_FF_Q (data, from u_host_port.u_tx_fifo.wr_resetting_TRELLIS_FF_Q, cleared by u_host_port.u_tx_fifo.u_rd_to_wr.rst_n_LUT4_D_Z, which the host_tx_clk reset host_tx_rst_n asserts)
check_crossings: unlisted crossing tx_sclk -> core_clk into g_carrier[0].dl_ready_TRELLIS_FF_Q (data, from g_carrier[0].u_framer.fifo_room_TRELLIS_FF_Q, cleared by g_carrier[0].u_framer.u_build.link_down, which the tx_sclk reset tx_rst_n asserts)
check_crossings: unlisted crossing rx_sclk[0] -> core_clk into g_carrier[0].u_lanes.u_unpack.head_TRELLIS_FF_Q_9 (data, from g_carrier[0].u_lanes.u_fifo.rd_valid_TRELLIS_FF_Q, cleared by g_carrier[0].u_lanes.u_fifo.rd_run_n_LUT4_D_Z, which the rx_sclk[0] reset pair_rx_rst_n[0] asserts)
check_crossings: crossings.txt:54 ebr core_clk -> tx_sclk: expects 16 crossings, found 32
check_crossings: FAIL: 510 problems in 998 crossings
```

| Check | Crossings | Result |
|---|---|---|
| a6b7e85 | 471 | PASS, all listed and bounded |
| 23b02c2 | 998 | FAIL, 505 unlisted, 5 ebr rows off their count |

The clear names are those of the routed netlist, in which the net of a
synchronizer's output takes the name of one of its users
(`u_rd_to_wr.rst_n_LUT4_D_Z` is the transmit FIFO's `wr_run_n`). These
registers are read directly by logic of another clock's reset domain:

| Register | Reset | Read directly by |
|---|---|---|
| `u_host_port.u_tx_fifo.wr_resetting` (`tx_resetting`) | host_tx_rst_n | 37 core flops: six one-hot frame states of `host_core`, 24 frame registers (`tx_sequence`, `tx_commit`, `tx_rollback`, `report_done`, `header_shift`, `trace_cut`), `tx_wr_en`, five in `frame_ledger`, `frame_cut` of `trace_capture` |
| `u_host_port.u_tx_fifo.wr_free` (`tx_free`) | host_tx_rst_n | `start_gate` of `host_core` |
| `u_host_port.u_rx_fifo.rd_resetting` (`rx_resetting`) | host_rx_rst_n | `rx_held`, `rx_held_valid`, `rx_held_last` through `fetch` (11 flops), and `rx_resetting_q`, a single flop whose output goes to logic |
| `u_host_port.u_rx_fifo.g_direct.rd_none` (`rx_empty`) | host_rx_rst_n | the same 11 flops |
| `u_host_port.u_bad_sync`, destination toggle and `dst_seen` | host_rx_rst_n | `host_frames_bad`, 32 flops |
| `g_carrier[c].u_framer.fifo_room` | tx_rst_n | `g_carrier[c].dl_ready`, one flop a carrier |
| `g_carrier[c].u_framer.u_core_run` output (`core_run_n`) | tx_rst_n | `discard` and `frame_dropped` of `dl_frame_build`, two flops a carrier |
| `g_carrier[c].u_lanes.u_fifo.rd_valid` | pair_rx_rst_n[p] | 76 flops of `fh_rx_unpack` a carrier |
| `g_carrier[c].u_lanes.u_fault_sync` and `u_overflow_sync`, destination toggle and `dst_seen` | pair_rx_rst_n[p] | the event counts of `fh_rx_lanes`, two flops a carrier |

Three groups are false alarms, because the value taken is never used:

- The ports of the six FIFO memories (16 read and 16 write ports of the
  framers, 4 and 4 of the receive lanes, one and one of each host FIFO),
  reached from pointers and enables that the other side's reset clears. A
  word written or read while both pointers are reset is never read.
- `u_host_port.u_tx_fifo.g_output.output_data` (9 host_tx flops without a
  reset), loaded by `rd_step` while a core reset clears the read side. The
  core reset asserts host_tx_rst_n as well, and the word is loaded again
  before `output_valid` is set.
- The lane trainers' `nibble` registers (32 on each rx_sclk) and the train
  control's `delay_cflag` registers (2 on each), which read the IDDRX2F
  outputs that `g_pair[p].lane_reset` clears. `lane_reset` rises in the
  core cycle in which the rx reset request falls, or a cycle after it, and
  falls in P_SETTLE while the rx domain is still held, so every reader is
  in reset when the outputs change. The check sees `lane_reset` and
  `rx_release_n` as two roots, and it takes every clocked output of an I/O
  cell with a reset as cleared by it, CFLAG included.

Not run: seeds other than 1, and the check on a mended RTL.

## History: seed 1 of c45f075

History: the check before registers cleared by another clock's reset were
followed, superseded by the run of a6b7e85 above.

`python3 flow/check_crossings.py RUN --out crossings.txt` (the body of
`make crossings`) on seed 1 of c45f075 (`runs/pnr/README.md`), which meets
every clock. Every one of the 471 crossing flops and EBRs of the netlist
matches a row of `flow/crossings.txt`, every row its count, and every
routed pair is within its bound; seed 2 of c45f075 passes as well. The
three crossings more than at a08913c are the frames-sent toggle of the
host port's frame ledger and its reset synchronizer.

Since synthesis merges the reset synchronizers into their units
(247c090), the later stages of a synchronizer take the name of the unit's
net (`u_fifo.rd_run_n_TRELLIS_FF_Q` in place of
`u_fifo.u_rd_reset.chain_TRELLIS_FF_Q_1`). The check therefore counts a
reset crossing whose data input comes straight from a stage of a listed
synchronizer, with the same two clocks, as that synchronizer's next stage.
Before that rule the check failed on seed 1 of c45f075 with 64 problems
("reset core_clk -> tx_sclk: expects 8 crossings, found 4" and 28
unlisted stages), and `flow/test_check_crossings.py` has a case each for
the merged stage and for a reset flop fed from elsewhere, which stays
unlisted.

```
kind    from         to           count  worst ns  bound ns  pattern
gray    rx_sclk[0]   core_clk        20     3.250     8.888  g_carrier[*].u_lanes.u_fifo.u_wr_to_rd.*
gray    rx_sclk[1]   core_clk        20     3.202     8.888  g_carrier[*].u_lanes.u_fifo.u_wr_to_rd.*
gray    core_clk     rx_sclk[0]      20     3.777     6.666  g_carrier[*].u_lanes.u_fifo.u_rd_to_wr.*
gray    core_clk     rx_sclk[1]      20     4.184     6.666  g_carrier[*].u_lanes.u_fifo.u_rd_to_wr.*
ebr     rx_sclk[0]   core_clk         2         -         -  g_carrier[*].u_lanes.u_fifo.memory*
ebr     rx_sclk[1]   core_clk         2         -         -  g_carrier[*].u_lanes.u_fifo.memory*
reset   rx_sclk[0]   core_clk         4     3.250     8.888  g_carrier[*].u_lanes.u_fifo.u_rd_reset.*
reset   rx_sclk[1]   core_clk         4     3.202     8.888  g_carrier[*].u_lanes.u_fifo.u_rd_reset.*
sync    rx_sclk[0]   core_clk        10     3.250     8.888  g_carrier[*].u_lanes.u_status_sync.*
sync    rx_sclk[1]   core_clk        10     3.202     8.888  g_carrier[*].u_lanes.u_status_sync.*
pulse   rx_sclk[0]   core_clk         2     3.250     8.888  g_carrier[*].u_lanes.u_fault_sync.u_to_dst.*
pulse   rx_sclk[1]   core_clk         2     3.202     8.888  g_carrier[*].u_lanes.u_fault_sync.u_to_dst.*
pulse   core_clk     rx_sclk[0]       2     3.777     6.666  g_carrier[*].u_lanes.u_fault_sync.u_to_src.*
pulse   core_clk     rx_sclk[1]       2     4.184     6.666  g_carrier[*].u_lanes.u_fault_sync.u_to_src.*
pulse   rx_sclk[0]   core_clk         2     3.250     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_to_dst.*
pulse   rx_sclk[1]   core_clk         2     3.202     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_to_dst.*
pulse   core_clk     rx_sclk[0]       2     3.777     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_to_src.*
pulse   core_clk     rx_sclk[1]       2     4.184     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_to_src.*
reset   rx_sclk[0]   core_clk         4     3.250     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_dst_reset.*
reset   rx_sclk[1]   core_clk         4     3.202     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_dst_reset.*
reset   core_clk     rx_sclk[0]       4     3.777     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_src_reset.*
reset   core_clk     rx_sclk[1]       4     4.184     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_src_reset.*
reset   rx_sclk[0]   core_clk         4     3.250     8.888  g_carrier[*].u_lanes.u_fault_sync.u_dst_reset.*
reset   rx_sclk[1]   core_clk         4     3.202     8.888  g_carrier[*].u_lanes.u_fault_sync.u_dst_reset.*
reset   core_clk     rx_sclk[0]       4     3.777     6.666  g_carrier[*].u_lanes.u_fault_sync.u_src_reset.*
reset   core_clk     rx_sclk[1]       4     4.184     6.666  g_carrier[*].u_lanes.u_fault_sync.u_src_reset.*
reset   core_clk     rx_sclk[0]       4     3.777     6.666  g_carrier[*].u_lanes.u_fifo.u_wr_reset.*
reset   core_clk     rx_sclk[1]       4     4.184     6.666  g_carrier[*].u_lanes.u_fifo.u_wr_reset.*
sync    rx_sclk[0]   core_clk         1     3.250     8.888  g_pair[0].u_pair.u_alive_sync.*
sync    rx_sclk[1]   core_clk         1     3.202     8.888  g_pair[1].u_pair.u_alive_sync.*
reset   core_clk     rx_sclk[0]       2     3.777     6.666  g_pair[0].u_pair.u_monitor_reset.*
reset   core_clk     rx_sclk[1]       2     4.184     6.666  g_pair[1].u_pair.u_monitor_reset.*
reset   core_clk     rx_sclk[0]       2     3.777     6.666  g_pair[0].u_pair.u_rx_reset.*
reset   core_clk     rx_sclk[1]       2     4.184     6.666  g_pair[1].u_pair.u_rx_reset.*
static  core_clk     rx_sclk[0]       8         -         -  fh_data[*]$tr_io$IOL
static  core_clk     rx_sclk[1]       8         -         -  fh_data[*]$tr_io$IOL
gray    core_clk     tx_sclk         48     5.853     6.666  g_carrier[*].u_framer.u_fifo.u_wr_to_rd.*
gray    tx_sclk      core_clk        48     4.553     8.888  g_carrier[*].u_framer.u_fifo.u_rd_to_wr.*
gray    core_clk     tx_sclk         40     5.853     6.666  g_carrier[*].u_framer.u_frames_sync.*
ebr     core_clk     tx_sclk         16         -         -  g_carrier[*].u_framer.u_fifo.memory*
reset   core_clk     tx_sclk          8     5.853     6.666  g_carrier[*].u_framer.u_fifo.u_rd_reset.*
reset   tx_sclk      core_clk         8     4.553     8.888  g_carrier[*].u_framer.u_fifo.u_wr_reset.*
reset   tx_sclk      core_clk         8     4.553     8.888  g_carrier[*].u_framer.u_core_run.*
reset   core_clk     tx_sclk          8     5.853     6.666  g_carrier[*].u_framer.u_tx_run.*
gray    rgmii_rxc    core_clk        12     3.425     8.888  u_host_port.u_rx_fifo.u_wr_to_rd.*
gray    core_clk     rgmii_rxc       12     5.358     8.000  u_host_port.u_rx_fifo.u_rd_to_wr.*
ebr     rgmii_rxc    core_clk         1         -         -  u_host_port.u_rx_fifo.memory*
reset   rgmii_rxc    core_clk         2     3.425     8.888  u_host_port.u_rx_fifo.u_rd_reset.*
reset   core_clk     rgmii_rxc        2     5.358     8.000  u_host_port.u_rx_fifo.u_wr_reset.*
gray    core_clk     host_tx_clk     12     3.482     8.000  u_host_port.u_tx_fifo.u_wr_to_rd.*
gray    host_tx_clk  core_clk        12     2.246     8.888  u_host_port.u_tx_fifo.u_rd_to_wr.*
ebr     core_clk     host_tx_clk      1         -         -  u_host_port.u_tx_fifo.memory*
reset   core_clk     host_tx_clk      2     3.482     8.000  u_host_port.u_tx_fifo.u_rd_reset.*
reset   host_tx_clk  core_clk         2     2.246     8.888  u_host_port.u_tx_fifo.u_wr_reset.*
sync    rgmii_rxc    core_clk         1     3.425     8.888  u_host_port.u_link_sync.*
reset   core_clk     rgmii_rxc        2     5.358     8.000  u_host_port.u_link_reset.*
pulse   rgmii_rxc    core_clk         1     3.425     8.888  u_host_port.u_bad_sync.u_to_dst.*
pulse   core_clk     rgmii_rxc        1     5.358     8.000  u_host_port.u_bad_sync.u_to_src.*
reset   core_clk     rgmii_rxc        2     5.358     8.000  u_host_port.u_bad_sync.u_src_reset.*
reset   rgmii_rxc    core_clk         2     3.425     8.888  u_host_port.u_bad_sync.u_dst_reset.*
sync    pin          core_clk         1         -         -  u_host_port.u_status_sync.*
sync    pin          core_clk         1         -         -  u_host_port.u_mdio.u_mdio_sync.*
sync    host_tx_clk  core_clk         1     2.246     8.888  u_host_port.u_sent_sync.*
reset   core_clk     host_tx_clk      2     3.482     8.000  u_host_port.u_sent_reset.*
sync    pll_lock     core_clk         3         -         -  u_host_port.u_status_sync.*
reset   pll_lock     core_clk         2         -         -  u_por.*
reset   pin          core_clk         2         -         -  u_por.*
reset   pll_lock     core_clk         2         -         -  u_reset_ctrl.u_pin.*
reset   pin          core_clk         2         -         -  u_reset_ctrl.u_pin.*
reset   pll_lock     core_clk         2         -         -  u_reset_ctrl.u_tx_seq.*
reset   pll_lock     host_tx_clk      2         -         -  u_reset_ctrl.u_host_tx.*
reset   core_clk     tx_sclk          2     5.853     6.666  u_reset_ctrl.u_tx.*
reset   core_clk     rgmii_rxc        2     5.358     8.000  u_reset_ctrl.u_host_rx.*
reset   core_clk     host_tx_clk      2     3.482     8.000  u_reset_ctrl.u_host_tx.*
```

Two changes made it pass. Each receive pair now takes its own copy of the
core reset, released two cycles after it by a synchronizer beside the pair,
so the pair's monitor and rx reset synchronizers are entered from nearby:
the worst core to rx_sclk path, 7.29 and 7.07 ns at d955c94 against
6.67 ns, was 3.4 to 4.8 ns on the four seeds of f29b829, 3.4 and 3.5 ns
on seed 2 of 445dc50, 4.6 and 3.0 ns on seed 3 of da8e33a and 4.6 and 5.9 ns on seed 1 of a08913c. And the list follows the per-unit mapping of synthesis, which
names a synchronizer's second flop after its output and no longer merges
synchronizers with the same inputs: the receive FIFO's write-side reset,
the pulse synchronizers' own resets, the framer's transmit run and the pin
reset synchronizer are separate rows now, each matched by its instance.

nextpnr reports only the worst path of each clock pair, so a pair is
bounded only when its worst path is within the destination period; here
every pair is. Review row 26 (the PLL lock outputs into the core clock) is
the `u_host_port.u_status_sync` row, with no launching clock.


## History: seed 1 of a08913c

History: superseded by the run of c45f075 above.


`python3 flow/check_crossings.py RUN --out crossings.txt` (the body of
`make crossings`) on seed 1 of a08913c (`runs/pnr/README.md`), which meets
every clock. Every one of the 468 crossing flops and EBRs of the netlist
matches a row of `flow/crossings.txt`, every row its count, and every
routed pair is within its bound. Seeds 2, 3 and 4 of a08913c pass as
well. Of earlier runs, seeds 1 and 3 of f901a53 passed, and seed 1 of the
run before f901a53 and seed 4 of da8e33a failed on a core to tx_sclk path
into a framer FIFO's read-side reset synchronizer (7.176 and 6.670 ns
against 6.666 ns).

```
kind    from         to           count  worst ns  bound ns  pattern
gray    rx_sclk[0]   core_clk        20     4.986     8.888  g_carrier[*].u_lanes.u_fifo.u_wr_to_rd.*
gray    rx_sclk[1]   core_clk        20     5.520     8.888  g_carrier[*].u_lanes.u_fifo.u_wr_to_rd.*
gray    core_clk     rx_sclk[0]      20     4.556     6.666  g_carrier[*].u_lanes.u_fifo.u_rd_to_wr.*
gray    core_clk     rx_sclk[1]      20     5.871     6.666  g_carrier[*].u_lanes.u_fifo.u_rd_to_wr.*
ebr     rx_sclk[0]   core_clk         2         -         -  g_carrier[*].u_lanes.u_fifo.memory*
ebr     rx_sclk[1]   core_clk         2         -         -  g_carrier[*].u_lanes.u_fifo.memory*
reset   rx_sclk[0]   core_clk         4     4.986     8.888  g_carrier[*].u_lanes.u_fifo.u_rd_reset.*
reset   rx_sclk[1]   core_clk         4     5.520     8.888  g_carrier[*].u_lanes.u_fifo.u_rd_reset.*
sync    rx_sclk[0]   core_clk        10     4.986     8.888  g_carrier[*].u_lanes.u_status_sync.*
sync    rx_sclk[1]   core_clk        10     5.520     8.888  g_carrier[*].u_lanes.u_status_sync.*
pulse   rx_sclk[0]   core_clk         2     4.986     8.888  g_carrier[*].u_lanes.u_fault_sync.u_to_dst.*
pulse   rx_sclk[1]   core_clk         2     5.520     8.888  g_carrier[*].u_lanes.u_fault_sync.u_to_dst.*
pulse   core_clk     rx_sclk[0]       2     4.556     6.666  g_carrier[*].u_lanes.u_fault_sync.u_to_src.*
pulse   core_clk     rx_sclk[1]       2     5.871     6.666  g_carrier[*].u_lanes.u_fault_sync.u_to_src.*
pulse   rx_sclk[0]   core_clk         2     4.986     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_to_dst.*
pulse   rx_sclk[1]   core_clk         2     5.520     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_to_dst.*
pulse   core_clk     rx_sclk[0]       2     4.556     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_to_src.*
pulse   core_clk     rx_sclk[1]       2     5.871     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_to_src.*
reset   rx_sclk[0]   core_clk         4     4.986     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_dst_reset.*
reset   rx_sclk[1]   core_clk         4     5.520     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_dst_reset.*
reset   core_clk     rx_sclk[0]       4     4.556     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_src_reset.*
reset   core_clk     rx_sclk[1]       4     5.871     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_src_reset.*
reset   rx_sclk[0]   core_clk         4     4.986     8.888  g_carrier[*].u_lanes.u_fault_sync.u_dst_reset.*
reset   rx_sclk[1]   core_clk         4     5.520     8.888  g_carrier[*].u_lanes.u_fault_sync.u_dst_reset.*
reset   core_clk     rx_sclk[0]       4     4.556     6.666  g_carrier[*].u_lanes.u_fault_sync.u_src_reset.*
reset   core_clk     rx_sclk[1]       4     5.871     6.666  g_carrier[*].u_lanes.u_fault_sync.u_src_reset.*
reset   core_clk     rx_sclk[0]       4     4.556     6.666  g_carrier[*].u_lanes.u_fifo.u_wr_reset.*
reset   core_clk     rx_sclk[1]       4     5.871     6.666  g_carrier[*].u_lanes.u_fifo.u_wr_reset.*
sync    rx_sclk[0]   core_clk         1     4.986     8.888  g_pair[0].u_pair.u_alive_sync.*
sync    rx_sclk[1]   core_clk         1     5.520     8.888  g_pair[1].u_pair.u_alive_sync.*
reset   core_clk     rx_sclk[0]       2     4.556     6.666  g_pair[0].u_pair.u_monitor_reset.*
reset   core_clk     rx_sclk[1]       2     5.871     6.666  g_pair[1].u_pair.u_monitor_reset.*
reset   core_clk     rx_sclk[0]       2     4.556     6.666  g_pair[0].u_pair.u_rx_reset.*
reset   core_clk     rx_sclk[1]       2     5.871     6.666  g_pair[1].u_pair.u_rx_reset.*
static  core_clk     rx_sclk[0]       8         -         -  fh_data[*]$tr_io$IOL
static  core_clk     rx_sclk[1]       8         -         -  fh_data[*]$tr_io$IOL
gray    core_clk     tx_sclk         48     4.599     6.666  g_carrier[*].u_framer.u_fifo.u_wr_to_rd.*
gray    tx_sclk      core_clk        48     5.450     8.888  g_carrier[*].u_framer.u_fifo.u_rd_to_wr.*
gray    core_clk     tx_sclk         40     4.599     6.666  g_carrier[*].u_framer.u_frames_sync.*
ebr     core_clk     tx_sclk         16         -         -  g_carrier[*].u_framer.u_fifo.memory*
reset   core_clk     tx_sclk          8     4.599     6.666  g_carrier[*].u_framer.u_fifo.u_rd_reset.*
reset   tx_sclk      core_clk         8     5.450     8.888  g_carrier[*].u_framer.u_fifo.u_wr_reset.*
reset   tx_sclk      core_clk         8     5.450     8.888  g_carrier[*].u_framer.u_core_run.*
reset   core_clk     tx_sclk          8     4.599     6.666  g_carrier[*].u_framer.u_tx_run.*
gray    rgmii_rxc    core_clk        12     2.977     8.888  u_host_port.u_rx_fifo.u_wr_to_rd.*
gray    core_clk     rgmii_rxc       12     5.616     8.000  u_host_port.u_rx_fifo.u_rd_to_wr.*
ebr     rgmii_rxc    core_clk         1         -         -  u_host_port.u_rx_fifo.memory*
reset   rgmii_rxc    core_clk         2     2.977     8.888  u_host_port.u_rx_fifo.u_rd_reset.*
reset   core_clk     rgmii_rxc        2     5.616     8.000  u_host_port.u_rx_fifo.u_wr_reset.*
gray    core_clk     host_tx_clk     12     5.311     8.000  u_host_port.u_tx_fifo.u_wr_to_rd.*
gray    host_tx_clk  core_clk        12     2.456     8.888  u_host_port.u_tx_fifo.u_rd_to_wr.*
ebr     core_clk     host_tx_clk      1         -         -  u_host_port.u_tx_fifo.memory*
reset   core_clk     host_tx_clk      2     5.311     8.000  u_host_port.u_tx_fifo.u_rd_reset.*
reset   host_tx_clk  core_clk         2     2.456     8.888  u_host_port.u_tx_fifo.u_wr_reset.*
sync    rgmii_rxc    core_clk         1     2.977     8.888  u_host_port.u_link_sync.*
reset   core_clk     rgmii_rxc        2     5.616     8.000  u_host_port.u_link_reset.*
pulse   rgmii_rxc    core_clk         1     2.977     8.888  u_host_port.u_bad_sync.u_to_dst.*
pulse   core_clk     rgmii_rxc        1     5.616     8.000  u_host_port.u_bad_sync.u_to_src.*
reset   core_clk     rgmii_rxc        2     5.616     8.000  u_host_port.u_bad_sync.u_src_reset.*
reset   rgmii_rxc    core_clk         2     2.977     8.888  u_host_port.u_bad_sync.u_dst_reset.*
sync    pin          core_clk         1         -         -  u_host_port.u_status_sync.*
sync    pin          core_clk         1         -         -  u_host_port.u_mdio.u_mdio_sync.*
sync    pll_lock     core_clk         3         -         -  u_host_port.u_status_sync.*
reset   pll_lock     core_clk         2         -         -  u_por.*
reset   pin          core_clk         2         -         -  u_por.*
reset   pll_lock     core_clk         2         -         -  u_reset_ctrl.u_pin.*
reset   pin          core_clk         2         -         -  u_reset_ctrl.u_pin.*
reset   pll_lock     core_clk         2         -         -  u_reset_ctrl.u_tx_seq.*
reset   pll_lock     host_tx_clk      2         -         -  u_reset_ctrl.u_host_tx.*
reset   core_clk     tx_sclk          2     4.599     6.666  u_reset_ctrl.u_tx.*
reset   core_clk     rgmii_rxc        2     5.616     8.000  u_reset_ctrl.u_host_rx.*
reset   core_clk     host_tx_clk      2     5.311     8.000  u_reset_ctrl.u_host_tx.*
```