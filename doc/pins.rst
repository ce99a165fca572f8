Pins and banks
--------------

The image uses 58 of the 365 package pins of the LFE5U-85F in the CABGA554 package. The fronthaul enters on the left side (banks 7 and 6), the decoder link leaves on the right side (banks 2 and 3), the host port takes all 14 pins of bank 4 on the bottom side, and the oscillator, reset, PHY control and LEDs sit in banks 0 and 1 on the top side. Bank 8 carries the configuration flash only. Pins, banks, pair letters and clock functions are taken from the Trellis database of the device.

The plan is frozen with its first commit. A change of pin, side, bank or I/O standard of any port fails the pin-plan check (``flow/check_pins.py``), which compares ``constraints/pins.lpf`` with the version in the commit that added it. Drive strength, slew rate, pull mode and termination are not part of the frozen set and can be tuned later.

Bank supplies
~~~~~~~~~~~~~

===== ====== ===== ===================================================
Bank  Side   VCCIO Contents
===== ====== ===== ===================================================
0     top    3.3 V reset_n
1     top    3.3 V ref_clk, phy_reset_n, phy_int_n, led[3:0]
2     right  2.5 V dl_data[7:0] on the 8 A/B pairs of the bank
3     right  2.5 V dl_data[15:8], dl_clk[1:0] on A/B pairs
4     bottom 2.5 V RGMII receive and transmit, MDC, MDIO (all 14 pins)
6     left   2.5 V fh_clk[1], fh_data[15:8]
7     left   2.5 V fh_clk[0], fh_data[7:0]
8     bottom 3.3 V configuration flash only, no user pins
===== ====== ===== ===================================================

Differential ports are declared by their true (P) pin. The complement (N) pin is the other pin of the same PIO pair and is given in the table for the board. LVDS outputs use A/B pairs only, because the true LVDS driver exists only there. LVDS inputs use both A/B and C/D pairs and enable the on-chip 100 ohm termination.

Pin table
~~~~~~~~~

Data lanes run in pin order along each edge, lane 4c+l of carrier c first from the top. The lanes of one carrier stay within one DQS group where the pairs allow it.

============  ====  =====  ====  ======  ===  =============  ============
Port          Pin   N pin  Bank  Side    PIO  Function       I/O standard
============  ====  =====  ====  ======  ===  =============  ============
ref_clk       D13   ..     1     top     A    PCLKT1_0       LVCMOS33
reset_n       A10   ..     0     top     A    ..             LVCMOS33
phy_reset_n   A23   ..     1     top     A    ..             LVCMOS33
phy_int_n     B23   ..     1     top     B    ..             LVCMOS33
led[0]        B13   ..     1     top     A    ..             LVCMOS33
led[1]        B14   ..     1     top     B    ..             LVCMOS33
led[2]        A14   ..     1     top     A    ..             LVCMOS33
led[3]        A15   ..     1     top     B    ..             LVCMOS33
fh_clk[0]     N6    N5     7     left    C/D  PCLKT7_0       LVDS
fh_data[0]    D2    E1     7     left    A/B  ..             LVDS
fh_data[1]    E3    D1     7     left    C/D  ..             LVDS
fh_data[2]    F2    F1     7     left    A/B  ..             LVDS
fh_data[3]    E4    F3     7     left    C/D  ..             LVDS
fh_data[4]    J6    K6     7     left    A/B  ..             LVDS
fh_data[5]    H4    L5     7     left    C/D  ..             LVDS
fh_data[6]    K5    J4     7     left    A/B  GR_PCLK7_1     LVDS
fh_data[7]    M6    M4     7     left    C/D  GR_PCLK7_0     LVDS
fh_clk[1]     H2    H1     6     left    C/D  PCLKT6_0       LVDS
fh_data[8]    K2    J1     6     left    A/B  GR_PCLK6_0     LVDS
fh_data[9]    K3    L3     6     left    C/D  GR_PCLK6_1     LVDS
fh_data[10]   L2    M1     6     left    A/B  ..             LVDS
fh_data[11]   K1    L1     6     left    C/D  ..             LVDS
fh_data[12]   P4    P5     6     left    A/B  ..             LVDS
fh_data[13]   P6    N4     6     left    C/D  ..             LVDS
fh_data[14]   R4    T5     6     left    A/B  ..             LVDS
fh_data[15]   R6    T4     6     left    C/D  ..             LVDS
dl_data[0]    C25   C26    2     right   A/B  URC_GPLL0T_IN  LVDS
dl_data[1]    D23   D24    2     right   A/B  ..             LVDS
dl_data[2]    D25   E26    2     right   A/B  ..             LVDS
dl_data[3]    F25   F26    2     right   A/B  ..             LVDS
dl_data[4]    F22   F23    2     right   A/B  ..             LVDS
dl_data[5]    J21   K21    2     right   A/B  ..             LVDS
dl_data[6]    K22   J23    2     right   A/B  GR_PCLK2_1     LVDS
dl_data[7]    K23   L23    2     right   A/B  PCLKT2_1       LVDS
dl_clk[0]     H24   J24    3     right   A/B  PCLKT3_1       LVDS
dl_data[8]    K25   J26    3     right   A/B  GR_PCLK3_0     LVDS
dl_data[9]    L25   M26    3     right   A/B  ..             LVDS
dl_data[10]   N26   N25    3     right   A/B  ..             LVDS
dl_data[11]   P23   P22    3     right   A/B  ..             LVDS
dl_clk[1]     R23   T22    3     right   A/B  ..             LVDS
dl_data[12]   V23   U22    3     right   A/B  ..             LVDS
dl_data[13]   W23   V21    3     right   A/B  ..             LVDS
dl_data[14]   T24   U24    3     right   A/B  ..             LVDS
dl_data[15]   P25   P26    3     right   A/B  ..             LVDS
rgmii_rxc     AA22  ..     4     bottom  A    ..             LVCMOS25
rgmii_rx_ctl  AA23  ..     4     bottom  B    ..             LVCMOS25
rgmii_rxd[0]  AB24  ..     4     bottom  A    ..             LVCMOS25
rgmii_rxd[1]  AA24  ..     4     bottom  B    ..             LVCMOS25
rgmii_rxd[2]  AB25  ..     4     bottom  A    ..             LVCMOS25
rgmii_rxd[3]  AA25  ..     4     bottom  B    ..             LVCMOS25
rgmii_txd[0]  AE25  ..     4     bottom  A    ..             LVCMOS25
rgmii_txd[1]  AD25  ..     4     bottom  B    ..             LVCMOS25
rgmii_txc     AF25  ..     4     bottom  A    ..             LVCMOS25
rgmii_tx_ctl  AE26  ..     4     bottom  B    ..             LVCMOS25
rgmii_txd[2]  AD26  ..     4     bottom  A    ..             LVCMOS25
rgmii_txd[3]  AC26  ..     4     bottom  B    ..             LVCMOS25
mdc           AB26  ..     4     bottom  A    ..             LVCMOS25
mdio          AA26  ..     4     bottom  B    ..             LVCMOS25
============  ====  =====  ====  ======  ===  =============  ============

Spare pairs remain in bank 7 (rows of C2, D4 and K4), in bank 6 (N1, N3 and the rows from V4 down) and in bank 3 (V26, V24). They carry no function in this image.

Clock entry and edge clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each forwarded fronthaul clock enters on a PCLKT pin, which has a dedicated path to the edge clock synchronizers (ECLKSYNCB) of banks 6 and 7. Each left-side CLKDIVF listens to the edge clock of its own index only: CLKDIV0 takes ECLK0 and CLKDIV1 takes ECLK1, of bank 6 or bank 7. The two receive pairs therefore use different indices. nextpnr assigns ECLK0 to the first edge clock of each bank and hands out ECLK1 on the left side only to a clock that passes the left edge clock bridge (ECLKBRIDGECS), so pair 1 enters its ECLKSYNCB through that bridge with SEL tied low.

============= ============================ ======== ============================
Clock         Path                         Index    Divider
============= ============================ ======== ============================
rx_eclk0      PCLKT7_0, ECLKSYNC0_BK7      bank 7 0 CLKDIV0 (left), rx_sclk0
rx_eclk1      PCLKT6_0, ECLKBRIDGECS1,     bank 6 1 CLKDIV1 (left), rx_sclk1
              BRGECLKSYNC1
tx_eclk       upper right PLL CLKOP,       banks 2  CLKDIV0 (right), tx_sclk
              ECLKBRIDGECS0, BRGECLKSYNC0  and 3, 0
============= ============================ ======== ============================

The transmit edge clock spans banks 2 and 3 through the right bridge. The PLL output drives ECLKBRIDGECS, whose own synchronizer (BRGECLKSYNC0) drives the ECLK0 trees of both right-side banks. All 18 ODDRX2F cells of the decoder link therefore share one edge clock and the one CLKDIVF output that clocks their parallel side. Both bridges of the device are in use, so no further edge clock can cross banks on either side.

The PLLs are placed by attribute. The transmit PLL takes the upper right site, which the oscillator pin reaches in 0.25 ns and which has a dedicated path to the right bridge. The core PLL takes the upper left site and the host PLL the lower right site, and both receive the oscillator through general routing (3.6 ns and 6.8 ns in the routed pin-plan design).

========= ======== ========= ========= ========= ================= ===========
PLL       CLKI_DIV CLKFB_DIV CLKOP_DIV VCO       Outputs           Site
========= ======== ========= ========= ========= ================= ===========
core      2        9         5         562.5 MHz 112.5 MHz         upper left
transmit  1        12        2         600 MHz   300 MHz           upper right
host      1        5         5         625 MHz   125 MHz, 125 MHz  lower right
                                                 at 90°
========= ======== ========= ========= ========= ================= ===========

The 90° output of the host PLL is CLKOS with the same divider as CLKOP and a phase 1.25 VCO periods later (one coarse step and two eighths, 2.0 ns). Every VCO lies within the 400 to 800 MHz range of the PLL.

RGMII receive budget
--------------------

Bank 4 has no PCLK pin, so RXC is carried from its pad through general routing to a global buffer (DCCA) and from there on the global network to the IDDRX1F cells of RXD and RX_CTL. The clock therefore reaches the capture cells later than the data. The design asks the PHY to delay RXC internally (RGMII-ID on the receive side) and delays the five data inputs by a fixed DELAYG of 127 taps, so the capture edge falls inside the window that the PHY guarantees. The budget below is derived first on the pin-plan design and then for the longer RXC route of the routed image. The rising edge captures RXD[3:0] and RX_DV, the falling edge RXD[7:4] and RX_DV xor RX_ER, and both are presented on the next rising edge of host_rx.

The PHY must be configured with its receive clock delay on and its transmit clock delay off, because the FPGA launches TXC from the 90° host clock.

Routed delays
~~~~~~~~~~~~~

The figures come from the routed pin-plan design (``make -f flow/pinplan.mk``). The script ``flow/pinplan_rgmii.py`` runs inside nextpnr-ecp5 after routing (``--post-route``) and reads each delay with ``ctx.getNetinfoRouteDelay`` on the routed nets, the DELAYG setting from the ``DELAY.DEL_VALUE`` parameter of each capture cell, and then evaluates the budget below. It fails the run if the configured tap leaves no margin or if any net or cell is missing. The same figures are in the SDF file written by the run.

============================================================ ========
Delay (nextpnr speed 8 model)                                Value
============================================================ ========
rgmii_rxc pad output to global buffer input, general routing 1.998 ns
global network, global buffer to IDDRX1F clock pins          0 ns (not modelled)
rgmii_rxd and rgmii_rx_ctl pad output to IDDRX1F data input  0.100 ns
============================================================ ========

The input buffers of clock and data are the same LVCMOS25 buffer in the same bank, so they cancel. The route of RXC was the same on seeds 1, 2 and 3.

Assumptions
~~~~~~~~~~~

=============================================== =================== ===================================
Figure                                          Value               Source
=============================================== =================== ===================================
PHY data setup before RXC, receive delay on     1.2 ns minimum      RGMII v2.0, TsetupT
PHY data hold after RXC, receive delay on       1.2 ns minimum      RGMII v2.0, TholdT
board skew between RXC and any RX data line     ±0.1 ns             assumption, length-matched traces
capture setup and hold at the IDDRX1F,          0.5 ns each         assumption
including RXC jitter
global network delay not modelled by nextpnr    0.5 to 1.5 ns       assumption
DELAYG step                                     25 ps               assumption, nominal tap
fastest corner, relative to the speed 8 figures 0.6                 assumption
=============================================== =================== ===================================

Delays at the fast corner are taken as 0.6 times the speed 8 figures, for the routing, the global network and the DELAYG alike.

Window and margin
~~~~~~~~~~~~~~~~~

Let the skew be the delay of RXC from its pad to a capture clock pin minus the delay of a data line from its pad to the capture data input, including the DELAYG. At the slow corner it is 1.998 ns + G − 0.100 ns − 116 × 25 ps = G − 1.002 ns, where G is the global network delay. A positive skew moves the capture point later than the RXC edge at the pins. The window at the capture cell is then

* setup margin = skew + 1.2 − 0.1 − 0.5 ns,
* hold margin = 1.2 − 0.1 − 0.5 ns − skew.

========== ====== ============= ============ ===========
Corner     G      Skew          Setup margin Hold margin
========== ====== ============= ============ ===========
slow       0.5 ns −0.502 ns     0.098 ns     1.102 ns
slow       1.0 ns −0.002 ns     0.598 ns     0.602 ns
slow       1.5 ns +0.498 ns     1.098 ns     0.102 ns
fast (0.6) 0.5 ns −0.301 ns     0.299 ns     0.901 ns
fast (0.6) 1.5 ns +0.299 ns     0.899 ns     0.301 ns
========== ====== ============= ============ ===========

The worst case over the assumed range is 0.098 ns of setup margin and 0.102 ns of hold margin at 116 taps, which is also the tap count with the largest worst-case margin. With the PHY receive delay off, the window is the 3.6 ns shortest half period (45% duty cycle) less ±0.5 ns of PHY skew (RGMII v2.0, TskewT). The best tap count is then 31, which cancels less of the corner spread of the clock path, and it leaves −0.126 ns over the same assumptions, so that mode is not used. Capture on the other edge needs a negative data delay in either PHY mode and is not used either.

The margin is thin and rests on figures that the tools do not check. Each 0.1 ns of global network delay beyond 1.5 ns, and each picosecond of tap error (116 ps of skew per picosecond), comes straight off it. Because DELAYF occupies the same delay cell as DELAYG, the receive inputs can move to a host-trimmed DELAYF without any change of pin, which is the fallback if the board shows errors. The global network delay is not modelled by nextpnr and must be confirmed on the board.

The full image routes RXC from its pad to the global buffer in 2.321 ns on all four seeds of 9f65c91, 0.323 ns more than the pin-plan design, and 116 taps then leave a hold margin of −0.271 ns. The image therefore uses 127 taps, the best setting for that route, which leaves 0.196 ns of setup margin and 0.004 ns of hold margin over the same assumptions (the figures of the routed image in the budgets document). With the DELAYG at its limit, any longer RXC route or global network delay takes the hold margin below zero, and only a host-trimmed DELAYF or a shorter RXC route can restore it. The pin-plan design takes the same 127 taps from ``rgmii_io``, which its shorter route does not suit, so ``flow/pinplan_rgmii.py`` now reports a setup margin of −0.177 ns there and fails the pin-plan run.

Receive clock through a PLL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global network delay would drop out of the budget if RXC drove a PLL whose feedback returns through the global network, because the PLL then aligns the clock at the capture cells with its own CLKI input whatever that delay is. The spare lower right PLL (X124/Y94, next to bank 4) can take RXC through general routing. In the routed pin-plan design RXC reaches its CLKI in 1.443 ns on seeds 1 to 3, with the feedback taken from the global net of CLKOP through its own DCCA and the host PLL moved to the lower left site. A DELAYG of 54 taps (1.350 ns) on the data would then match the clock route at both corners, and nextpnr derives the 125 MHz constraint of the PLL outputs from the one on ``rgmii_rxc``.

The image does not use this scheme, because the PLL output has a duty cycle of its own, while the PHY launches data on both edges of an RXC whose duty cycle can lie anywhere from 45% to 55% (RGMII v2.0, gigabit duty cycle). The falling capture edge therefore sits up to 0.4 ns away from the PHY's falling edge, which the direct clock follows. The table gives the best margin over that range for a PLL clock of exactly 50% duty, before any error of the PLL is counted. The capture instant is taken after the rising RXC edge at the pins, with the same PHY, board and capture figures as above.

================= =================================== =============== ===========
PHY receive delay Capture clock                       Capture instant Best margin
================= =================================== =============== ===========
on                the fed-back PLL output             0 ns            0.20 ns
off               a 90° output, with the feedback on  2.0 ns          0.50 ns
                  a second global net
================= =================================== =============== ===========

With the receive delay on, the rising-edge nibble keeps the ±0.6 ns of the direct clock, but the falling-edge nibble is centred on a PHY edge 3.6 to 4.4 ns after the rising one and is sampled at 4.0 ns. With the receive delay off, the rising-edge nibble is valid from 0.6 ns to 3.0 ns at 45% duty, and the falling-edge nibble from 5.0 ns to 7.4 ns at 55% duty, so a capture at 2.0 ns and at 6.0 ns leaves 0.5 ns beyond the 0.5 ns of setup and hold on each side.

The 90° clock cannot be the fed-back one, since the PLL aligns whatever returns on CLKFB with CLKI, so capture and feedback need two global nets. For that structure the transmit budget already assumes 0.1 ns of phase error of the 90° output and 0.2 ns of skew between two global nets of one PLL at the bank 4 cells, which take 0.3 ns of the 0.5 ns. The static phase error of the loop, the PLL output jitter and the duty cycle of the PLL output (another 0.08 ns at the 48% that the transmit budget assumes) come on top. Neither mode therefore reaches a margin of 0.25 ns on both sides, and the scheme would use the last PLL of the device. A margin of that size needs the data delay trimmed on the board against the real clock path, with DELAYF cells in place of the DELAYG cells on the same pins.
