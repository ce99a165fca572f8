# Clock crossings of the routed image

`python3 flow/check_crossings.py RUN --out crossings.txt` (the body of
`make crossings`) on seed 1 of d955c94 (`runs/pnr/README.md`), after the
counts of the reset rows of `flow/crossings.txt` were raised for the
synchronizers that are now kept apart (2 to 4 per receive pair, 2 to 8 on
the transmit side). Every one of the 468 crossing flops and EBRs of the
netlist matches a listed row; the check fails on the routed bounds.

```
kind    from         to           count  worst ns  bound ns  pattern
gray    rx_sclk[0]   core_clk        20     3.361     8.888  g_carrier[*].u_lanes.u_fifo.u_wr_to_rd.chain*
gray    rx_sclk[1]   core_clk        20     3.736     8.888  g_carrier[*].u_lanes.u_fifo.u_wr_to_rd.chain*
gray    core_clk     rx_sclk[0]      20     7.286     6.666  g_carrier[*].u_lanes.u_fifo.u_rd_to_wr.chain*
gray    core_clk     rx_sclk[1]      20     7.068     6.666  g_carrier[*].u_lanes.u_fifo.u_rd_to_wr.chain*
ebr     rx_sclk[0]   core_clk         2         -         -  g_carrier[*].u_lanes.u_fifo.memory*
ebr     rx_sclk[1]   core_clk         2         -         -  g_carrier[*].u_lanes.u_fifo.memory*
reset   rx_sclk[0]   core_clk         4     3.361     8.888  g_carrier[*].u_lanes.u_fifo.u_rd_reset.chain*
reset   rx_sclk[1]   core_clk         4     3.736     8.888  g_carrier[*].u_lanes.u_fifo.u_rd_reset.chain*
sync    rx_sclk[0]   core_clk        10     3.361     8.888  g_carrier[*].u_lanes.u_status_sync.chain*
sync    rx_sclk[1]   core_clk        10     3.736     8.888  g_carrier[*].u_lanes.u_status_sync.chain*
pulse   rx_sclk[0]   core_clk         2     3.361     8.888  g_carrier[*].u_lanes.u_fault_sync.u_to_dst.chain*
pulse   rx_sclk[1]   core_clk         2     3.736     8.888  g_carrier[*].u_lanes.u_fault_sync.u_to_dst.chain*
pulse   core_clk     rx_sclk[0]       2     7.286     6.666  g_carrier[*].u_lanes.u_fault_sync.u_to_src.chain*
pulse   core_clk     rx_sclk[1]       2     7.068     6.666  g_carrier[*].u_lanes.u_fault_sync.u_to_src.chain*
pulse   rx_sclk[0]   core_clk         2     3.361     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_to_dst.chain*
pulse   rx_sclk[1]   core_clk         2     3.736     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_to_dst.chain*
pulse   core_clk     rx_sclk[0]       2     7.286     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_to_src.chain*
pulse   core_clk     rx_sclk[1]       2     7.068     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_to_src.chain*
reset   rx_sclk[0]   core_clk         4     3.361     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_dst_reset.chain*
reset   rx_sclk[1]   core_clk         4     3.736     8.888  g_carrier[*].u_lanes.u_overflow_sync.u_dst_reset.chain*
reset   core_clk     rx_sclk[0]       4     7.286     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_src_reset.chain*
reset   core_clk     rx_sclk[1]       4     7.068     6.666  g_carrier[*].u_lanes.u_overflow_sync.u_src_reset.chain*
sync    rx_sclk[0]   core_clk         1     3.361     8.888  g_pair[0].u_pair.u_alive_sync.chain*
sync    rx_sclk[1]   core_clk         1     3.736     8.888  g_pair[1].u_pair.u_alive_sync.chain*
reset   core_clk     rx_sclk[0]       2     7.286     6.666  g_pair[0].u_pair.u_monitor_reset.chain*
reset   core_clk     rx_sclk[1]       2     7.068     6.666  g_pair[1].u_pair.u_monitor_reset.chain*
reset   core_clk     rx_sclk[0]       2     7.286     6.666  g_pair[0].u_pair.u_rx_reset.chain*
reset   core_clk     rx_sclk[1]       2     7.068     6.666  g_pair[1].u_pair.u_rx_reset.chain*
static  core_clk     rx_sclk[0]       8         -         -  fh_data[*]$tr_io$IOL
static  core_clk     rx_sclk[1]       8         -         -  fh_data[*]$tr_io$IOL
gray    core_clk     tx_sclk         48     3.914     6.666  g_carrier[*].u_framer.u_fifo.u_wr_to_rd.chain*
gray    tx_sclk      core_clk        48     3.530     8.888  g_carrier[*].u_framer.u_fifo.u_rd_to_wr.chain*
gray    core_clk     tx_sclk         40     3.914     6.666  g_carrier[*].u_framer.u_frames_sync.chain*
ebr     core_clk     tx_sclk         16         -         -  g_carrier[*].u_framer.u_fifo.memory*
reset   core_clk     tx_sclk          8     3.914     6.666  g_carrier[*].u_framer.u_fifo.u_rd_reset.chain*
reset   tx_sclk      core_clk         8     3.530     8.888  g_carrier[*].u_framer.u_fifo.u_wr_reset.chain*
reset   tx_sclk      core_clk         8     3.530     8.888  g_carrier[*].u_framer.u_core_run.chain*
gray    rgmii_rxc    core_clk        12     1.992     8.888  u_host_port.u_rx_fifo.u_wr_to_rd.chain*
gray    core_clk     rgmii_rxc       12     1.964     8.000  u_host_port.u_rx_fifo.u_rd_to_wr.chain*
ebr     rgmii_rxc    core_clk         1         -         -  u_host_port.u_rx_fifo.memory*
reset   rgmii_rxc    core_clk         2     1.992     8.888  u_host_port.u_rx_fifo.u_rd_reset.chain*
reset   core_clk     rgmii_rxc        2     1.964     8.000  u_host_port.u_rx_fifo.u_wr_reset.chain*
gray    core_clk     host_tx_clk     12     2.116     8.000  u_host_port.u_tx_fifo.u_wr_to_rd.chain*
gray    host_tx_clk  core_clk        12     1.811     8.888  u_host_port.u_tx_fifo.u_rd_to_wr.chain*
ebr     core_clk     host_tx_clk      1         -         -  u_host_port.u_tx_fifo.memory*
reset   core_clk     host_tx_clk      2     2.116     8.000  u_host_port.u_tx_fifo.u_rd_reset.chain*
reset   host_tx_clk  core_clk         2     1.811     8.888  u_host_port.u_tx_fifo.u_wr_reset.chain*
sync    rgmii_rxc    core_clk         1     1.992     8.888  u_host_port.u_link_sync.chain*
reset   core_clk     rgmii_rxc        2     1.964     8.000  u_host_port.u_link_reset.chain*
pulse   rgmii_rxc    core_clk         1     1.992     8.888  u_host_port.u_bad_sync.u_to_dst.chain*
pulse   core_clk     rgmii_rxc        1     1.964     8.000  u_host_port.u_bad_sync.u_to_src.chain*
sync    pin          core_clk         1         -         -  u_host_port.u_status_sync.chain*
sync    pin          core_clk         1         -         -  u_host_port.u_mdio.u_mdio_sync.chain*
sync    pll_lock     core_clk         3         -         -  u_host_port.u_status_sync.chain*
reset   pll_lock     core_clk         1         -         -  u_por.chain*
reset   pin          core_clk         1         -         -  u_por.chain*
reset   pll_lock     core_clk         1         -         -  phy_reset_n_TRELLIS_FF*
reset   pin          core_clk         1         -         -  phy_reset_n_TRELLIS_FF*
reset   pll_lock     core_clk         2         -         -  u_reset_ctrl.u_tx_seq.chain*
reset   pll_lock     host_tx_clk      2         -         -  u_reset_ctrl.u_host_tx.chain*
reset   core_clk     tx_sclk          2     3.914     6.666  u_reset_ctrl.u_tx.chain*
reset   core_clk     rgmii_rxc        2     1.964     8.000  u_reset_ctrl.u_host_rx.chain*
reset   core_clk     host_tx_clk      2     2.116     8.000  u_reset_ctrl.u_host_tx.chain*
check_crossings: FAIL: 54 problems in 468 crossings
```

nextpnr reports only the worst path of each clock pair, so a pair is
bounded only when its worst path is within the destination period. Every
pair into the core clock and into the host and transmit clocks is bounded.
The pairs from the core clock into rx_sclk[0] and rx_sclk[1] are not: their
worst path is the release of the pair's clock-monitor reset, 7.286 and
7.068 ns from `u_reset_ctrl.u_core` to `g_pair[p].u_pair.u_monitor_reset`
against 6.666 ns, so that synchronizer input is over its bound and the
other crossings of the two pairs (the receive FIFO read pointers, the
pulse handshakes and their resets) are left undecided. The fix is a
register of the core reset in each pair's corner before the monitor and
pair synchronizers, so that the crossing starts next to them; it is not
made. Review row 26 (the PLL lock outputs into the core clock) is the
`u_host_port.u_status_sync` row, with no launching clock.
