# Place and route on four seeds

The release needs the committed seed (1) and at least one of seeds 2 to 4 to meet every clock, hold included, with no allow-fail or allow-unconstrained option. `make seeds-summary` runs `make pnr` for each seed (nextpnr-ecp5 0.11.1 with the two LPF files), refuses a `pnr` recipe that carries `--timing-allow-fail`, `--lpf-allow-unconstrained`, `--ignore-rel-clk` or `--ignore-loops`, and `flow/report_pnr.py --summary` then judges the four runs. With `make -j2` two seeds run at a time.

## What the summary reads

nextpnr's JSON report (`--report`) was checked against real reports. It has the sections `fmax`, `utilization`, `critical_paths` and, with `--detailed-timing-report`, `detailed_net_timings`. It has no hold section. Hold violations and failing paths between related clocks appear only in the log, as an `Info: N Hold/min time violations` line after routing, `ERROR` lines for each violation, and `Max frequency for A -> B: ... (FAIL at ...)`. nextpnr then exits with status 1, so `make pnr` stops before its report step on any miss, and the summary target runs every seed regardless.

The earlier `report_pnr.py` read `fmax` and `utilization` only. It listed IDDRX2F and ODDRX2F, which the report counts as IOLOGIC and SIOLOGIC, so they never printed, and it would have passed a run with hold violations. It now also reads the log after `Info: Routing complete.`, requires `Info: Program finished normally.`, lists each constrained clock of `constraints/timing.lpf` that nextpnr did not time, and fails on any setup miss, failing related-clock path or hold violation.

Reading the log works with either router. With `--router router2`, nextpnr-ecp5 finishes with router1 and still prints `Info: Routing complete.`, and the test design below gave the same hold report with either router.

Hold is analysed by nextpnr on ECP5. A two-flop test design whose second register is clocked through a LUT (about 3 ns of clock skew) gave:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge gclk' -> 'posedge clk$TRELLIS_IO_IN':
Info:       hold -0.23 -2.57 Source c_TRELLIS_FF_Q.M
ERROR: Max frequency for posedge gclk -> posedge clk$TRELLIS_IO_IN: -5555.56 MHz (FAIL at 100.00 MHz)
```

For hold, nextpnr takes the minimum delays of the speed-grade model (a clock-to-out of 0.33 ns on the path above, against 0.40 ns in its setup report). There is no separate fast corner and no derating.

## Checks seen to fail

| Input | Result |
|---|---|
| routed pin-plan design (every clock met) | seed judged "every clock met" |
| the hold test design above | `posedge gclk -> posedge clk setup; 1 hold violations` |
| the pin-plan report with core_clk required at 300 MHz | `core_clk setup` |
| a run folder without `nextpnr.log` | `no result` |
| committed seed failing, other seeds passing | `FAIL: the committed seed ... does not meet every clock` |
| three seeds given | `FAIL: 2 other seeds run, three needed` |

## Full image, first attempt

History: made on the working tree before d7945b8. The full image has
been routed since, and `make seeds-summary` passes at a08913c
(`runs/pnr/README.md`).

The netlist was synthesized from the working tree of the day (Yosys took 15 minutes). nextpnr placed it in about 30 minutes (1,111 s of it SA refinement), on seeds 1 and 2 side by side.

```
Info: 	          TRELLIS_FF:   47711/  83640    57%
Info: 	        TRELLIS_COMB:   76235/  83640    91%
Info: 	              DP16KD:     134/    208    64%
Info: 	          MULT18X18D:     112/    156    71%
Info: Max frequency for clock                '$glbnet$core_clk': 63.00 MHz (FAIL at 112.51 MHz)
Info: Max frequency for clock                 '$glbnet$tx_sclk': 104.35 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$rx_sclk[0]': 128.11 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 115.70 MHz (FAIL at 125.00 MHz)
```

These are the post-placement estimates of seed 1, placed with `--placer static` and the default router of the `pnr` recipe at the time (router1). The router then made little progress (344,459 arcs, 307,795 still unrouted after 111,000 iterations and 17 minutes), and both runs were stopped. No seed has a routed result, so the summary has not been run on the full image. The comb cells are 91% of the device against the 54,700 LUTs (65%) of the requirements' estimate, which leaves the router little room, and core_clk misses its target by nearly half before routing.

The netlist of the later working tree (at d7945b8, synthesized with `-nowidelut`: 46,862 LUT4, 7,100 CCU2C, 45,633 TRELLIS_FF) passed the netlist smoke test but has not been placed and routed here.

Not checked by the summary: clocks with no register-to-register path in the fabric (ref_clk, both forwarded clocks, tx_eclk_raw, host_tx90_clk in the pin-plan run), the edge-clock gearing of the I/O cells, the I/O timing budgets and the routed bounds of crossings between unrelated clocks. nextpnr's set_false_path has no effect, so those crossings appear in the report as `Max delay` lines only.
