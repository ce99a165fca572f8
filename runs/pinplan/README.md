# Pin-plan place and route

History: made at 43f812b with 116 DELAYG taps on the RGMII receive inputs. The pin-plan design now takes the image's 127 taps from `rgmii_io` and fails its budget (section on the run at 127 taps below).

This run placed and routed `flow/pinplan_top.sv`, a top level with every port of `pusch_top`, every I/O cell wrapper of `rtl/io/`, all three PLLs, both receive edge clock domains, the transmit edge clock across banks 2 and 3 and the RGMII DDR cells, with a PRBS generator per transmit lane, a PRBS checker per receive lane and two-flop synchronizers into the core domain. It accepted the pin plan in `constraints/pins.lpf` with the clocks of `constraints/timing.lpf` and packed to a bitstream. No bitstream, netlist or log is kept here.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, ecppack from the same Trellis installation.

```
make -f flow/pinplan.mk SEED=1 build/io/pinplan.bit
```

which runs

```
yosys -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v .../ecp5/cells_bb.v --empty-blackboxes <sources> --top pusch_top; synth_ecp5 -top pusch_top -json build/io/pinplan.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/io/pinplan.json \
  --lpf constraints/pins.lpf --lpf constraints/timing.lpf --seed 1 \
  --report build/io/report.json --detailed-timing-report --sdf build/io/pinplan.sdf \
  --post-route flow/pinplan_rgmii.py --textcfg build/io/pinplan.config
ecppack --input build/io/pinplan.config --bit build/io/pinplan.bit
```

No `--freq`, `--timing-allow-fail` or `--lpf-allow-unconstrained` option was used. Every clock has a FREQUENCY line, and the log confirms each one (`constraining clock net 'rx_sclk[0]' to 150.00 MHz` and ten more).

## Result

Seed 1 routed, met every constrained clock and packed. Seeds 2 and 3 also routed and met timing, with the same RXC route.

```
Info: Max frequency for clock             '$glbnet$host_tx_clk': 445.63 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 423.19 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$tx_sclk': 340.02 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$rx_sclk[1]': 314.07 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$rx_sclk[0]': 311.33 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 252.21 MHz (PASS at 112.51 MHz)
Info: Clock '$glbnet$host_tx90_clk' has no interior paths
```

| Seed | core_clk | rx_sclk0 | rx_sclk1 | tx_sclk | host_rx | host_tx |
|---|---|---|---|---|---|---|
| 1 | 252.2 | 311.3 | 314.1 | 340.0 | 423.2 | 445.6 |
| 2 | 293.1 | 311.7 | 317.5 | 338.9 | 448.0 | 445.4 |
| 3 | 240.2 | 299.6 | 324.2 | 348.8 | 395.7 | 455.6 |

(MHz; targets 112.5, 150, 150, 150, 125 and 125.)

I/O and clock resources used:

```
Info:           TRELLIS_IO:      58/    365    15%
Info:              IOLOGIC:      34/    224    15%
Info:             SIOLOGIC:      11/    141     7%
Info:              EHXPLLL:       3/      4    75%
Info:              CLKDIVF:       3/      4    75%
Info:            ECLKSYNCB:       3/     10    30%
Info:         ECLKBRIDGECS:       2/      2   100%
Info:      TRELLIS_ECLKBUF:       4/      8    50%
Info:                 DCCA:       7/     56    12%
```

The edge clocks were promoted as planned:

```
Info: Promoted 'tx_io.eclk' to bank 3 ECLK0.
Info: Promoted 'tx_io.eclk' to bank 2 ECLK0.
Info: Promoted 'g_rx[0].rx_io.eclk' to bank 7 ECLK0.
Info: Promoted 'g_rx[1].rx_io.eclk' to bank 6 ECLK1.
```

## RXC insertion

The post-route script `flow/pinplan_rgmii.py` printed:

```
RGMII BUDGET rxc pad to global buffer input: 1.998 ns
RGMII BUDGET rgmii_rx_ctl   data route 0.100 ns, global route reported 0.000 ns, taps 116
RGMII BUDGET rgmii_rxd[0]   data route 0.100 ns, global route reported 0.000 ns, taps 116
RGMII BUDGET configured taps 116: setup margin 0.098 ns, hold margin 0.102 ns
RGMII BUDGET best taps 116: setup margin 0.098 ns, hold margin 0.102 ns
```

RXC leaves its pad (X110 at first, X107 now), runs west along row 94 on general routing to the bottom global entry at X61 and enters the bottom DCC (X67/Y95/BDCC0). nextpnr gives the global network from there to the IDDRX1F clock pins as zero, so that part of the insertion is an assumption of the budget in doc/pins.rst.

## What failed first

| Step | Symptom | Fix |
|---|---|---|
| first pack | `ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI` | Both receive pairs had been promoted to ECLK0, and CLKDIV0 is the only divider that takes ECLK0 on the left. BEL attributes on ECLKSYNCB and CLKDIVF are overridden by the packer. Pair 1 now passes the left ECLKBRIDGECS, which makes nextpnr give it ECLK1 and CLKDIV1. |
| second pack | `ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin 'tx_io.eclk_bridge.CLK1' using dedicated routing.` | The unused CLK1 input of both bridges is left open instead of tied low. |
| first route | `Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.` | DRIVE removed from the LVCMOS25 pins of bank 4. |
| budget | with RXC moved from AB24 (X110) to AA22 (X107), the route to the global buffer fell from 2.107 ns to 1.998 ns, and the script stopped the run with `RGMII BUDGET FAIL: no margin at 120 taps` (setup −0.002 ns) | DELAYG set to 116 taps, which the script reports as the best count. |

| | RXC pin | RXC to global buffer | DELAYG taps | Worst setup | Worst hold |
|---|---|---|---|---|---|
| before | AB24 | 2.107 ns | 120 | 0.107 ns | 0.093 ns |
| after | AA22 | 1.998 ns | 116 | 0.098 ns | 0.102 ns |

## Not checked

* nextpnr has no timing model for the edge clocks (300 MHz) into the IOLOGIC cells or for the ECLK to SCLK relation set by CLKDIVF. Only the fabric side of the geared cells (IDDRX2F outputs and ODDRX2F inputs at 150 MHz) is timed. The edge clock rate was not checked against the family data sheet.
* The global networks are modelled with zero delay, so clock skew and the RGMII clock insertion past the global buffer are not in any figure above.
* Cross-domain paths are reported as maximum delays only (all are reset synchronizers or two-flop synchronizers of single bits here). The log shows no hold figures, and none were checked.
* The board oscillator reaches the core and host PLLs through general routing (3.6 ns and 6.8 ns). The jitter this adds was not assessed.
* Pin timing of the LVDS lanes was not analysed. Receive lanes are trained by DELAYF and ALIGNWD, and the decoder card is assumed to align its lanes the same way.

## Receive PLL on RXC

This run checked whether a PLL on RXC, with its feedback through the global network, could take the global network delay out of the RGMII receive budget. It was made on bbb64d8 (RTL of a08913c) with a change that was not committed: `clock_gen` gained a fourth EHXPLLL at X124/Y94/EHXPLL_LR with RXC on CLKI (CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 5, VCO 625 MHz), CLKOS at 90° as the host_rx clock, CLKOP through an instantiated DCCA back to CLKFB (FEEDBK_PATH "CLKOP"), and the host PLL moved to X2/Y94/EHXPLL_LL; `rgmii_io` took host_rx_clk as an input and the pin-plan top wired it. The design was built with the Yosys command of `flow/pinplan.mk` and routed on seeds 1 to 3 with the same nextpnr options, with a post-route script in place of `flow/pinplan_rgmii.py` that printed `ctx.getNetinfoRouteDelay` for every user of the RXC, feedback and data nets.

```
Info:     Input frequency of PLL 'clocks.host_rx_pll' is constrained to 125.0 MHz
Info:     Derived frequency constraint of 125.0 MHz for net host_rx_clk
Info:     promoting clock net clocks.host_rx_feedback to global network
Info: 	             EHXPLLL:       4/      4   100%
Info: Max frequency for clock '$glbnet$host_rx_clk': 407.50 MHz (PASS at 125.00 MHz)
NET rgmii_rxc$TRELLIS_IO_IN clocks.host_rx_pll CLKI X124/Y94/EHXPLL_LR 1.443
NET clocks.host_rx_feedback  user clocks.host_rx_pll CLKFB 0.000
NET host_rx_clk  user $gbuf$host_rx_clk CLKI DCCA 0.150
NET rgmii_rx_ctl$TRELLIS_IO_IN rgmii_rx_ctl$tr_io$IOL DI X107/Y95/SIOLOGICB 0.100
```

nextpnr accepted RXC on general routing into the lower right PLL and the global feedback net into CLKFB, and every clock was met on all three seeds. The RXC route to CLKI was 1.443 ns on each seed, so 54 DELAYG taps would match it.

| | Clock at the capture cells | RXC route | DELAYG taps | Best margin, before PLL errors |
|---|---|---|---|---|
| image (a08913c, seed 1) | RXC through DCCA and the global network | 2.321 ns to the DCCA | 127 | 0.196 ns setup, 0.004 ns hold |
| probe, receive delay on | fed-back PLL output | 1.443 ns to CLKI | 54 | 0.20 ns |
| probe, receive delay off | 90° PLL output | 1.443 ns to CLKI | 54 | 0.50 ns, 0.20 ns after the transmit budget's 0.1 ns phase error and 0.2 ns skew between two global nets |

The change was not kept. The PLL regenerates RXC at its own duty cycle, so the falling-edge capture no longer follows the PHY's RXC, whose duty cycle may be 45% to 55%, and neither PHY mode leaves 0.25 ns (derivation in the RGMII receive budget of doc/pins.rst). The image stays at 127 taps on the direct clock.

Not checked: nextpnr reports the global route into CLKFB as zero, like every global route, so the feedback path was not timed. Lock, reset and simulation of the receive PLL were not taken further.

## Run at 127 taps

Since 62b22c5 `rgmii_io` sets 127 taps, the setting for the 2.321 ns RXC route of the routed image, and `flow/pinplan_top.sv` takes that default. `make -f flow/pinplan.mk SEED=1 build/io/pinplan.bit` at 93268ed routed and met every clock (core_clk 250.2 MHz), and then the post-route budget stopped the run before packing:

```
RGMII BUDGET rxc pad to global buffer input: 1.998 ns
RGMII BUDGET configured taps 127: setup margin -0.177 ns, hold margin 0.377 ns
RGMII BUDGET best taps 116: setup margin 0.098 ns, hold margin 0.102 ns
RGMII BUDGET FAIL: no margin at 127 taps
```

| | DELAYG taps | Worst setup | Worst hold | Result |
|---|---|---|---|---|
| 43f812b | 116 | 0.098 ns | 0.102 ns | packed |
| 93268ed | 127 | −0.177 ns | 0.377 ns | stopped in the budget |

The pin plan itself is unchanged (`make pins`). The image's own budget at 127 taps is computed on the routed image by `flow/budgets_routed.py`. The pin-plan run passes again only once its top level sets the tap count for its own route, which was not done here.

## Run with 116 taps in the pin-plan top level

`flow/pinplan_top.sv` now sets `RX_DELAY_TAPS` to 116 for its own 1.998 ns RXC route, while the image keeps the default of 127 for its 2.321 ns route. `make -f flow/pinplan.mk SEED=1` on the flow of a54a60e routed, met every clock, passed its budget and packed:

```
RGMII BUDGET configured taps 116: setup margin 0.098 ns, hold margin 0.102 ns
check_pins: PASS: 58 pins match commit 43f812be776d, every pusch_top port placed once
```
