# Host port out of context

`host_port` (RGMII MAC receive and transmit, both frame FIFOs, parser, register file, frame builder, MDIO master and trace capture) was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with `flow/ooc.sh host_port 1 ...`, which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 150 --seed 1`. All three clocks are held to 150 MHz, above the 125 MHz of the two host clocks. The file list is `rtl/common/reset_sync.sv`, `sync_bits.sv`, `pulse_sync.sv` and `rtl/host/eth_crc_pkg.sv`, `frame_fifo.sv`, `mac_rx.sv`, `mac_tx.sv`, `host_regs.sv`, `host_core.sv`, `mdio_master.sv`, `trace_capture.sv`, `host_port.sv` (the last three rows; the earlier rows had no MDIO master and no trace capture).

| Version | LUT (TRELLIS_COMB) | EBR | core clk | host_rx | host_tx |
|---|---|---|---|---|---|
| first | 3,882 | | 94.8 MHz | 111.7 MHz | 121.2 MHz |
| Gray pointers decoded into registers, full raised two entries early | 3,922 | | 94.6 MHz | 159.2 MHz | 125.6 MHz |
| transmit CRC a byte behind the data, gap sum and frame end registered, received bytes through a register | 3,901 | | 110.8 MHz | 163.2 MHz | 143.9 MHz |
| the same version, run again on this tree | 2,600 | 2 | 114.9 MHz | 150.1 MHz | 136.7 MHz |
| frame builder rebuilt, parts 2, events, MDIO and trace added | 3,956 | 10 | 120.5 MHz | 231.8 MHz | 147.8 MHz |
| the same with the trace capture replaced by a stand-in that only registers its outputs | 3,398 | 2 | 157.9 MHz | 191.4 MHz | 142.5 MHz |

The frame builder used to form each transmitted byte from the frame index in the cycle it was written: the index was compared against the header fields, the body length and the padding limit, and the byte was selected from the MAC addresses, the message header, a 32-byte body array or the report stream. That path, from the transmit FIFO's free-space register through the compares into the written byte, set the core clock. The builder now keeps its state in registers that are decided a cycle ahead. The 18 header bytes and a short body (register answer or event) are loaded into shift registers while the builder is idle, and the phase of the frame (header, body, padding, end marker) is a state that changes on equality with lengths computed when the source was chosen. The free-space test is a register. Report and trace bytes are registered at the host port before they are selected, so the byte index leads the written byte by three cycles. The choice of the next source is made from registered offers and registered twice more before the frame starts, and the offer is checked again in the start cycle. A withdrawal (`report_discard`) in the two cycles before a start holds the start, because the choice would still carry the withdrawn report's length.

Three more paths were found on the way and fixed: the register read decoded the 16-bit address and selected among twenty words in one cycle (now the address is decoded into a word number first), the receive FIFO's read address was the read pointer plus the read enable through a carry chain (now a registered pointer plus one is selected), and the parser's capture of register read data depended on its state decode (now the data is taken in the order of the read strobes). The lost-event count was taken in the cycle of a frame start (now the event is released a cycle after its frame starts and the count goes through a register).

With the trace capture in place, the core clock is limited inside it, by the unregistered output of the trace buffer EBRs (4.26 ns clock to output) and the byte select behind it into the host port's stream register:

```
Info:   clk-to-q  4.26  4.26 Source u_trace.even_bank.0.1.DOB7
Info:      setup  0.00  8.30 Source u_core.stream_byte[4].DI
Info: 4.98 ns logic, 3.31 ns routing
ERROR: Max frequency for clock 'host_tx_clk': 147.78 MHz (FAIL at 150.00 MHz)
Info: Max frequency for clock 'host_rx_clk': 231.80 MHz (PASS at 150.00 MHz)
ERROR: Max frequency for clock         'clk': 120.54 MHz (FAIL at 150.00 MHz)
```

With the trace capture replaced by a stand-in, the rest of the host port meets 150 MHz on the core clock. Its worst path, mostly routing, ends at the enable of the parser's register write data:

```
Info:   clk-to-q  0.40  0.40 Source u_mdio.turnaround_bit.Q
Info:      setup  0.00  6.33 Source u_core.reg_write_data.CE
Info: 1.48 ns logic, 4.86 ns routing
Info: Max frequency for clock         'clk': 157.93 MHz (PASS at 150.00 MHz)
```

The unit as a whole therefore still misses 150 MHz on the core clock, now inside the trace capture. That path needs the EBR output register in the trace capture, which gives `frame_byte` two cycles after `frame_index`; `host_core` takes that latency as its `TRACE_BYTE_LATENCY` parameter (1 now). host_tx stays below 150 MHz in some runs, from the transmit FIFO's EBR output (without its output register) into the MAC's CRC and byte select, and meets its 125 MHz with margin in every run. Only seed 1 was run for each row. The top-level short case passes with this version (`tb_top: 365 passed, 0 failed`), and the host port's own testbench (`tb/unit/host/run.sh`) gives `tb_host_port: 169 passed, 0 failed`.

## Report port and trace tap registered at both ends

History: the routed images since da8e33a place the host port in the middle of the die (floorplan section of the budgets document); the register stages below stand.

In the full image each carrier has a horizontal band of its own and the host port sits at the bottom right, so a signal between a carrier and the host port crosses up to three quarters of the die. The routed image of cf311b9 had its worst core path (13.6 ns) from `host_core` through `uci_report`'s header byte logic and back, because `report_done` was formed from `report_discard` in the same cycle and the carrier formed `report_byte` from `report_index` without a register. The report port now leaves a register and enters a register at both ends. The host port registers `report_ready`, `report_part2`, `report_length`, `report_byte`, `report_discard` and the new `report_taken` on arrival, and the carrier registers `report_index`, the new `report_start` and `report_done` on arrival, its UCI buffer output, and its outputs on the way out. The latency this adds is handled by a take handshake (`report_done` asks, `report_taken` answers, and the frame is committed only on the answer), whose rules are given with the report port in the specification. The host port also takes every carrier's trace tap into registers of its own before the carrier select, and the trace buffer's EBR output is registered before the byte select, so `frame_byte` comes two cycles after `frame_index` and `TRACE_BYTE_LATENCY` is 2.

The runs below used the same command and file list as the rows above, with the build folder changed, on the working tree after 087a11a with this change. The first row is the committed 087a11a files run again in the same way. The second group of rows is an intermediate version in which the carrier's UCI buffer output was not yet registered (the host port differs only in the index lead).

| Version | Seed | LUT (TRELLIS_COMB) | FF | EBR | core clk | host_rx | host_tx |
|---|---|---|---|---|---|---|---|
| 087a11a, run again | 1 | 3,956 | 2,648 | 10 | 120.5 MHz | 231.8 MHz | 147.8 MHz |
| report port and trace tap registered, trace buffer output registered, index lead 5 | 1 | 3,974 | 3,068 | 10 | 167.8 MHz | 181.4 MHz | 138.9 MHz |
| the same | 2 | 3,974 | 3,068 | 10 | 159.1 MHz | 211.3 MHz | 153.5 MHz |
| the same | 3 | 3,974 | 3,068 | 10 | 164.2 MHz | 199.4 MHz | 151.0 MHz |
| final, index lead 6 | 1 | 3,968 | 3,068 | 10 | 168.4 MHz | 211.8 MHz | 143.4 MHz |
| the same | 2 | 3,968 | 3,068 | 10 | 159.6 MHz | 208.7 MHz | 142.4 MHz |

The core clock meets 150 MHz on every seed run. The 420 more flip-flops are mostly the four carriers' tap registers (88 bits each). The trace buffer's output register stays in the fabric (`REGMODE_B` NOREG in the netlist), right after the EBR. The worst core paths now run through the parser into the enables of its staging RAM, its read-address registers or the trace capture's length registers, mostly routing (final version, seed 2):

```
Info:   clk-to-q  0.40  0.40 Source clock_alive_..._TRELLIS_FF_Q_2.Q
Info:      setup  0.27  6.27 Source u_core.staging.0.30$DPRAM_COMB3.WRE
Info: 1.74 ns logic, 4.53 ns routing
Info: Max frequency for clock         'clk': 159.59 MHz (PASS at 150.00 MHz)
```

host_tx is unchanged in logic and varies with the placement. It misses 150 MHz on three of the five runs (138.9 to 143.4 MHz) and meets its 125 MHz on all of them, limited as before by the transmit FIFO's EBR output (without its output register) into the MAC's byte select:

```
Info:   clk-to-q  4.26  4.26 Source u_tx_fifo.memory.0.0.DOB8
Info:      setup  0.00  7.20 Source tx_data_TRELLIS_FF_Q_6.DI
Info: 4.80 ns logic, 2.39 ns routing
ERROR: Max frequency for clock 'host_tx_clk': 138.93 MHz (FAIL at 150.00 MHz)
```

The carrier end of the port was timed with `uci_demap` alone (file list of `tb/unit/uci/ooc.sh`, seed 1). With the carrier's byte output registered but its UCI buffer output not yet, the new register exposed the path from the buffer EBR through the lane, header and offer selects (5 LUT levels after 4.26 ns clock to output, 8.63 ns, 115.8 MHz), which had been an untimed output path. With the buffer output registered the unit reaches 156.8 MHz, limited by the part 2 copy's fetch from the same EBR (6.38 ns):

```
Info:   clk-to-q  4.10  4.10 Source u_buffer.g_bank[0].memory.0.0.DOA5
Info:      setup  0.00  6.38 Source u_part2.moving_bytes_TRELLIS_FF_Q_13.DI
Info: Max frequency for clock 'clk': 156.76 MHz (PASS at 150.00 MHz)
```

The input and output ports of an out-of-context run carry no timing, so the routes between the carriers and the host port are not timed here. They must be read from the full image's report. Hold was not examined, and `uci_demap` was run on one seed only. The host port testbench (`sh tb/unit/host/run.sh`) gives `tb_host_port: 201 passed, 0 failed` with the final version. Its pass check used to compare the last line of the log, which is Verilator's own report, so the script failed every run. It now reads the summary line and fails on any `%Error`.

## Transmit FIFO output registered, descriptor port registered

The full routed image gave host_tx 123.0 to 124.7 MHz, below its 125 MHz, and the out-of-context runs above 142 to 143 MHz. Both were limited by the transmit FIFO's EBR output (4.26 ns clock to output, no output register) feeding the MAC's end-marker test, CRC and byte select. `frame_fifo` now has an `OUTPUT_REGISTER` parameter, set for the transmit FIFO only. A fabric register behind the EBR is loaded whenever it is empty or read, and the EBR read address advances with that load, so the MAC still gets a word every cycle and the byte stream is unchanged. The receive FIFO is built as before.

In the same change the descriptor port of `host_core` was registered at the host port end. `desc_valid`, `desc_word`, `desc_first` and `desc_last` were decoded from the parser state and the staging RAM, and `desc_ready` fed the forward step directly. They now leave and enter registers, with at most one word every three cycles because the carrier's two-entry skid buffer shows its ready two cycles late. `desc_accept`, `desc_reject`, `desc_reason`, the part 2 refusals and `carrier_read` also enter registers before any logic, which adds one cycle to a register read. `report_flush` leaves a register.

Same command and file list as above, run by hand with the build folder in a folder of its own, on the working tree after a655864 with this change.

| Version | Seed | LUT (TRELLIS_COMB) | FF | EBR | core clk | host_rx | host_tx |
|---|---|---|---|---|---|---|---|
| final of the section above | 1 | 3,968 | 3,068 | 10 | 168.4 MHz | 211.8 MHz | 143.4 MHz |
| the same | 2 | 3,968 | 3,068 | 10 | 159.6 MHz | 208.7 MHz | 142.4 MHz |
| transmit FIFO output registered, descriptor port registered | 1 | 3,969 | 3,395 | 10 | 156.0 MHz | 193.4 MHz | 180.0 MHz |
| the same | 2 | 3,969 | 3,395 | 10 | 162.7 MHz | 200.9 MHz | 188.1 MHz |

host_tx now ends at the new register, one route behind the EBR (seed 1):

```
Info:   clk-to-q  4.26  4.26 Source u_tx_fifo.memory.0.0.DOB8
Info:      setup  0.00  5.56 Source u_tx_fifo.g_output.output_data_TRELLIS_FF_Q_8.M
Info: 4.26 ns logic, 1.29 ns routing
Info: Max frequency for clock 'host_tx_clk': 179.99 MHz (PASS at 150.00 MHz)
```

History: the routed host_tx clock has since been read on the whole image, 195.8 MHz on seed 1 of a08913c (runs/pnr).

The core clock stays above 150 MHz and is still limited by routing from the parser into the staging RAM's write enable (seed 1, 6.41 ns, 4.67 ns of it routing) or into the MDIO command enables (seed 2). The 327 more flip-flops are the registered carrier inputs (mostly the four `carrier_read` words and the part 2 refusal slots) and the descriptor output. The full image was not run with this change, so the routed host_tx figure is still open. Hold was not examined.

The carrier end was run again with the file list of `tb/unit/uci/ooc.sh` (seed 1, build folder of its own), because `uci_demap` now takes `report_flush`. With the flush added to the queue control of `uci_report` the unit fell to 116.1 MHz, from `done_q` through the withdrawal and take logic into the gap-count adder (8.61 ns, 5.58 ns of it routing). The gap count now follows the queue a cycle later, from a registered loss count and take, which takes the adder out of that path. The host port reads the gap bytes long after the offer it starts from, so the cycle changes no report.

| Version | Seed | core clk |
|---|---|---|
| a655864 files, run again | 1 | 156.8 MHz |
| report_flush in the queue control | 1 | 116.1 MHz |
| the same, gap count a cycle behind | 1 | 152.1 MHz |

The last run is limited, as before, by the part 2 copy's fetch from the buffer EBR (6.57 ns). Only seed 1 was run for `uci_demap`.

## Logic depth pass, 445dc50

The host port and the trace taps were rewritten for logic depth (report-port arrivals acted on a cycle after their registers, frame FIFO pointers decoded through two registers, the MAC verdict a cycle after the frame, the register address held two cycles before the strobe, taps and capture registered). Alone at 150 MHz, seed 1: core 176.2 MHz (151.7 before), host_rx 222.6 MHz (206.2), host_tx 187.6 MHz (184.8); 3,896 LUT sites (3,988 before), 3,856 flip-flops. A trace tap alone, inputs registered in a wrapper: 263.0 MHz (163.3 before).

## Reports lost in the transmit FIFO, 2b159e7

The host port now counts a UCI report that its carrier took and that had not left the image when host_tx was reset. The transmit MAC flags each frame whose last FCS byte reaches the output cells, a toggle outside the host_tx reset carries that into the core, and a frame ledger in `host_core` (a 32-entry LUT RAM list of the frames between the builder and the pins, a lost count per carrier and one shared adder) retires each frame as sent or lost. The lost count enters the gap bytes of the carrier's next UCI report behind three more registers on the report stream.

Same command as above with `rtl/host/frame_ledger.sv` added to the file list, each run in a build folder of its own. The targets are 150 MHz on the core clock and 125 MHz x 1.33 = 166.3 MHz on the two host clocks.

| Version | Seed | LUT (TRELLIS_COMB) | FF | LUT RAM (RAMW) | EBR | core clk | host_rx | host_tx |
|---|---|---|---|---|---|---|---|---|
| bbb64d8, run again | 1 | 3,878 | 3,892 | 32 | 10 | 164.5 MHz | 211.3 MHz | 191.3 MHz |
| ledger with an adder per carrier (c05848d) | 1 | 4,383 | 4,099 | 42 | 10 | 165.3 MHz | 228.9 MHz | 191.3 MHz |
| one adder, operand selected in the update cycle (519f2a7) | 1 | 4,264 | 4,118 | 42 | 10 | 143.9 MHz | 204.4 MHz | 189.3 MHz |
| one adder in two registered steps (2b159e7) | 1 | 4,285 | 4,155 | 42 | 10 | 168.0 MHz | 213.8 MHz | 202.3 MHz |
| the same | 2 | 4,285 | 4,155 | 42 | 10 | 172.5 MHz | 210.0 MHz | 189.1 MHz |

The four adders of the first version cost 99 carry cells in the ledger alone. Sharing one cut that to 48, but the update then ran from the registered take through the carrier select and the 16-bit carry into the count, 6.95 ns, 4.69 ns of it routing:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_ledger.take_TRELLIS_FF_DI.Q
Info:      setup  0.00  6.95 Source u_core.u_ledger.retire_..._TRELLIS_FF_Q_1.M
Info: 2.26 ns logic, 4.69 ns routing
ERROR: Max frequency for clock         'clk': 143.95 MHz (FAIL at 150.00 MHz)
```

The count and its operand are now registered first and the sum written in the next cycle, one update every second cycle. Every clock then ends at paths that were there before, the EBR outputs of the trace buffer and the transmit FIFO and the receive FIFO's write pointer:

```
Info:   clk-to-q  4.26  4.26 Source u_trace.even_bank.0.0.DOB1
Info:      setup  0.00  5.95 Source u_trace.even_word_TRELLIS_FF_Q_24.M
Info: Max frequency for clock         'clk': 167.95 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'host_rx_clk': 213.77 MHz (PASS at 150.00 MHz)
Info: Max frequency for clock 'host_tx_clk': 202.27 MHz (PASS at 150.00 MHz)
```

The host port grows by 407 LUT sites, 263 flip-flops and 10 LUT RAM slices, mostly the ledger (133 LUTs and 48 carry cells alone) and the registers of the gap merge. The full image was not placed and routed with this change, so the routed figures, hold and the crossing check of the new toggle (listed in `flow/crossings.txt`) are open. At 2b159e7 the host port testbench gives `tb_host_port: 311 passed, 0 failed`, and the top-level cases host_down, link_loss, host_tx_cut, registers, reset_host, reset_host_access, part2, short and busy_tx pass (`make -C tb top case=NAME`, three at a time), host_tx_cut with `REPORT_GAPS 28 against 28 carried`.

## Noise estimate

The host port takes the NOISE_CONTROL register and VERSION 00010001, and may grow by a tenth of
its size at 6d05c79, the base of the change. The base was run again on an export of 6d05c79 with

```
sh flow/ooc.sh host_port SEED rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv \
    rtl/host/eth_crc_pkg.sv rtl/host/frame_fifo.sv rtl/host/mac_rx.sv rtl/host/mac_tx.sv \
    rtl/host/host_regs.sv rtl/host/frame_ledger.sv rtl/host/host_core.sv rtl/host/mdio_master.sv \
    rtl/host/trace_capture.sv rtl/host/host_port.sv
```

and gave the figures of 2b159e7 above to the cell. The targets are 150 MHz on the core clock and
166.3 MHz on the two host clocks, as above.

| Version | Seed | LUT sites (TRELLIS_COMB) | FF | LUT RAM (RAMW) | EBR | core clk | host_rx | host_tx |
|---|---|---|---|---|---|---|---|---|
| 6d05c79 (before) | 1 | 4,285 | 4,155 | 42 | 10 | 167.95 MHz | 213.77 MHz | 202.27 MHz |
| 6d05c79 (before) | 2 | 4,285 | 4,155 | 42 | 10 | 172.47 MHz | 209.95 MHz | 189.14 MHz |
| limit, before + 10% | | 4,713 | 4,570 | 46 | 11 | 150 MHz | 166.3 MHz | 166.3 MHz |
| 051eda8 (after) | 1 | 4,314 | 4,181 | 42 | 10 | 171.20 MHz | 231.54 MHz | 186.71 MHz |
| 051eda8 (after) | 2 | 4,314 | 4,181 | 42 | 10 | 163.80 MHz | 219.88 MHz | 199.72 MHz |

NOISE_CONTROL costs 29 LUT sites (0.7%) and 26 flip-flops (0.6%): its 25 bits, their write
enable and the read select of one more word. Every clock meets its target on both seeds. The
host_tx limit is the transmit FIFO's EBR output as in the base, and the core and host_rx limits
lie in the receive FIFO, which the change does not touch:

```
after, seed 2  Info:      setup  0.00  6.11 Source u_rx_fifo.rd_more_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
after, seed 2  Info: Max frequency for clock 'host_tx_clk': 199.72 MHz (PASS at 150.00 MHz)
after, seed 2  Info: Max frequency for clock 'host_rx_clk': 219.88 MHz (PASS at 150.00 MHz)
after, seed 2  Info: Max frequency for clock         'clk': 163.80 MHz (PASS at 150.00 MHz)
```

`sh tb/unit/host/run.sh` gives "tb_host_port: 356 passed, 0 failed", with VERSION, the reset
value of NOISE_CONTROL, the bits it keeps, its fields at the ports and its value after the
host resets. Hold was not examined.
