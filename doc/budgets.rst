Slot timing and ring budget
---------------------------

A 125 us slot is 125 us x 112.5 MHz = 14,062.5 core cycles, and a symbol
period T is 14,062.5 / 14 = 1,004.46 cycles (8.929 us). The slot writer
takes one RE a cycle, so it is busy 768 x 14 = 10,752 cycles of every slot,
which is 10,752 / 14,062.5 = 76.5%.

Let slot n start at t = 0 at the slot writer. The frame of symbol 13 has
passed its CRC by 14 T, the estimator finishes within 100 cycles (0.1 T) of
the slot's last RE, and the reader starts the slot by 14.1 T.

The reader spends on each symbol the longer of its own read time and the
time the decoder link needs for the symbol's frame. Its own read time is

``W + 2 N_PTRS + 768 + H_LATENCY + 2`` cycles,

where W is the time from ``sym_start`` to ``sym_ready``, N_PTRS the PT-RS
REs of the symbol (two cycles each), 768 the RE requests at one a cycle,
H_LATENCY (18) the wait for the last answer, and two cycles the registered
decision and the next ``sym_start``. A symbol without PT-RS takes two cycles
more before its first request. With the estimator's W of at most 31 and 32
PT-RS REs that is 883 cycles, and the reader testbench with the estimator
measured 883 as its worst read period and 12,341 cycles from the first
read of a slot to its last equalized RE. A PT-RS symbol whose noise
estimate takes over 96 cycles also waits for the estimate and reads for
up to 937 cycles (0.933 T), as derived below. The decoder link carries
4 x 600 Mb/s / 32 bits = 75 M words/s. The largest frame of 606 words and
the idle word that must follow it take 607 / 75 M = 8.093 us, which is
910.5 cycles or 0.906 T, the link's time a frame.

The 0.906 T holds only when the link sends frames back to back. A frame
leaves only once it is whole in the crossing FIFO, because the payload REs
of a symbol can come more slowly than the link drains them (a DM-RS symbol
with data on one comb gives 0.375 words a core cycle against the 0.667 that
the link takes). The FIFO therefore holds 2,048 words, room for two of the
largest frames and the one being built, and the framer admits a symbol
while 640 words are free. The link then sends frame k while the reader
builds frame k + 1, which is whole after about 880 cycles, before frame k
has left. With the 1,024-word FIFO of the first design, a symbol had to
wait until most of the previous frame had left, and a frame took 1,074
cycles (1.07 T) for data only and 1,134 cycles (1.13 T) at its largest, so
the reader fell behind the writer within one slot.

A PT-RS symbol goes to the framer only once its CPE and noise estimate are
in. The estimate is done at most 1 + 43 + 6 + 82 + 18 = 150 cycles after
the symbol's sums are complete (``sums_final``): a start cycle, 21
doubling rounds of two cycles and the stop cycle, 6 post cycles, 82
cycles of normalization (41 turns each of the gain and the residual), and
16 division steps with up to two leading zeros. The assertions of
``reader_noise`` bound the doubling rounds, the residual turns and the
leading zeros, and a gain of at least 1 needs at most 40 doublings. The
top-level runs of ``runs/release/dl_frame_start.md`` take 62 to 98 cycles.
Only operands far from an ordinary reception come near the bound, such as
a channel estimate far below the PT-RS REs, whose gain takes every
normalization turn.

With E the estimate's cycles, a symbol with 32 PT-RS REs is handed to the
framer ``W + E + 91`` cycles after its start, at most 272: 63 cycles of
PT-RS requests after ``sym_ready``, 19 to the last answer, 6 to the sums
and 3 after the estimate. The REs read meanwhile wait in the symbol
buffer. For E above 96 its 126 usable entries fill and the reads wait too,
so the read period is the longer of ``W + 852`` and ``W + E + 756`` cycles,
at most 937 (0.933 T), which is longer than the link's 0.906 T. A symbol
without PT-RS is read in ``W + 790`` cycles and handed over no sooner
than ``W + 9`` cycles after its start. Those runs give each of these
figures to the cycle, the stalled period and the hand-over without PT-RS
as bounds.

The reader makes one extra PT-RS pass before symbol 0 of a slot whose
first PT-RS symbol is not symbol 0, which holds it for ``31 + 64 + 18 + 3
= 116`` cycles. Symbol 0 is then handed over with the pass's estimate, as
long after the reader's start as a symbol 0 with PT-RS would be. Its REs
fill the symbol buffer only when E exceeds W + 121, which with the W of 28
to 31 that the top-level runs show happens at the bound alone, so the
later reads move by 116 cycles and at most one more.

Symbol s of slot n is held at ring position ``(14 n + s) mod 16``. Slot n+1
reaches the position of slot n's symbol j with its symbol j + 2 (for j up
to 11), and slot n+2 reaches it with its symbol j - 12 (for j of 12 and 13).
Either way the first write to the position comes at (16 + j) T. With 1
cycle to the first symbol, the extra pass's 117 and reads of 937 cycles,
the reader has finished symbol j by 14.1 T + 118 + 937 (j + 1) cycles, so
the margin is 853 + 67.5 j cycles.

.. list-table:: Ring margin between reader and writer
   :header-rows: 1

   * - Symbol j
     - Read done (T)
     - First write (T)
     - Margin (T)
     - Margin (cycles)
   * - 0
     - 15.15
     - 16
     - 0.85
     - 853
   * - 1
     - 16.08
     - 17
     - 0.92
     - 920
   * - 2
     - 17.02
     - 18
     - 0.98
     - 988
   * - 3
     - 17.95
     - 19
     - 1.05
     - 1,055
   * - 4
     - 18.88
     - 20
     - 1.12
     - 1,123
   * - 5
     - 19.81
     - 21
     - 1.19
     - 1,190
   * - 6
     - 20.75
     - 22
     - 1.25
     - 1,258
   * - 7
     - 21.68
     - 23
     - 1.32
     - 1,325
   * - 8
     - 22.61
     - 24
     - 1.39
     - 1,393
   * - 9
     - 23.55
     - 25
     - 1.45
     - 1,460
   * - 10
     - 24.48
     - 26
     - 1.52
     - 1,528
   * - 11
     - 25.41
     - 27
     - 1.59
     - 1,595
   * - 12
     - 26.34
     - 28
     - 1.66
     - 1,663
   * - 13
     - 27.28
     - 29
     - 1.72
     - 1,730

The smallest margin is 853 cycles, at symbol 0, and the reader finishes
slot n by 14.1 T + 118 + 14 x 937 cycles = 27.28 T, 0.72 T before slot n+1
is complete at 28 T. With the 1,024-word transmit FIFO of the first design
the margin for the largest frames was (0.771 - 0.129 j) T, which turns
negative at symbol 6.

The decoder-link frame of symbol j starts at the latest as follows,
counted from the end of the slot's last fronthaul frame at the pins. The
frame's last RE is written to the ring 31 cycles after that end (30.6 at
most in those runs, a fixed pipeline that only the clock phases move), the
estimator is done within the 100 cycles above (73 at most in those runs),
the reader starts 2 cycles later and its first symbol 1 cycle after that,
134 cycles in all. A frame whose REs wait in the symbol buffer is whole
791 cycles after its hand-over (768 REs and the end at one a cycle, and 22
cycles through the equalizer and the framer), or 815 with the 24 words of
a UCI bitmap. It starts at the pins 6 cycles after it is whole (4.9 to 5.9
in those runs) while the link is free. In a slot with PT-RS symbol j is
handed over by 135 + 272 + 937 j cycles, because symbol 0 after an extra
pass is handed over when a symbol 0 with PT-RS would be, and the extra
pass and a symbol 0 without PT-RS take at most 117 + 821 = 938 cycles
before symbol 1 starts. A symbol without PT-RS is whole within 868 cycles
of its start (in those runs), sooner than one with PT-RS, so frame j
starts by 135 + 272 + 815 + 6 + 937 j = 1,228 + 937 j cycles, within
(1.23 + 0.933 j) T. In a slot without PT-RS a symbol is read in at most
821 cycles, and frame 0 starts by 134 + 868 + 6 = 1,008 cycles. The link's
0.906 T a frame then sets the rest, within (1.1 + 0.906 j) T. Those runs
give at most (1.114 + 0.906 j) T in a slot with PT-RS and 0.926 T for
frame 0 without.

Two frames of consecutive symbols leave the link furthest apart when the
first symbol has no PT-RS and the second has 32 PT-RS REs. The second
symbol starts ``W + 790`` cycles after the first, which was handed over no
sooner than ``W + 9`` cycles after its start and is whole at least 791
cycles after that. The second is handed over at most 272 cycles after its
start and is whole at most 815 cycles after that. With one cycle for the
crossing of the frame count into tx_sclk, the frames start at most 781 +
272 + 24 + 1 = 1,078 cycles (1.08 T) apart. Back-to-back frames of the
link-bound case are 0.906 T apart, and those of symbols whose estimates
take over 96 cycles at most 0.933 T.

The position formula assumes that consecutive slots carry consecutive slot
numbers 14 T apart. A slot number that jumps without the matching time
places the new slot on positions that the reader has not yet read.

Estimate store and UCI buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot n writes its estimates into set n mod 2 of the estimate store while
it is written (0 to 14 T), and the reader uses that set until 27.28 T at
the latest. Slot n+1 writes the other set. Slot n+2 writes set n mod 2
again from its first DM-RS symbol, at 28 T at the earliest, so at least
0.72 T (726 cycles) lie between the last read of a set and its next write.
The reader marks the sets it uses on ``parity_in_use``, and an estimate
announced for a marked set fails an assertion in ``symbol_reader``.

The UCI buffer halves alternate with every good slot. With no slot
dropped in between, slot n+2 starts to overwrite slot n's soft bits when
it is read at 42.1 T, which is 14.82 T (132.4 us) after slot n was read.
Once the part 2 request is served, a request for slot n must reach the
image within that time, or it is answered as expired. After a report
queue of up to 53.4 us (below), the host keeps 79.0 us to decode CSI
part 1 and send the request.

HARQ-ACK latency budget
-----------------------

The deadline is 250 us from a slot's last element to the arrival of its
HARQ-ACK soft bits at the host. The report leaves as soon as the slot has
been read, with the HARQ-ACK soft bits first.

A report frame is at most 14 + 4 + 12 + 1,024 + 4 = 1,058 bytes (Ethernet
header, message header, report header, soft bits and FCS). In the transmit
FIFO it takes 1,055 entries (the frame without its FCS, and an end mark),
and on the wire 1,080 byte times with the 8-byte preamble and the 14-byte
gap of the transmit MAC.

================================================== ========================= =========
Step                                               Arithmetic                Time
================================================== ========================= =========
reader start after the last element                (31 + 100 + 2) cycles     1.2 us
extra pass and reading 14 symbols                  (118 + 14 x 937) cycles   117.7 us
HARQ-ACK soft bits ready                           13.31 T                   118.8 us
one full-size frame ahead, then four reports       see below                 53.4 us
last report at the host                                                      172.2 us
deadline                                                                     250 us
margin                                                                       77.8 us
================================================== ========================= =========

The 53.4 us follows from three rules of the host port. First, the transmit
order puts UCI reports ahead of part 2 reports, register answers, events
and trace frames, so only a frame already in the transmit FIFO can be
ahead of them. Second, a frame is started only
while 1,100 bytes of the 2,048-byte FIFO are free, so at most one frame of
full size (1,514 bytes and the end mark) is ahead. Third, the report
writer streams into the FIFO at one byte a core cycle (112.5 MB/s against
125 MB/s on the wire), and the transmit MAC sends a frame once it is
committed. Stepping these rules through four reports of 1,055 FIFO
entries each, the first report starts once the frame ahead has drained to
948 bytes, every later one about 0.9 us after the one before it is
complete, and the last report has left the wire 53.4 us after the first
report was ready (48.8 us with no frame ahead).

Relock budget
-------------

A carrier pair that loses its forwarded clock, or a carrier that loses lane
alignment, must carry good slots again within 10 slots (1.25 ms) of the
link's return, and the design aims at 5. The figures below come from the
receive-lane RTL (clock monitor and training constants under "Receive
lanes"). A symbol period is 1,339 rx_sclk cycles, and a lane byte takes 2
rx_sclk cycles.

.. list-table:: Relock after a forwarded clock returns
   :header-rows: 1

   * - Step
     - RTL figure
     - Time
   * - toggle running before restart
     - 2,048 core cycles
     - 2.04 T
   * - ECLKSYNCB stop, CLKDIVF reset and release, start, settle
     - 4 x 8 + 64 core cycles
     - 0.10 T
   * - wait for the first idle gap
     - one gap a symbol
     - 1 T at most
   * - DELAYF sweep, 64 points (every second tap of 128)
     - about 6 points a gap (152-cycle window, 22 cycles and 2 per tap
       moved a point)
     - 11 T
   * - move to the eye centre
     - up to 127 taps at 2 cycles
     - 0.19 T
   * - bit and byte alignment on idle
     - up to 4 ALIGNWD pulses, about 20 cycles each, in the gaps
     - 1 T at most
   * - deskew on the next sync word
     - next frame start
     - 1 T at most
   * - first good frame
     - deframer waits for idle, then a whole frame
     - 2 T at most
   * - locked, from the clock's return
     -
     - 18.3 T at most (16.2 T of training)
   * - next symbol 0 frame
     - slot timer
     - 14 T at most
   * - first good slot complete
     - 14 frames
     - 14 T
   * - total from the clock's return
     -
     - 46.3 T (3.3 slots)

The receive-lane testbench (``tb/unit/rx/tb_fh_rx.sv``) measured the time
from each event to lock on both carriers of a pair.

================================================ =====================
Event                                            Locked after
================================================ =====================
core reset at start-up                           140.4 and 141.7 us
lane 2 of carrier 0 slips one bit                126.8 us
forwarded clock stopped for 20 us mid-frame      136.5 and 137.8 us
                                                 after its return
pair reset request in mid-traffic                123.7 and 125.0 us
core reset in mid-frame                          136.8 and 138.1 us
================================================ =====================

The measured lock time after the clock's return is 15.4 T. With the mean
wait of 7 T for the next slot and the 14 T of that slot, the first good
slot is complete about 36 T (2.6 slots) after the clock's return. In the
lane slip case carrier 1 kept its lock throughout.

A lane fault is declared after two consecutive symbols with a missing sync
word or a bad CRC, within 2.54 T. Only that carrier's lanes then retrain,
without the clock restart, and the steps from the first idle gap on give
2.54 + 16.2 + 28 = 46.7 T (3.3 slots) at most.

Both totals rest on two assumptions. The home tap of the sweep must lie
inside the eye, so that each idle gap is seen and tests about 6 points,
and every gap must have the length that the fronthaul at the pins
requires. A sweep that finds no eye of 6 points on every lane starts again
and costs another 12 T, and two failed sweeps bring the total to about 5
slots, inside the limit.

Reset of one clock domain
-------------------------

Every domain has its own reset, asserted asynchronously and released
synchronously. A reset of one domain clears both ends of every crossing
FIFO it touches, and the far end leaves reset after the near end. No port
accepts a transfer while the logic behind it is in reset. FIFO write sides
report full and read sides report empty, the descriptor intake holds
``desc_ready`` low, and the receive MAC ignores the pins.

Inside the core domain the core reset is first copied into one flop for
each carrier, each receive pair and the host port, placed beside them; a
copy is asserted with the core reset and released a cycle after it. The
release is then copied by a two-flop synchronizer for each unit of each
carrier, for the host port and for each receive pair, each asserted
asynchronously by its carrier's, pair's or host port's copy. The
synchronizers leave reset on the same cycle, three cycles after the core
reset, and no reset net spans more than one carrier or one unit. The pair's copy also enters the rx_sclk
synchronizers of the pair, so that crossing starts beside the pair.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 10 20 40 30

   * - Domain
     - Asserted by
     - Effect
     - Test
   * - core
     - ``reset_n`` pin, core PLL unlock, CONTROL bit 0 (held 32 cycles)
     - Clears the datapaths, descriptor buffers, slot timers, registers
       and host parser. Holds tx, host_rx and host_tx in reset until 32
       cycles after release, and holds both rx pairs until their clocks
       have run 2,048 cycles, after which they retrain. Every crossing
       FIFO is emptied at both ends.
     - ``tb/unit/rx/tb_fh_rx.sv`` (start-up and a core reset in
       mid-frame, both carriers relock and the frames after it are
       bit-exact). Top level ``reset_core``, ``reset_core_pin`` and
       ``reset_core_pll``, each with a register read in the first cycle
       after the release.
   * - rx pair p
     - loss of forwarded clock p, CONTROL bit 1 + p
     - Clears the lanes, trainers and deframers of carriers 2p and 2p+1
       and both ends of their crossing FIFOs. The unpacker aborts the open
       frame, the carriers drop the slot in progress and every later one
       with reason 4 until relock. The alive toggle and CLKDIVF stay out
       of this reset. The other pair is untouched.
     - ``tb/unit/rx/tb_fh_rx.sv`` (clock stopped for 20 us mid-frame, pair
       reset in mid-traffic). Top level ``reset_rx0``, ``reset_rx1`` and
       ``reset_rx0_clock`` with a frame on the first edge after the
       release, and ``reset_rx``.
   * - tx
     - transmit PLL unlock, CONTROL bit 3 (held 32 cycles)
     - Stops the edge clock, resets CLKDIVF and the serializers, and clears
       both ends of the four decoder-link FIFOs. The framers keep
       ``dl_ready`` high and drop whole frames until release, so the reader
       never stalls. Lanes restart with idle and the next frame starts at
       a symbol boundary.
     - Top level ``reset_tx`` and ``reset_tx_pll``, the first tx_sclk
       cycle after the release checked. ``reset_tx_held`` (CONTROL
       written again in back-to-back frames), ``reset_tx_long_pll`` and
       ``reset_tx_pll_400`` hold the reset for 84, 110 and 400 us across
       the symbol starts of every carrier.
   * - host_rx
     - a fall of the RGMII in-band link status (once per fall), CONTROL
       bit 4, each held 32 cycles
     - Clears the receive MAC and both ends of the receive frame FIFO.
       A frame not yet committed, and any committed frame not yet parsed,
       is lost.
     - Top level ``reset_host_access`` (register read on the first host_rx
       edge), ``reset_host``, ``link_loss`` and ``parser_cut``
   * - host_tx
     - the same as host_rx, and host PLL unlock
     - Clears the transmit MAC and both ends of the transmit frame FIFO.
       Frames already committed to the FIFO are lost and not counted. A
       report that is being written is cut, stays at the head of its
       carrier's queue and is sent again whole after the release.
     - Top level ``reset_host_pll`` (TX_EN low in the first host_tx
       cycle) and ``host_tx_cut``

Clock and reset plan
--------------------

============== ========== ======== ===============================================
Clock          Frequency  Period   Source
============== ========== ======== ===============================================
ref            25 MHz     40 ns    board oscillator, ``ref_clk``
core           112.5 MHz  8.889 ns core PLL, 25 MHz / 2 x 9
rx_eclk0/1     300 MHz    3.333 ns forwarded clock of pair 0 (bank 7) or 1 (bank 6)
rx_sclk0/1     150 MHz    6.667 ns CLKDIVF / 2 of the matching rx_eclk
tx_eclk        300 MHz    3.333 ns transmit PLL, 25 MHz x 12, banks 2 and 3
tx_sclk        150 MHz    6.667 ns CLKDIVF / 2 of tx_eclk
host_rx        125 MHz    8.0 ns   RGMII RXC from the PHY
host_tx        125 MHz    8.0 ns   host PLL, 25 MHz x 5
host_tx90      125 MHz    8.0 ns   host PLL, 90 degrees after host_tx
============== ========== ======== ===============================================

The forwarded clocks are not locked to the board oscillator. The idle gap
of at least 88 words a symbol absorbs the difference, and the core drains
each receive FIFO at up to 84.4 M words/s against 75 M words/s of fill.

Each reset is released by a two-flop reset synchronizer in its own clock.
The release order is core first, then tx and the host domains 32 core
cycles later, then each rx pair once its clock has run 2,048 core cycles
and the edge clock has been restarted. A PLL lock output enters only
reset synchronizers and, for the STATUS register, two-flop synchronizers
into the core clock.

Clock crossings
---------------

Every crossing uses one of four structures: an asynchronous FIFO with
Gray-coded pointers (``async_fifo``), a frame FIFO that publishes only
committed frames (``frame_fifo``), a two-flop synchronizer of independent
level bits (``sync_bits``), or a toggle handshake (``pulse_sync``). Each
Gray-coded bus must reach its first synchronizer flop within one period
of its destination clock, measured as the largest routed delay from any
source register of the bus, so that the receiving side never sees two bits
of one step change in different cycles. The same bound is placed on every
single-bit synchronizer input.

A reset of one domain clears both ends of its crossings. The core end of
each receive FIFO, decoder-link FIFO, host frame FIFO and event handshake
into the core keeps only the core reset asynchronous, and takes the other
domain's reset synchronously. It is held on core_clk edges while that
reset, seen through a two-flop synchronizer of the other domain's reset
flop, lasts, and the read ends and the handshakes are held as well from
the cycle after the core request that starts it (the pair hold of a
receive pair, the host reset request). That is before the other side's
pointer or toggle returns to 0 can pass its synchronizer, so the core never
takes the jump, and no core register changes between core_clk edges when
another domain is reset. A write end that is held only through the
synchronizer, as the decoder-link FIFOs are by a transmit PLL unlock, can
see a wrong read pointer for two cycles first, which changes only its full
flag and level while the frame being written is dropped anyway.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 14 14 36 22 14

   * - From
     - To
     - Signal
     - Synchronizer
     - Routed bound
   * - rx_sclk p
     - core
     - receive FIFO write pointer, 10 bits, per carrier
     - Gray, two flops
     - 8.889 ns
   * - core
     - rx_sclk p
     - receive FIFO read pointer, 10 bits, per carrier
     - Gray, two flops
     - 6.667 ns
   * - rx_sclk p
     - core
     - lanes ready and four lane-aligned bits, per carrier
     - two flops, level
     - 8.889 ns
   * - rx_sclk p
     - core
     - lane fault and FIFO overflow events, per carrier
     - toggle handshake
     - 8.889 ns, 6.667 ns back
   * - rx_sclk p
     - core
     - alive toggle (bit 3 of a free-running count)
     - two flops and a 64-cycle timeout
     - 8.889 ns
   * - core
     - rx_sclk p
     - rx reset release, alive monitor reset
     - reset synchronizer
     - 6.667 ns
   * - rx_sclk p
     - core
     - rx reset state into the receive FIFO's read end and the two event
       handshakes, per carrier
     - two flops, level
     - 8.889 ns
   * - core
     - I/O cells
     - ECLKSYNCB STOP, CLKDIVF RST, IDDRX2F RST
     - none, steps of 8 core cycles
     - 71 ns between steps
   * - core
     - tx_sclk
     - decoder-link FIFO write pointer, 11 bits, per carrier
     - Gray, two flops
     - 6.667 ns
   * - core
     - tx_sclk
     - completed frame count, 10 bits, per carrier
     - Gray, two flops
     - 6.667 ns
   * - tx_sclk
     - core
     - decoder-link FIFO read pointer, 11 bits, per carrier
     - Gray, two flops
     - 8.889 ns
   * - core
     - tx_sclk
     - tx reset release, framer run resets
     - reset synchronizer
     - 6.667 ns
   * - tx_sclk
     - core
     - tx reset state into the decoder-link FIFO's write end, per carrier
     - two flops, level
     - 8.889 ns
   * - host_rx
     - core
     - receive frame FIFO committed pointer, 12 bits
     - Gray, two flops
     - 8.889 ns
   * - core
     - host_rx
     - receive frame FIFO read pointer, 12 bits
     - Gray, two flops
     - 8.0 ns
   * - host_rx
     - core
     - bad frame event, link status
     - toggle handshake, two flops
     - 8.889 ns
   * - host_rx
     - core
     - host_rx reset state into the receive frame FIFO's read end and the
       bad frame handshake
     - two flops, level
     - 8.889 ns
   * - host_tx
     - core
     - host_tx reset state into the transmit frame FIFO's write end
     - two flops, level
     - 8.889 ns
   * - core
     - host_tx
     - transmit frame FIFO committed pointer, 12 bits
     - Gray, two flops
     - 8.0 ns
   * - host_tx
     - core
     - transmit frame FIFO read pointer, 12 bits
     - Gray, two flops
     - 8.889 ns
   * - host_tx
     - core
     - frames sent, a toggle flipped once a frame (at least 85 host_tx
       cycles apart) and cleared only by the core reset
     - two flops, level
     - 8.889 ns
   * - core
     - host_rx, host_tx
     - reset requests, core reset of the frames-sent toggle
     - reset synchronizer
     - 8.0 ns
   * - ref (PLLs)
     - core, host_tx
     - PLL lock
     - reset synchronizer, two flops for STATUS
     - none, the lock output has no launching clock

The host_tx90 clock drives only the TXC output register, whose data inputs
are constant, so it has no crossing.

Crossing check
~~~~~~~~~~~~~~

nextpnr takes no maximum-delay or false-path constraint between clocks, so
the crossings are checked on the routed image by ``flow/check_crossings.py``
(``make crossings``, on the committed seed). The script finds every
crossing in the routed netlist: each flip-flop, I/O register or EBR port
whose input, traced back through LUTs only, reaches a register of another
clock, a PLL lock output or an input pin, and each EBR whose two ports run
on different clocks. Every crossing must match a row of the reviewed list
``flow/crossings.txt`` (kind, source clock, destination clock, count and
instance pattern), and every row must match exactly its count. Each kind
then has its own rule.

.. list-table:: Crossing rules
   :header-rows: 1
   :widths: 12 44 44

   * - Kind
     - Structure in the routed netlist
     - Routed bound
   * - gray, sync, pulse
     - first flop of a two-flop synchronizer, with one source and nothing
       but routing between the source register and the first flop (an
       input pin or a PLL lock may pass one LUT), feeding a second flop of
       its own clock
     - one destination period
   * - reset
     - reset synchronizer entered on its asynchronous reset, LUTs allowed
       because they only combine reset requests
     - one destination period
   * - ebr
     - asynchronous FIFO data through an EBR, read only after its Gray
       pointer has crossed
     - none
   * - static
     - I/O cell control from the core, changed in steps of 8 core cycles
     - none

The routed delay of a crossing is the report's worst cross-clock path of
its pair of clocks. nextpnr reports one path for each ordered pair of
clocks, and one from "<async>" for input pins and PLL lock outputs. Every
crossing of a pair is at most that long, so a pair whose worst path is
within the destination period bounds all its crossings, and for a
Gray-coded bus the skew between its bits as well. When the worst path is
longer than the bound, the crossing at its end fails, and the other
crossings of the pair fail as undecided, because the report gives no
second path. A missing report section or cross-clock path fails the check.

A register with an asynchronous set or clear (a flip-flop in asynchronous
mode, or an I/O register with a reset) changes whenever its clear is
asserted, whatever its own clock does. The script follows each clear back
through LUTs and through every reset synchronizer that combines a reset of
its own clock with others (a FIFO side's reset, a framer's run reset) to
the resets that assert it. These roots are the synchronizers fed only from
other clocks, a pin or a PLL lock, in the domain of their clock (the pin
reset, tx_rst_n, host_rx_rst_n, host_tx_rst_n and the rx reset of each
fronthaul pair), and every register that drives a clear from its data. A
register cleared by a root of another clock is a crossing source of that
clock for each of its users, except a user that the same root holds in
reset. Such a crossing must be listed like any other, normally as the first
flop of a two-flop synchronizer. When the register runs on the user's
clock, the path between them is one of that clock, which nextpnr times, and
no cross-clock path bounds it. The ports of a FIFO memory that such a
register reaches count in the memory's ebr row, because a word written or
read while both pointers are reset is never used.

Interface timing budgets
------------------------

Assumed figures are marked "assumption". The top-level testbench checks
the interfaces at the pins for function only, and no silicon figure is
used.

Fronthaul receive
~~~~~~~~~~~~~~~~~

Each lane runs at 600 Mb/s, so a unit interval (UI) is 1.667 ns. The
forwarded clock runs at 300 MHz and is captured with both edges. The phase
between the forwarded clock and each lane at the pins is not budgeted,
because every lane centres its own sampling point.

=============================================== =================== =========================
Figure                                          Value               Source
=============================================== =================== =========================
unit interval                                   1.667 ns            600 Mb/s
DELAYF taps                                     128                 device
DELAYF step                                     25 ps (3.2 ns,      assumption, nominal tap
                                                1.92 UI in all)
sweep step                                      2 taps, 50 ps       ``fh_rx_train_control``
smallest accepted eye                           6 passing points,   ``fh_rx_lane_trainer``
                                                250 ps
centring error                                  25 ps, half a step  arithmetic
bit skew between lanes                          any, within a byte  absorbed by ALIGNWD
word skew between the lanes of one carrier      up to one byte      assumption
deskew range                                    2 bytes             ``fh_rx_deskew``
=============================================== =================== =========================

The sweep range of 1.92 UI contains at least one whole eye and both its
edges at any phase of the clock. Centring leaves half the eye opening less
25 ps on each side of the sampling point, and an eye of 250 ps or more is
accepted. The deskew range of two bytes covers the assumed skew of one
byte and the up to two bits that the eye centres of the lanes can add.
Eye drift after training (temperature and supply) is not tracked and is
assumed to stay within the margin left by centring. A lane that loses the
eye shows CRC errors and retrains after a lane fault.

Decoder-link transmit
~~~~~~~~~~~~~~~~~~~~~

All 16 data lanes and both forwarded clocks leave through ODDRX2F cells on
one edge clock (tx_eclk, 300 MHz) and one CLKDIVF output, so the lanes of
a carrier leave together, with no word skew. Each forwarded clock is an
ODDRX2F output of the pattern 1, 0, 1, 0, which makes it a 300 MHz clock
whose edges coincide with the data transitions (edge-aligned). Carriers 0
and 1 take their lanes from bank 2 and their forwarded clock from bank 3,
so their clock and data cross the edge clock bridge separately.

==================================================== ================= =====================
Figure                                               Value             Source
==================================================== ================= =====================
unit interval                                        1.667 ns          600 Mb/s
clock to data relation                               edge-aligned      ODDRX2F pattern
word skew between lanes of a carrier at the pins     none              one edge clock
bank-to-bank and board skew, clock to data           within one UI     assumption
decoder card alignment                               per lane, on idle assumption
==================================================== ================= =====================

The decoder card must align each lane to its own eye and deskew the lanes
of a carrier on the sync word, as the receive lanes here do. That is
assumed, so the budget holds no output-skew figure for the card.

RGMII receive
~~~~~~~~~~~~~

The receive budget is derived in the section on the RGMII receive budget.
RXC reaches the capture cells through general routing to a global buffer
and the global network (assumed 0.5 to 1.5 ns), the PHY delays RXC
internally (setup and hold of 1.2 ns each at the PHY, RGMII
version 2.0), and a fixed DELAYG delays the data. In the pin-plan design
(1.998 ns of RXC route) 116 taps gave a worst setup margin of 0.098 ns and
a worst hold margin of 0.102 ns over the assumed ranges. The full image
routes RXC in 2.321 ns, so it uses 127 taps (3.175 ns), the limit of the
DELAYG, and the margins follow from the figures of the routed image below.
A PLL on RXC would remove the global network delay, but its clock cannot
follow the duty cycle of the PHY's RXC, so no PHY mode leaves 0.25 ns on
both sides and it is not used (section on the receive clock through a PLL).

RGMII transmit
~~~~~~~~~~~~~~

The data and TX_CTL leave ODDRX1F cells on host_tx, and TXC leaves an
ODDRX1F cell on host_tx90, 2.0 ns later. The PHY must have its transmit
clock delay switched off, and it needs 1.0 ns of setup and 1.0 ns of hold
at its pins ("Reduced Gigabit Media Independent Interface (RGMII)" version
2.0, TsetupR and TholdR).

============================================= ========= ==========================
Figure                                        Value     Source
============================================= ========= ==========================
TXC after data                                2.0 ns    host PLL, 1.25 VCO periods
half period, 48% duty                         3.84 ns   assumption
skew between host_tx and host_tx90 at the     0.2 ns    assumption
output cells
output buffer spread within bank 4            0.1 ns    assumption
PLL phase error of the 90 degree output       0.1 ns    assumption
board skew, TXC to any TX data line           0.1 ns    assumption
setup at the PHY                              1.5 ns    2.0 - 0.5
hold at the PHY                               1.34 ns   3.84 - 2.0 - 0.5
required                                      1.0 ns    RGMII version 2.0
margin, setup and hold                        0.5 ns,   arithmetic
                                              0.34 ns
============================================= ========= ==========================

MDC and MDIO run far below the fabric clocks and have no budget.

Figures of the routed image
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/budgets_routed.py`` recomputes the budgets above from a routed image
and writes the table below, which names the run it was made from. It runs
inside nextpnr on the routed design (``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --json routed.json --lpf constraints/pins.lpf --lpf
constraints/timing.lpf --run flow/budgets_routed.py``) and fails when a net
is missing or unrouted or a margin is gone. nextpnr gives no delay inside
the edge clock trees, the global network and the dedicated paths of the
I/O cells, so those figures are 0 ns or equal for every pin, and the
assumptions above stand in for them.

The route from the RXC pad to its global buffer took
2.321 ns on every seed of 9f65c91, 445dc50 and da8e33a, on seed 1 of
a08913c and of c45f075 and on seed 3 of 36ea9a8, against 1.998 ns in the
pin-plan design. At the 116 taps of that design the hold margin was
-0.271 ns, so the image now uses 127 taps, the DELAYG limit, which leaves
0.196 ns of setup margin and 0.004 ns of hold margin. The budget holds, but
only just and only over the assumptions, and any longer RXC route or
global network delay takes the hold margin below zero; a host-trimmed
DELAYF in the same delay cell, or an RXC route fixed in place, is the
remedy if the board needs it. On the run below, seed 1 of 36ea9a8, the
route took 2.462 ns, which leaves 0.337 ns of setup margin and -0.137 ns of
hold margin, so ``flow/budgets_routed.py`` fails on that seed ("BUDGET
FAIL: no RGMII receive margin at 127 taps") and the receive budget is not
met there.

.. include:: budgets_routed.rst

Floorplan
---------

The architecture places each carrier in a horizontal band of the die
between its fronthaul pins on the left and its decoder-link pins on the
right, with the host port beside bank 4. The flow applies less than that.
``flow/floorplan.py``, which nextpnr runs before placement
(``--pre-place``), holds only the multipliers and EBRs in their rows and
column windows (``FLOORPLAN_SCOPE=hard``), and the pins and these hard
blocks pull the logic of each unit towards them. In every scope it also
holds the receive lanes' core reset flop and their fault and overflow
pulse synchronizers in the lanes' left-edge region of the band (x 0 to
19), and the framer's core reset flop in the framer's right-edge region (x
104 to 125). Each of these flops feeds reset synchronizers in its unit's
own clock beside the pins. It shares its clock and reset with the
carrier's other reset flops, and without a region the placer packed them
together on the far side of the band, or the stray repair below pulled one
towards the middle of its users. The reset then reached carrier 3's
receive-side synchronizer after 8.03 ns and its tx_sclk synchronizer after
7.12 ns, against the crossing bound of 6.67 ns. Before routing,
``flow/repair_strays.py`` (``--pre-route``) moves back the flip-flops that
legalisation left far from every cell they connect to. The bands and the
host port's corner are described below as planned and tried, because no
placer of nextpnr legalised them on the full image in useful time.
``flow/check_floorplan.py`` fails if a constrained cell of the placed or
routed design lies outside its region.

Where the units land
~~~~~~~~~~~~~~~~~~~~

The table below is written by ``flow/unit_placement.py`` from a routed
image that meets every clock (seed 1 of 36ea9a8). The pins and the hard blocks keep carriers 0
and 1 in the upper half of the die, each in its own band, while carriers 2
and 3 share the lower half. The host port does not sit beside bank 4. Its
logic lies in the middle of the die (about x 57 to 84, y 36 to 85), where
its connections to all four carriers meet, and only its RGMII cells stay at
the pins.

.. include:: placement_routed.rst

Device
~~~~~~

The figures below were read from the chip database through the nextpnr
Python API (nextpnr-ecp5 0.11.1) and agree with the architecture.

================================== ===========================================
Figure                             Value
================================== ===========================================
tile grid                          x 0 to 126, y 0 to 95 (y grows downwards)
logic rows                         y 2 to 93, less the DSP and EBR rows, 85
                                   rows of 984 LUTs (83,640)
MULT18X18D rows                    y 10, 34 and 58, 52 each, x 4 to 119
DP16KD rows                        y 22, 46, 70 and 82, 52 each, x 4 to 120
fronthaul pins, carriers 0 to 3    left edge, y 17 to 20, 38 to 41, 50 to 53
                                   and 71 to 74
decoder-link pins, carriers 0 to 3 right edge, y 11 to 20, 35 to 44, 50 to 71
                                   and 77 to 86
RGMII pins                         bottom edge, x 107 to 121
================================== ===========================================

Band sizes
~~~~~~~~~~

The netlist is measured after packing, where one LUT site holds one
TRELLIS_COMB cell and each LUT RAM write port takes two more. Counted by the
floorplan script in the packed netlist of commit a9cc0ff, a carrier needs
15,499 to 15,666 LUT sites and 11,284 to 11,343 flip-flops, and the host
port with its RGMII cells 3,766 LUT sites. The whole image takes 66,309
of 83,640 LUT sites (79%), so regions that together cover the die can each
be filled to about 80% and no further.

Four equal bands of 85 / 4 = 21.25 logic rows hold 20,910 LUT sites each.
A carrier fills 75% of one, but the bottom band with the host port inside
it would be filled to (15,499 + 3,766) / 20,910 = 92%. With the figures of
the earlier routed run (16,800 LUT sites a carrier and 3,900 for the host
port) the bands were 80% and 99% full. The bands therefore differ from
the architecture's equal bands in three ways:

- The bottom band is taller (30 rows) and holds the host port's region,
  which the carrier may share.
- Neighbouring bands overlap by two rows, so the placer can even out the
  fill at the borders.
- The host port's ten EBRs, the trace buffer among them, sit in row 82
  beside its logic instead of row 70, because row 70 holds carrier 2's
  EBRs. Carrier 2's band has only row 46 inside it, which carrier 1 uses.

A region's fill counts the cells of every region nested in it.

====================== ====================== ========== ======== =====
Region                 Tiles (x, y)           LUT sites  Used     Fill
====================== ====================== ========== ======== =====
carrier 0              0 to 125, 0 to 24      20,664     15,645   76%
carrier 1              0 to 125, 22 to 47     22,632     15,666   69%
carrier 2              0 to 125, 45 to 67     20,664     15,513   75%
carrier 3, host port   0 to 125, 66 to 95     25,584     19,265   75%
host port              60 to 116, 82 to 95    5,016      3,766    75%
receive lanes          0 to 19 of the band    3,024 to   1,661 to 44 to
                                              3,744      1,715    57%
transmit lanes, framer 104 to 125 of the band 3,528 to   909 to   21 to
                                              4,368      939      27%
====================== ====================== ========== ======== =====

Carrier 3's region also holds the tiles x 57 to 125, y 52 to 65 (7,072 LUT
sites) next to its multipliers, and the region of carrier 2's UCI
demapper the rows y 33 to 44 (10,824 LUT sites) next to its own. The
figures above were printed before these two areas were added.

The script refuses to constrain, and the run stops, when a region holds
fewer sites of a type than its cells need or fills more than 80% of its
LUT sites.

Multipliers and EBRs
~~~~~~~~~~~~~~~~~~~~

Each carrier takes 28 multipliers and 40 EBRs. The multipliers follow the
architecture's per-row table, and row 58 is full.

.. list-table:: Multipliers by DSP row
   :header-rows: 1

   * - DSP row
     - Carrier 0
     - Carrier 1
     - Carrier 2
     - Carrier 3
     - Used
   * - 10
     - 28
     -
     -
     -
     - 28 of 52
   * - 34
     -
     - 28
     - 4 (UCI demapper)
     -
     - 32 of 52
   * - 58
     -
     -
     - 24 (x 4 to 54)
     - 28 (x 58 to 119)
     - 52 of 52

Each unit's EBRs are held to a window of columns in its carrier's EBR row,
so that no EBR of a unit lies far from the others. With whole rows free the
placer put the odd EBR of a unit 30 to 60 columns from the rest (carrier
2's estimator bank at x 69 with the other five at x 4 to 15 on seed 1 of
da8e33a), and the address and read data of that EBR then took 4 to 5 ns of
routing. The windows follow the order in which the placer had put the units
along each row on all four seeds of da8e33a. Carrier 3's estimator takes the
right end of row 70, because row 82 holds carrier 3's other units and the
host port's ten EBRs.

.. list-table:: EBR windows (columns x, inclusive, and sites)
   :header-rows: 1

   * - Unit
     - Carrier 0, row 22
     - Carrier 1, row 46
     - Carrier 2, row 70
     - Carrier 3, row 82
   * - receive FIFO (1)
     - 0 to 11 (4)
     - 0 to 11 (4)
     - 0 to 5 (1)
     - 0 to 5 (1)
   * - estimator (6)
     - 12 to 31 (9)
     - 12 to 31 (9)
     - 6 to 19 (7)
     - 99 to 111 of row 70 (6)
   * - slot ring (21)
     - 32 to 86 (23)
     - 32 to 86 (23)
     - 34 to 84 (22)
     - 6 to 55 (23)
   * - symbol reader (4)
     - 87 to 98 (6)
     - 99 to 111 (6)
     - 20 to 33 (6)
     - 90 to 100 (5)
   * - UCI (4)
     - 99 to 111 (6)
     - 87 to 98 (6)
     - 85 to 98 (6)
     - 81 to 89 (4)
   * - framer (4)
     - 112 to 125 (4)
     - 112 to 125 (4)
     - 112 to 125 (4)
     - 112 to 125 (4)

Each EBR is then fixed at a site of its window, the sites taken from the
window's middle in the order of the EBRs' names (``fix_ebrs`` in
``flow/floorplan.py``). With the windows given only as regions, the static
placer did not settle the EBRs: on the netlist of da8e33a the overlap of
its RAM cells stayed near 30% and the run was stopped (recorded in
``runs/pnr``).

The host port's ten EBRs take x 56 to 80 of row 82 (10 sites). Carrier 3's
region reaches up to its multipliers over the right half of carrier 2's
band (x 57 to 125, y 52 to 65), and carrier 2's UCI demapper reaches up
to row 34 over carrier 1's band (y 33 to 44). These shared areas are not
counted twice in the fill above, so the fill of the die as a whole (79%)
is the figure that bounds them.

In the netlist of commit a9cc0ff the multipliers use none of their own
input, pipeline or output registers (no MULT18X18D has a clock connected),
so the architecture's rule that a path leaving its band is registered at
both ends in the DSP block was not met there, and the paths to and from the
multipliers of carrier 3 and of carrier 2's UCI demapper cross 8 to 11 rows
between fabric registers and the multiplier. The multiplier with registered
operands and product (``mult_reg``) came later and has not been measured
here.

Cells that packing creates (the feed-in and feed-out cells of carry
chains) take the region of their neighbours, and every cell of a carry
chain takes one region, because the placers place a chain from its first
cell.

Placer
~~~~~~

nextpnr-ecp5 0.11.1 on this machine runs Python scripts, and both of its
analytic placers respect region constraints in the placement they return:
on a test design of two units, each constrained to a rectangle, the static
and the heap placer placed all 738 constrained cells inside their regions.
A region that holds no bel of a constrained cell's type makes both placers
search without end, so the script checks every region's capacity first.
The static placer does not hold every cell to its region in the annealing
that follows legalisation, so a few cells can end up just outside one
(see the run with the host port below), which ``flow/check_floorplan.py``
reports.

None of the three placers handles the bands on the full image. The static placer
solves and spreads without regard to regions and applies them only in its
strict legalisation and in the annealing that follows, where cells far
from their region are moved one random probe at a time. The heap placer's
strict legalisation searches a window centred on the spread position and
at most half a region wide, so it cannot bring back a cell that spreading
has moved out of its region (nextpnr issue 1784).

.. list-table:: Placement runs of the full image, 2 threads, placement only
   :header-rows: 1
   :widths: 30 16 54

   * - Placer and scope
     - Cells constrained
     - Result
   * - heap, all regions
     - 114,093
     - stopped with "Unable to find legal placement" for a carry feed-in
       cell of the host port after 25 minutes, on both attempts
   * - static, all regions
     - 114,093
     - strict legalisation unfinished after 53 minutes, stopped
   * - static, all regions, bands 8 rows wider
     - 113,523
     - strict legalisation unfinished after 34 minutes, stopped
   * - simulated annealing (``--placer sa``), all regions, host port
       filled to 82%
     - 109,068
     - initial placement stopped at 99,500 of 109,758 cells and printed
       nothing more in 24 minutes, stopped (netlist of 9f65c91)
   * - static, edges, host port and hard blocks (``FLOORPLAN_SCOPE=edges``)
     - 23,186
     - strict legalisation unfinished after 26 minutes, stopped
   * - static, edges, host port and hard blocks, EBRs fixed, netlist of
       the CRC bit compare run of ``runs/pnr``
     - 29,580
     - strict legalisation reached within 10 minutes on four seeds and
       unfinished 15 minutes later, stopped
   * - static, host port, multipliers and EBRs (``FLOORPLAN_SCOPE=host``)
     - 6,692
     - placed in 27 minutes, but 26 host port cells lay up to two tiles
       outside its corner. The host port's paths to the four carriers then
       cross the die, and the estimate after placement fell to 60.0 MHz on
       core_clk
   * - static, multipliers and EBRs (``FLOORPLAN_SCOPE=hard``)
     - 270
     - placed in 22 minutes with every constrained cell inside its region.
       The share of logic cells inside the band was 89%, 84%, 47% and 98%
       for carriers 0 to 3, and 14% of the host port's cells sat in its
       corner. Estimated after placement: core_clk 78.3 MHz, rx_sclk 146.0
       and 123.2 MHz, tx_sclk 170.4 MHz

The whole unconstrained placement of the first run took 18 minutes on 6
threads. The runs were made on the netlist of commit a9cc0ff.

``make pnr`` therefore uses the static placer with ``FLOORPLAN_SCOPE=hard``,
and routes with router2 and its timing-driven rip-up (``--tmg-ripup``),
which re-routes the arcs that fail their slack in each iteration for up to
1,500 iterations. On the same placement of f901a53 the rip-up raised
core_clk from 110.0 to 112.0 MHz on seed 1 and from 100.3 to 110.8 MHz on
seed 4, and rx_sclk[1] from 132.1 to 156.1 and 141.2 to 153.4 MHz
(``runs/pnr``).

Without regions for the logic, the static placer's legalisation puts a
flip-flop whose clock, reset and enable set finds no free slice near its
spread position on the nearest slice that takes it, which was up to 100
tiles from every cell it connects to (a deskew register of carrier 3 at
(68, 36) with its neighbours at (7, 84), and a framer FIFO reset
synchronizer at (91, 24) with its FIFO at (120, 70)). Before routing,
``flow/repair_strays.py`` takes the flip-flops that connect to each other
within one tile as a group and moves every group whose nearest neighbour
outside it is more than 12 tiles away. Each of its flip-flops goes to the
free flip-flop site nearest the median of those neighbours that the
architecture accepts for its slice (``isBelLocationValid``), within 30
tiles of the median and within half the distance it has to go. A group
with no such site stays where it is, as does a flip-flop fed from its
slice's own LUT, and so does a flip-flop that the floorplan holds in a
region. No LUT, carry chain, RAM or hard block moves. A register
placed between two distant groups of users is moved towards the median of
its neighbours when none of them is within 12 tiles. ``make repair-test``
runs the repair on a small design with eight flip-flops planted far away, one of them held in a region there, which must stay.

Every flip-flop of a logic tile shares one clock and one reset signal.
Each module is mapped alone (``flow/synth.ys``), so each drove its
flip-flops' reset through an inverter of its own, and the submodules of a
unit had up to eight reset signals where one would do. The netlist of
213bab4 held 456 groups of flip-flops with one clock and reset, 140 of
them with one or two flip-flops that each need a tile to themselves.
Synthesis now merges the identical inverters after flattening, which
removes 194 LUTs and leaves 253 groups, 41 of them with one or two
flip-flops. The static placer's second legalisation then added 152,000 to
179,000 to the wire length instead of 259,000 to 297,000, and no seed
stayed in it (``runs/pnr``).

Bands as planned
~~~~~~~~~~~~~~~~

The bands of logic (``FLOORPLAN_SCOPE=all``) and the host port's corner
(``FLOORPLAN_SCOPE=edges`` and ``host``) remain in ``flow/floorplan.py``
with the sizes given under band sizes. They are not applied, because no
placer legalised them in the runs of the table above.

Growth of the noise estimate
----------------------------

The noise estimate adds logic to four units. Each may grow by a tenth of
its release 1.0 size out of context, in LUT sites, flip-flops, EBRs and
multipliers. No unit can take another multiplier, because DSP row 58 is
full, and none needs another EBR. The table costs the reader's part item
by item, as written before the RTL, with a 2:1 select at one LUT per bit
and an adder at one LUT site per bit.

.. list-table:: Estimated growth of ``symbol_reader``
   :header-rows: 1

   * - Item
     - LUT sites
     - Flip-flops
   * - square operands on the four correlation multipliers
     - 72
     - 0
   * - negated Hi for the subtracting pair
     - 18
     - 18
   * - Z and G accumulators, 31 and 41 bits
     - 72
     - 72
   * - shift of Z and G one bit a cycle, with the stop test
     - 80
     - 5
   * - P shifted in the registers that hold it for the CORDIC
     - 6
     - 5
   * - operands of Zm Gm, Pr'^2, Pi'^2 and Gm^2 into the z and H registers
     - 72
     - 10
   * - D and Gm^2, one subtraction and their registers
     - 36
     - 70
   * - normalizing D and Gm^2, one bit a cycle
     - 70
     - 12
   * - Gc and a 16-bit restoring divider
     - 33
     - 50
   * - exponent field and packing
     - 15
     - 8
   * - floor, held estimate, default and the sampled fields
     - 60
     - 75
   * - extra pass and held symbol start
     - 25
     - 8
   * - total
     - 559
     - 333

A tenth of the reader is about 245 LUT sites and 221 flip-flops, so the
plain serial form is more than twice the limit. The largest items can be
cut as follows, each to be confirmed out of context.

- The square operands can enter through the DSP's C input, selected by
  SOURCEB in the B_C_DYNAMIC mode, which needs no fabric select (72 LUT
  sites).
- The squares can be rounded before they are summed, to 25 and 27 bits,
  which narrows both the accumulators and their shift (40 LUT sites, 20
  flip-flops).
- The CORDIC can take P after the common shift instead of normalizing it
  itself, which removes its 37-bit input registers and their shift (about
  40 LUT sites and 38 flip-flops). The CPE then comes from Pr' and Pi'.

With all three the estimate is about 400 LUT sites and 275 flip-flops,
still above the tenth.

The reader as built takes the square operands through fabric selects,
because the netlist simulation does not model SOURCEB_MODE B_C_DYNAMIC,
and keeps the specification's exact sums and CPE. The common shift and the
normalization of D and Gm^2 are doublings in two accumulators of two
registers each, which take the P, G and Z sums in turn. Out of context at
150 MHz (``runs/ooc/reader.md``) the unit grows as follows.

.. list-table:: Measured growth of ``symbol_reader``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With the estimate
     - Growth
     - Limit
   * - LUT sites
     - 2,453
     - 3,053
     - 600
     - 245
   * - Flip-flops
     - 2,208
     - 2,547
     - 339
     - 220
   * - EBRs
     - 4
     - 4
     - 0
     - 0
   * - Multipliers
     - 16
     - 16
     - 0
     - 0
   * - Fmax, seeds 1 and 2
     - 169.2, 171.7 MHz
     - 171.4, 173.9 MHz
     -
     - 150 MHz

The figures are those of 1c31b5b, where the estimate's post-pass decisions
are registered a cycle ahead and the head's PT-RS fields are registered.
The tenth is not met in LUT sites or flip-flops. The selects in front of
the four correlation multipliers, the operand selects of the two
accumulators (add, subtract or double, 42 bits each) and the divider take
most of the growth. The UCI demapper adds the RG table, S and wider
scaled distances (about 180 LUT sites against 277), the framer the header
word (about 30 against 97) and the host port one register (about 40).

The demapper, the framer and the host port were measured out of context on
seeds 1 and 2 against their sizes at the base of the change. None of them
takes another EBR or multiplier, and each meets 150 MHz on the core clock,
the framer's tx_sclk and the host clocks their own targets.

.. list-table:: Measured growth, out of context
   :header-rows: 1

   * - Unit
     - LUT sites
     - Flip-flops
     - EBRs
     - Multipliers
   * - ``uci_demap``
     - 2,793 to 2,876 (+3.0%)
     - 2,476 to 2,467 (-0.4%)
     - 4
     - 4
   * - ``dl_framer``
     - 959 to 1,014 (+5.7%)
     - 701 to 734 (+4.7%)
     - 4
     - 0
   * - ``host_port``
     - 4,285 to 4,314 (+0.7%)
     - 4,155 to 4,181 (+0.6%)
     - 10
     - 0

The demapper stays well below the estimate because the thresholds are
scaled on the RE multipliers, once a symbol before its first RE, and kept
in two registers instead of a copy for every stage, and because the shift
of S is a product by a power of two on the multiplier that formed the
thresholds before. The RG table alone takes about 66 LUTs.
