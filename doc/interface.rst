Top-level ports
---------------

The image has the ports below, each on the pin and bank given in the pin
and bank plan. Lane l of carrier c is ``fh_data[4c + l]`` on the fronthaul
and ``dl_data[4c + l]`` on the decoder link, and forwarded clock p serves
carriers 2p and 2p+1. Differential ports are named by their true pin.

.. list-table::
   :header-rows: 1
   :widths: 16 7 6 18 12 41

   * - Port
     - Dir
     - Width
     - I/O standard
     - Clock
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     - LVCMOS33
     - ref
     - 25 MHz board oscillator
   * - ``reset_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - none
     - reset of the whole image, active low, asynchronous
   * - ``phy_reset_n``
     - out
     - 1
     - LVCMOS33, 8 mA
     - core
     - hardware reset of the Ethernet PHY, low while ``reset_n`` is low or
       the core PLL is unlocked
   * - ``phy_int_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - none
     - interrupt from the Ethernet PHY, active low, shown in STATUS
   * - ``led[3:0]``
     - out
     - 4
     - LVCMOS33, 8 mA
     - core
     - bit 0 core PLL locked, bit 1 all four carriers locked, bit 2 host
       link up, bit 3 blinks at 1.68 Hz while the core runs
   * - ``fh_clk[1:0]``
     - in
     - 2
     - LVDS, 100 ohm
     - rx_eclk p
     - forwarded fronthaul clock of pair p, 300 MHz
   * - ``fh_data[15:0]``
     - in
     - 16
     - LVDS, 100 ohm
     - rx_eclk p
     - fronthaul lanes, 600 Mb/s, both edges of ``fh_clk``
   * - ``dl_clk[1:0]``
     - out
     - 2
     - LVDS
     - tx_eclk
     - forwarded decoder-link clock of pair p, 300 MHz, edge-aligned
   * - ``dl_data[15:0]``
     - out
     - 16
     - LVDS
     - tx_eclk
     - decoder-link lanes, 600 Mb/s
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS25
     - host_rx
     - RGMII receive clock, 125 MHz, delayed by the PHY
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - LVCMOS25
     - host_rx
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd[3:0]``
     - in
     - 4
     - LVCMOS25
     - host_rx
     - RXD[3:0] on the rising edge, RXD[7:4] on the falling edge
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS25, fast
     - host_tx90
     - RGMII transmit clock, 125 MHz, 2.0 ns after the data
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - LVCMOS25, fast
     - host_tx
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``rgmii_txd[3:0]``
     - out
     - 4
     - LVCMOS25, fast
     - host_tx
     - TXD[3:0] on the rising edge, TXD[7:4] on the falling edge
   * - ``mdc``
     - out
     - 1
     - LVCMOS25
     - core
     - PHY management clock, 2.34 MHz while a transaction runs, low
       otherwise
   * - ``mdio``
     - inout
     - 1
     - LVCMOS25, pull-up
     - core
     - PHY management data, clause 22 frames

The image never asserts TX_ER. The PHY management interface is reached
through MDIO_COMMAND and MDIO_STATUS (see MDIO management).

Fronthaul at the pins
---------------------

Every lane carries the idle byte 0x2D whenever no frame is sent, and the
forwarded clock runs without a break. The radio unit sends one frame per
symbol and carrier in the format of the fronthaul frame section, bytes
striped over the four lanes and every byte most significant bit first. A
frame takes 581 byte times of each lane out of the 669.6 byte times of a
symbol period. The radio unit must leave at least 88 idle bytes on every
lane between any two frames, not only on average, because the receive
lanes train in those gaps. A radio unit that shortens a gap cannot be
locked to.

The image places no requirement on the phase of the frames against its
own clocks. A slot is taken as 14 frames of one slot number, symbols 0 to
13 in order. Consecutive slots must carry consecutive slot numbers, one
slot period apart.

The image treats the fronthaul as follows:

- A forwarded clock whose alive toggle stops for 64 core cycles (0.57 us)
  is lost. Both carriers of the pair drop the slot in progress and every
  later slot with reason 4 until they are locked again.
- A carrier is locked once its four lanes are trained and deskewed and a
  frame has passed its CRC. It resumes with the next slot whose symbol 0
  frame arrives.
- A frame with a bad CRC, a wrong header or a length other than 768 REs is
  counted in FRAMES_BAD, and its slot is dropped with reason 3.
- Two consecutive symbols with a bad CRC or a missing sync word, as
  defined under receive lanes, are a lane fault. Only that carrier's lanes
  retrain. A frame with a good CRC and a wrong header is no lane fault.
- A frame cut short by a pair hold (clock loss or pair reset), or by the
  next frame's header after its end was lost to a FIFO overflow, is
  counted in FRAMES_ABORTED.
- A symbol 0 frame of a slot 1 to 8 slots later than the slot being
  written (with none being written, the last slot queued for the reader)
  is followed, and every slot in between is dropped with reason 3 (reason
  4 during an outage). The drop reports of the slots in between arrive at
  once, so beyond the queue of four the oldest reports, that of the slot
  being read among them, are discarded and counted in the gap.
- A symbol 0 frame of the slot being written, or with none being written
  of the last slot queued for the reader, starts nothing. The slot being
  written is dropped once with reason 3 (reason 4 during an outage), and
  later frames of that number are ignored.
- Any other slot number, earlier or 9 or more slots later, restarts the
  numbering. No slot in between is dropped, descriptors for the old
  numbers are retired, and the carrier is back to good slots at the second
  or third slot of the new numbering, as the specification describes.

Decoder link at the pins
------------------------

Every lane carries the idle byte 0x2D between frames, and each forwarded
clock runs without a break outside a tx reset. Frames use the format of
the decoder-link frame section with the same striping, sync word, idle
byte and CRC as the fronthaul. At least one idle byte per lane follows
every frame, and frames that wait in the transmit FIFO leave with exactly
one, so the decoder card must find a frame start after a single idle
byte.

Each carrier sends its slots in slot order. A good slot leaves as exactly
14 frames, symbols 0 to 13 in order, frame j starting within
(1.1 + 0.906 j) T of the end of the slot's last fronthaul frame in a slot
without PT-RS, and within (1.23 + 0.933 j) T in a slot with PT-RS
(derived under "Slot timing and ring budget"). Two frames of consecutive
symbols can start up to 1.08 T apart, because a symbol with PT-RS reaches
the framer only once its CPE and noise estimate are in, up to 232 cycles
later than one without (derived there as well). A dropped
slot leaves as one frame of 24 bytes (6 words) with symbol 15, N and M of
0, H8 bit 0 set and the reason in H8 bits 7 to 4.
Bytes 17 to 19 of a drop frame and H8 bit 2 are 0.

Frame version 2 carries the symbol's noise word in bytes 17 to 19: the
exponent field e in byte 17 and the mantissa m in bytes 18 (high) and 19,
for the noise variance ``m 2^(e - 143)`` of the symbol's equalized REs
against the unit constellation power (the inverse of the SNR after
equalization, 1.0 for 0 dB). The decoder card can weight its LLRs of the
symbol's REs by its inverse. A symbol without PT-RS carries the estimate of
the latest PT-RS symbol before it in the slot, or of the first one for the
symbols before it. H8 bit 2 marks a word that is NOISE_DEFAULT because the
slot has no PT-RS symbol. An estimate is never below the floor of
NOISE_CONTROL, and it is the floor for noise-free REs. NOISE_DEFAULT is
sent as written, even below the floor. Bytes 17 to 19 are
covered by the CRC like every other header byte.

During an outage a drop frame leaves for every slot that the slot timer
counts, in slot order, so the decoder card sees every slot number once.
The four carriers are independent, and no order between them is defined.

A tx reset stops the edge clock and the lanes for its duration. Frames
that were in flight, or that would have started meanwhile, are lost
whole, and the lanes restart with idle. The decoder card therefore sees
a slot with fewer than 14 frames and no drop frame, and it must treat
such a slot as lost.

Host frames
-----------

The host link carries Ethernet II frames with EtherType 0x88B5, a 4-byte
message header (type, carrier, 16-bit sequence number) and a body. The
receive MAC takes a frame of 64 to 1,522 bytes with a good FCS and no
RX_ER. The image keeps the frame when its destination is MAC_ADDRESS or
the broadcast address and its EtherType is 0x88B5.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Type
     - Frame
     - Answer
   * - 0x01
     - descriptor for the carrier of the message header. Words after the
       first 7 + E are ignored.
     - none when accepted, an event frame (code 1) when rejected
   * - 0x02
     - register writes, 8-byte entries
     - none
   * - 0x03
     - register reads, up to four 4-byte entries
     - one frame of type 0x83 with each entry followed by its data
   * - 0x11
     - part 2 request (slot, size) for the carrier of the message header
     - one part 2 report (0x12) when served, an event frame (code 2) when
       refused
   * - none
     - end of a slot's read
     - one UCI report (0x10) per carrier and slot, good or dropped, except
       the reports discarded after a forward slot jump
   * - none
     - trace enabled in TRACE_CONTROL
     - trace frames (0x20) once the capture is complete

Frames from the image leave in this order of priority: UCI reports, then
part 2 reports, with the carriers served in turn from the one after the
carrier last served in each class, then the register answer, then events,
then trace frames. A frame is started only while 1,100 bytes of the
2,048-byte transmit FIFO are free. While the host link is down (STATUS bit
12 low) no UCI report or part 2 report is started, and every carrier
discards whole every UCI report that it holds or queues and counts each in
its gap count, so no report waits through the outage. The first UCI report
sent after the link returns carries the gap flag and count, and it was
queued after the link returned, so it meets the HARQ-ACK deadline. A part 2
report is discarded as well and is not counted in the gap. Register
answers, events and trace frames are still sent and are lost on the dead
link. At most one register answer waits to be sent. Each carrier holds one
event, and an event that finds its carrier's
event still waiting is lost and counted in EVENTS_LOST. No frame is longer
than 1,076 byte times on the wire (a trace frame with preamble and the
transmit MAC's 14-byte gap), so a UCI report waits at most for one such
frame and the three other carriers' reports, 1,080 byte times each. The
specification's HARQ-ACK latency budget bounds that wait by 53.4 us,
within the 250 us deadline.

Each carrier has five descriptor buffers, of which at most four hold
accepted descriptors, in normal operation the slot being read, the slot
being written and two more. While the previous slot is still read, a
descriptor more than two slots ahead of the slot being written finds no
room and is rejected with reason 11, although the window check allows up
to 8 slots ahead.

Frames from the image carry MAC_ADDRESS as source, HOST_MAC as
destination and are padded to 60 bytes before the FCS. Their sequence
number comes from one 16-bit counter of the image, which is 0 after a
core reset and counts every frame committed to the transmit FIFO, so the
frames lost in it by a host_tx reset leave a gap in the numbers that the
host receives. The host's sequence numbers are neither checked nor
echoed.

The receive counters and losses are these:

- HOST_FRAMES_BAD counts frames with a bad FCS, with RX_ER, shorter than
  64 bytes or longer than 1,522 bytes, and frames that begin while fewer
  than 1,522 bytes of the 2,048-byte receive FIFO are free. Those are
  dropped whole, and no byte of them is parsed, so no more than 526 bytes
  may wait in the FIFO when a frame starts. The room is judged at the SFD
  from a read pointer up to five host_rx cycles old, which errs towards
  dropping, and a frame that starts with room is always kept whole. The
  specification derives the burst of descriptors, register reads and
  part 2 requests that stays within this limit. The host sends at most one
  slot's descriptors, one per carrier, in one burst and leaves at least
  10 us before the next burst. The descriptors of two slots sent back to
  back can overflow the limit, and the frames that find no room are
  dropped and counted here. A frame cut by a host_rx reset is lost and
  not counted.
- HOST_FRAMES_IGNORED counts good frames with another destination or
  EtherType, descriptor frames of fewer than 7 words, and register read
  frames that arrive while a register answer waits to be sent.
- A frame of an unknown type is dropped and not counted.

The host link state is taken from the RGMII in-band status that the PHY
sends between frames (RXD[0] high while the link is up). Each fall of the
link state resets host_rx and host_tx once, for 32 core cycles, and STATUS
bit 12 shows the state.

Register access
~~~~~~~~~~~~~~~

A register write entry is a 16-bit address, 16 reserved bits and 32-bit
data, most significant byte first. Entries are applied in order, each in
the cycle after its last byte is parsed. A register read entry is a 16-bit
address and 16 reserved bits. Entries after the fourth are ignored, and a
read frame with no entry gets no answer. The reads of one frame are taken
in consecutive core cycles, each register in a single cycle, so a 32-bit
counter is read whole.

All 16 address bits are decoded. An unmapped address reads 0 and ignores
writes. For reads in the per-carrier block (0x100 to 0x1FF), address bits
1 and 0 are ignored.

Register behaviour
------------------

Every register is in the core clock domain and returns to its reset value
on a core reset, soft or not. No other reset touches the registers.

- CONTROL reads 0. A 1 written to a bit gives a one-cycle request, which
  the reset controller holds for 32 core cycles. Bit 0 resets the core,
  including the register block and the host parser, so the rest of the
  frame that wrote it and every frame waiting in the receive FIFO are lost
  without an answer. Bits 1 and 2 reset the lanes of one receive pair but
  do not restart its edge clock. Bit 3 resets the tx domain, and bit 4
  resets host_rx and host_tx together.
- STATUS shows live levels, each through a synchronizer into the core.
- UCI_SCALE keeps bits 7 to 0, and bits 31 to 8 read 0.
- NOISE_CONTROL keeps bits 11 to 0, 27 to 16 and 31, and the other bits
  read 0. The scaling enable must be a register bit of its own, because
  CONTROL bits are write-one pulses that read back 0. A floor or
  NOISE_DEFAULT with e of 0 is taken as written.
- MAC_ADDRESS_HIGH and HOST_MAC_HIGH keep bits 15 to 0, TRACE_CONTROL
  keeps bits 0, 5 to 4, 9 to 8, 12 and 31 to 16, and TRACE_LENGTH keeps
  bits 12 to 0. The other bits read 0.
- MDIO_COMMAND reads 0. A write starts a clause 22 transaction, or is
  ignored and sets MDIO_STATUS bit 29 while one runs. Bit 29 clears when
  the next transaction starts.
- Every counter is 32 bits, read-only, counts up by one per event and wraps
  from 0xFFFFFFFF to 0. A counter shows its event at most 8 core cycles
  after it. Counters clear only on a core reset. RELOCKS counts every rise
  of the carrier's lock, including the first one after reset.
- REPORT_GAPS adds up the gap counts carried in the UCI reports that left
  the image, so a discarded report is counted when the next report of its
  carrier leaves. A gap count is added once, within 8 core cycles after
  the last FCS byte of its report has left, so a report that is cut and
  sent again adds it once, and a report lost in the transmit FIFO adds
  nothing until the report that carries it leaves.
- DL_FRAMES_LOST counts the decoder-link frames of the carrier that the
  framer dropped whole while the tx domain was in reset. A frame cut on
  the link or cleared from the transmit FIFO is not counted.

Trace capture
-------------

The trace buffer holds 4,096 words of 32 bits in eight EBRs of the host
port, as two banks of even and odd words, so that two words can be written
in one cycle. It records one point of one carrier's path in the core clock, one
word for every cycle in which that point carries an RE or soft bits,
starting at a symbol boundary. The host reads the capture as trace frames.

.. list-table:: Trace points (TRACE_CONTROL bits 9:8)
   :header-rows: 1
   :widths: 8 30 62

   * - Point
     - Stream
     - Word
   * - 0
     - REs written into the slot grid ring
     - bit 31 first RE of a symbol, bits 30:27 symbol, bits 26:24 RE
       class, bits 23:12 I, bits 11:0 Q
   * - 1
     - equalized REs leaving the equalizer
     - bit 31 first RE of a symbol, bits 30:27 symbol, bits 26:24 RE
       class, bits 23:12 equalized I, bits 11:0 equalized Q
   * - 2
     - UCI soft bits leaving the demapper
     - four soft bits in their order, the first in bits 31:24, so that an
       RE of QPSK or 16QAM gives one word and an RE of 64QAM or 256QAM two,
       the last padded with zero bytes
   * - 3
     - none
     - the capture stays armed and records nothing

Writing TRACE_CONTROL with bit 0 set while it was clear arms a capture. The
carrier, point, start mode and start slot of TRACE_CONTROL and the length
of TRACE_LENGTH (a value of 0 or above 4,096 gives 4,096 words) are taken
at that moment, and later writes that keep bit 0 set change nothing until
the next capture. An armed capture starts with the first word of the next
symbol at the point, or, with bit 12 set, with the first word of symbol 0
of the start slot. At point 2 a symbol starts with its first soft bits, and
with bit 12 set the capture starts with the first soft bits of the start
slot, whichever symbol carries them. A capture armed after those first soft
bits have passed starts with the next symbol of the start slot that carries
soft bits. A symbol that starts less than 10 core cycles after the arming
write can be passed over, because the tap of the new carrier and point
settles in that time. The capture records every word of the point until the
length is reached, and when the length is reached with the first of the two
words of a cycle, the second is dropped. The buffer is then sent as trace
frames, one after the other at the lowest priority. After the last frame
the capture is done and stays done until bit 0 is cleared and set again.

Clearing bit 0 stops a capture or a read-out at once, except that a trace
frame being written is finished. A frame is being written from the cycle in
which the host port takes it, and a frame that is offered but not yet taken
is withdrawn. TRACE_STATUS shows idle from the moment bit 0 is cleared, and
the words captured keep their count until the next arm. A capture armed
again while the last frame of the stopped one is still being written starts
no earlier than the first symbol after that frame has ended.

A trace frame (type 0x20, carrier of the capture in the message header)
carries up to 256 words after an 8-byte header, most significant byte
first:

======== ==================================================================
Bytes    Field
======== ==================================================================
0, 1     capture number, 0 for the first capture after a core reset and
         one more at every later arm, so that a capture stopped before its
         read-out leaves a gap
2, 3     index of the frame's first word in the capture
4, 5     words in the capture
6        point
7        bit 0 last frame of the capture
8 ...    the words
======== ==================================================================

Every frame carries 256 words except the last, which carries the rest (1
to 256), so frame k starts with word 256k and its body is 8 bytes plus 4
bytes a word.

TRACE_STATUS gives the state (0 idle, 1 armed, 2 capturing, 3 sending, 4
done) and the words captured so far. Register reads and writes are served
as usual during a capture, and the read-out never starts before the
capture is complete, so a frame never mixes two captures. A trace frame
cut by a host_tx reset is lost, and the read-out goes on with the next
frame. A core reset clears the capture and TRACE_CONTROL.

MDIO management
---------------

The image reads and writes the registers of the Ethernet PHY through the
management interface of IEEE 802.3, clause 22. The master (``mdio_master``)
runs in the core clock domain and drives the ``mdc`` and ``mdio`` pins of
bank 4. A start pulse from the host port sends one frame, and ``busy`` is
high until the frame and the idle bit period after it are over.

Frame
~~~~~

Every frame has the layout of the standard's management frame structure
(clause 22.2.4.5), most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 16 8 38 38

   * - Field
     - Bits
     - Read
     - Write
   * - preamble
     - 32
     - ones, driven by the image
     - ones, driven by the image
   * - start
     - 2
     - 01
     - 01
   * - operation
     - 2
     - 10
     - 01
   * - PHY address
     - 5
     - ``phy_address``
     - ``phy_address``
   * - register address
     - 5
     - ``reg_address``
     - ``reg_address``
   * - turnaround
     - 2
     - released by the image, the PHY drives the second bit low
     - 10, driven by the image
   * - data
     - 16
     - driven by the PHY
     - ``write_data``, driven by the image
   * - idle
     - 1 period
     - released, MDC low
     - released, MDC low

MDIO is released between frames. A pull-up holds the released line high.
The pin has its own pull-up (PULLMODE=UP), and a pull-up on the board is
assumed as well, because the turnaround check and the recovery clocks
below read the released line as ones.

The master ports are these.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``
     - in
     - 1
     - starts a frame in a cycle where ``busy`` is low, ignored otherwise
   * - ``write``
     - in
     - 1
     - 1 for a write, 0 for a read, taken with ``start``
   * - ``phy_address``, ``reg_address``
     - in
     - 5, 5
     - taken with ``start``
   * - ``write_data``
     - in
     - 16
     - taken with ``start``
   * - ``busy``
     - out
     - 1
     - high from the cycle after a taken start until the frame is over
   * - ``read_data``
     - out
     - 16
     - data of the last read, valid from the fall of ``busy``
   * - ``read_error``
     - out
     - 1
     - the second turnaround bit of the last read was high, so no PHY
       answered at that address and ``read_data`` is the released line
   * - ``mdc``, ``mdio_out``, ``mdio_oe``
     - out
     - 1 each
     - to the pins through ``rgmii_io``
   * - ``mdio_in``
     - in
     - 1
     - from the pin, synchronized by two core flip-flops

``read_data`` and ``read_error`` keep their values until the next read
ends. A write leaves them unchanged.

MDC and timing
~~~~~~~~~~~~~~

MDC is the core clock divided by 48 (``DIVIDE`` = 24 core cycles per half
period), 2.34 MHz. Its period of 426.7 ns and its high and low times of
213.3 ns meet the standard's 2.5 MHz, 400 ns and 160 ns (clause 22.2.2.13).
MDC runs only inside a frame and is low otherwise.

A frame takes 130 half periods from the start to the fall of ``busy``,
which is 3,120 core cycles or 27.7 us.

The image changes MDIO in the cycle in which MDC falls, so the data that
it drives has 213 ns of setup and hold at the rising edge, against 10 ns
in the standard (clause 22.3.4).

The PHY drives each read bit 0 to 300 ns after the rising edge of MDC that
ends the bit before it. The master samples the synchronized MDIO in the
cycle in which it raises MDC. The two synchronizer stages make the value a
pin value of two core cycles earlier, so the pin is sampled 17.8 ns before
the rising edge and 408.9 ns after the edge before it.

=================================================== ========
Sample window of a read bit                         Value
=================================================== ========
latest valid data after the earlier rising edge     300 ns
sample after the earlier rising edge                408.9 ns
earliest change after the sampling rising edge      0 ns
sample before the sampling rising edge              17.8 ns
=================================================== ========

The margin is 108.9 ns against the PHY's longest delay and 17.8 ns against
its shortest. The output delay of MDC and the input delay of MDIO add to
the short margin and come off the long one. The pins have no budget in the
I/O timing, because these margins are far larger than any pad or board
delay.

Start while busy
~~~~~~~~~~~~~~~~

A start in a cycle in which ``busy`` is high is ignored, and so are the
request inputs with it. It is not queued. A start in the first cycle in
which ``busy`` is low is taken, so frames can follow each other with only
the idle bit period between them. The host port must therefore wait for
``busy`` to fall before it issues the next request and before it reads
``read_data``.

Reset
~~~~~

A core reset stops MDC low at once, releases MDIO and clears ``busy``. A
PHY that was inside a frame stays there, because it moves on only with
MDC. The first frame after every core reset is therefore preceded by 32
MDC periods with MDIO released, which runs such a frame out and takes
1,536 core cycles more (41.4 us for the whole first frame). A read that was
cut finishes on the released line. A write that was cut completes with
ones in the data bits that it had not yet sent, and the PHY writes that
value to its register. A reset during the high time of MDC can make that
high time shorter than 160 ns. The PHY has already sampled at the rising
edge before it.

Verification
~~~~~~~~~~~~

The unit testbench (``make -C tb/unit/mdio``) runs the master in Verilator
against two PHY models (``tb/tb_mdio_phy.sv``) on one pulled-up net, at
PHY addresses 1 and 19. The PHY model answers a read of its own address
after a delay that the test sets between 0 and 300 ns, keeps 32 registers,
flags a malformed frame (short preamble, wrong start, operation or write
turnaround), and checks an MDC period of at least 400 ns, high and low
times of at least 160 ns and 10 ns of setup and hold of the data driven by
the master. The testbench checks the data of every read against a copy of
the registers, the length of every frame, that the master never drives
while a PHY does, a read of an absent PHY, starts while busy, frames back
to back, an access in the first cycle after reset and a core reset in the
data bits of a write and of a read.

Registers
~~~~~~~~~

A write to MDIO_COMMAND starts a frame with its PHY address, register
address, operation (bit 26, 1 for a write) and write data. MDIO_STATUS bit
31 is ``busy``, set from the write until the frame is over (27.7 us, or
41.4 us for the first frame after a core reset). After a read, bits 15:0
hold ``read_data`` and bit 30 ``read_error``. A write to MDIO_COMMAND that
arrives while bit 31 is set is ignored and sets bit 29, which clears when
the next frame starts.

When requests meet
------------------

The table gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free. The last column says what
the RTL does now where it differs or is not yet built.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Case
     - Outcome
     - RTL
   * - register write while a slot is in flight
     - UCI_SCALE and NOISE_CONTROL are sampled once a slot, in one
       cycle, as given under the UCI demapper, so a write takes effect from
       the next slot, and a slot never mixes two values of either. MAC_ADDRESS and
       HOST_MAC apply to the next frame received or built. A reset bit
       acts at once as described under resets of one domain.
     - as specified, except that a frame being built while HOST_MAC
       changes can carry a mix of old and new bytes.
   * - descriptor for a slot being written or read
     - Rejected with reason 9 (not 1 to 8 slots ahead), and the slot keeps
       its own descriptor. Before the slot timer runs, no slot is being
       written and no window is checked.
     - as specified
   * - symbol 0 frame of the slot being written, or with none being
       written of the last slot queued for the reader
     - Starts nothing and leaves the slot timer alone. The slot being
       written is dropped once with reason 3 (4 during an outage), and the
       rest of its frames are ignored, so the slot gets one report and one
       drop frame.
     - as specified
   * - two descriptors for one slot
     - The second replaces the first once it is accepted, if the slot
       writer has not taken the first. Otherwise the second is rejected
       with reason 9 and the slot is written with the first. A rejected
       replacement leaves the first in place.
     - as specified
   * - descriptor whose verdict meets its slot's start
     - Accepted and used for the slot, or rejected with reason 9, and the
       slot then keeps the descriptor it had or is dropped with reason 1
       without one. The order is free, but a descriptor accepted for a
       slot that has started is used for it.
     - as specified
   * - descriptor for a new slot as the reader frees a descriptor buffer
     - Accepted, or rejected with reason 11. The order is free.
     - as specified
   * - descriptors for four carriers in one burst of frames
     - Taken in arrival order, one frame at a time. Each waits only for
       its own carrier's intake, and the carriers do not affect each
       other's result.
     - as specified, within the 526-byte limit of the receive FIFO. The
       longest descriptor of all four carriers, each followed by a register
       read and a part 2 request at the minimum gap, leaves at most 358
       bytes waiting.
   * - reports of four carriers at once
     - Each report leaves whole, HARQ-ACK soft bits first. The order
       between carriers is free.
     - as specified, the carriers served in turn
   * - core soft reset during a report or a descriptor
     - The report is lost and not counted, because the counters clear.
       The descriptor is lost and every descriptor buffer is cleared. The
       carriers retrain and the slot timers restart with the first good
       frame, so earlier slots leave no drop frame or report. Later slots
       without a new descriptor are dropped with reason 1.
     - as specified
   * - host reset (CONTROL bit 4) during a report or a descriptor
     - A report being written is sent again whole after the reset.
       Reports that their carriers had taken are lost and counted as given
       in the row on host_tx resets below. The descriptor frame is lost, and
       the next frame is parsed from its start.
     - as specified
   * - register read while a register answer waits
     - The read frame is skipped and counted in HOST_FRAMES_IGNORED. Other
       frames are handled as usual.
     - as specified
   * - register read and write in one frame
     - Not possible, because a frame has one type. Frames are handled in
       arrival order, so a read sees every write of earlier frames. Two
       writes to one address in a frame leave the later value.
     - as specified
   * - tx reset in the middle of a frame
     - The frame is lost whole, the lanes restart with idle, and the next
       frame starts at a symbol boundary. The reader is never held back,
       and each carrier counts the frames it dropped in DL_FRAMES_LOST.
     - as specified
   * - host link loss in the middle of a report
     - The fall of the link state resets the host domains once, which cuts
       the report. From the second core cycle after the fall of STATUS bit
       12 until the second after its rise, every carrier discards whole the
       reports it holds, the cut one included, and every report queued
       meanwhile, and counts each in its gap count. A part 2 report is
       discarded without a count, a part 2 copy in progress is refused with
       reason 4, and a part 2 request for a slot reported before or during
       the outage is refused with reason 4. The first report sent after the
       link returns carries the gap flag and count, and REPORT_GAPS adds
       the count. It was queued after the link returned, so it meets the
       HARQ-ACK deadline. A report already taken into the transmit FIFO
       when the link falls is lost and counted as given in the next row.
     - as specified
   * - host_tx reset (link fall, host reset or host PLL unlock) while UCI
       reports are between the frame builder and the pins
     - A report has left the image once its last FCS byte has been taken
       by the RGMII output cells, on the host_tx edge that ends the MAC's
       ``frame_sent`` pulse. A UCI report that its carrier has taken and
       that has not left when host_tx_rst_n falls is lost. Its carrier's
       next UCI report carries one more in its gap count for it, plus the
       gap count that the lost report carried, and has the gap flag set.
       The sum saturates at 65,535. REPORT_GAPS adds a report's gap count
       when the report leaves, so it equals the sum of the gap counts that
       the host received. By the phase of the report as the reset starts:
       written and not yet taken, the frame is abandoned and the report
       stays offered, so it is sent again whole after a host reset and is
       discarded and counted by its carrier after a link fall. Taken in
       the cycles in which the reset starts, before its frame is
       committed, it is lost and counted. Committed and waiting in the
       transmit FIFO, it is lost and counted. Partly sent, from the
       preamble to the FCS byte before the last, the frame is cut on the
       wire (TX_EN falls), the host drops it for its FCS, and the report is
       lost and counted. With its last FCS byte taken by the output cells
       it has left, and only the gap after it is cut. A part 2 report,
       register answer, event or trace frame lost in this way is not
       counted.
     - as specified. A reset that lands within the setup and hold window
       of the edge that takes the last byte can leave the byte on the wire
       and the count of that frame in disagreement.
   * - descriptor rejected while an event frame waits
     - Each carrier holds one event. A reject or refusal that finds its
       carrier's event waiting gets no event frame and is counted in
       EVENTS_LOST as well as in DESC_REJECTED or PART2_REFUSED. An event
       that arrives in the cycle in which the waiting one starts to be
       sent is still counted as lost, and one that arrives later becomes
       the new waiting event. Events of different carriers
       in one cycle are all sent, the carriers in turn.
     - as specified
   * - descriptor reject and part 2 refusal of one carrier in one cycle
     - The reject becomes the event, and the refusal is counted in
       EVENTS_LOST.
     - as specified
   * - report withdrawn while its frame is written, or after it is
       written and before its carrier has taken it
     - The frame is abandoned and not sent. Its gap count is not added to
       REPORT_GAPS, and the report that is offered next is sent in its
       place. A withdrawal in the cycle in which the carrier would take
       the report counts as coming first.
     - as specified
   * - part 2 request after the slot's buffer is reused
     - Refused with an event, reason 4 (expired).
     - as specified
   * - part 2 request before the slot's UCI report is queued
     - Refused with an event, reason 2. The host sends the request after
       it has received the report.
     - as specified
   * - part 2 request while another of the same carrier waits
     - Refused with an event, reason 7. Requests of different carriers
       are served independently, in any order.
     - as specified
   * - two part 2 requests for one slot
     - The first is served, and the second is refused with reason 5, even
       for another size, so that no slot reports more than 1,024 soft bits.
     - as specified
   * - part 2 request while UCI reports of later slots are queued
     - The part 2 report is queued behind every UCI report of the carrier
       and leaves after them. A UCI report discarded meanwhile does not
       discard the part 2 report.
     - as specified
   * - TRACE_CONTROL write during a capture or read-out
     - Clearing bit 0 stops it, and a trace frame being written is
       finished. A write that keeps bit 0 set changes nothing until the
       next capture.
     - as specified
   * - MDIO_COMMAND write while a transaction runs
     - Ignored, and MDIO_STATUS bit 29 is set.
     - as specified

Top-level testbench conditions
------------------------------

The top-level testbench drives the pins as below. These are the conditions
under which the image is verified, not further requirements on the radio
unit or the PHY.

- Each forwarded clock is edge-aligned with its data, one bit per clock
  edge, and each lane then has its own skew. Lane 0 of a carrier has none
  and lane 1 the largest (8 bits unless the run sets another figure), and
  the other lanes a fraction of it on a grid of sub-bit steps.
- Each radio-unit clock runs at the case's offset (for example +50 and
  -50 ppm for the two pairs) with a slow drift of 5 ppm on top. A case can
  set another drift and can start one pair's frames a few microseconds
  after the other's.
- Frame s of a slot starts at lane byte ``floor(s x 9,375 / 14)`` of the
  slot on the radio unit's clock, 9,375 lane bytes being one slot.
- The PHY model sends the in-band status 0xD (link up, 1,000 Mb/s, full
  duplex) on RXD between frames.
- The simulated RXC reaches the capture cells with no insertion delay,
  while the DELAYG model delays the data by 127 taps of 25 ps. The PHY
  model therefore delays RXC by 2.0 ns (its own delay) and 3.271 ns more,
  which is the routed RXC delay of 2.321 ns to the global buffer and an
  assumed 1.0 ns of global network, less the 0.050 ns route of the data
  inputs.
