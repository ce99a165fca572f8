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
- A slot number that is not 1 to 32,767 slots later than the last slot
  queued starts no slot while the slot timer runs. The carrier then drops
  every slot until a core reset.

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
(1.1 + 0.906 j) T of the end of the slot's last fronthaul frame (derived
under "Slot timing and ring budget"). Two frames can be up to 0.942 T
apart, because a symbol with PT-RS reaches the framer about 170 cycles
after its symbol start and one without PT-RS after 40 to 80 cycles, but
the delay does not build up over the slot. A dropped
slot leaves as one frame of 24 bytes (6 words) with symbol 15, N and M of
0, H8 bit 0 set and the reason in H8 bits 7 to 4.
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
     - descriptor for the carrier of the message header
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
     - one UCI report (0x10) per carrier and slot, good or dropped
   * - none
     - trace enabled in TRACE_CONTROL
     - trace frames (0x20) once the capture is complete

Frames from the image leave in this order of priority: UCI reports, then
part 2 reports, with the carriers served in turn from the one after the
carrier last served in each class, then the register answer, then events,
then trace frames. A frame is started only while 1,100 bytes of the
2,048-byte transmit FIFO are free. At most one register answer waits to be
sent. Each carrier holds one event, and an event that finds its carrier's
event still waiting is lost and counted in EVENTS_LOST. No frame is longer
than 1,074 bytes on the wire (a part 2 report or a trace frame with
preamble and gap), so a UCI report waits at most for one such frame and
the three other carriers' reports, 4 x 1,126 + 1,074 bytes or 44.6 us,
which keeps the HARQ-ACK deadline of the architecture's slot timing.

Each carrier has five descriptor buffers, of which at most four hold
accepted descriptors, in normal operation the slot being read, the slot
being written and two more. While the previous slot is still read, a
descriptor more than two slots ahead of the slot being written finds no
room and is rejected with reason 11, although the window check allows up
to 8 slots ahead.

Frames from the image carry MAC_ADDRESS as source, HOST_MAC as
destination and are padded to 60 bytes before the FCS. Their sequence
number comes from one 16-bit counter of the image, which is 0 after a
core reset and counts every frame sent. The host's sequence numbers are
neither checked nor echoed.

The receive counters and losses are these:

- HOST_FRAMES_BAD counts frames with a bad FCS, with RX_ER, shorter than
  64 bytes or longer than 1,522 bytes, and frames that begin while fewer
  than 1,522 bytes of the 2,048-byte receive FIFO are free. Those are
  dropped, so no more than 526 bytes may wait in the FIFO when a frame
  starts.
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
1 and 0 are ignored and the unused words 0x134 to 0x13C of each block
read 0.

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
- REPORT_GAPS adds up the gap counts carried in the UCI reports sent, so a
  discarded report is counted when the next report of its carrier leaves.
  A gap count is added once, when its report has been written whole to the
  transmit FIFO, so a report that is cut and sent again adds it once.
- DL_FRAMES_LOST counts the decoder-link frames of the carrier that the
  framer dropped whole while the tx domain was in reset.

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

Writing TRACE_CONTROL with bit 0 set while it was clear arms a capture.
The carrier, point, start mode and start slot of TRACE_CONTROL and the
length of TRACE_LENGTH (a value of 0 or above 4,096 gives 4,096 words)
are taken at that moment, and later writes that keep bit 0 set change
nothing until the next capture. An armed capture starts with the first
word of the next symbol at the point, or, with bit 12 set, with the first
word of symbol 0 of the start slot. It records every word of the point
until the length is reached, and then the buffer is sent as trace frames,
one after the other at the lowest priority. After the last frame the
capture is done and stays done until bit 0 is cleared and set again.
Clearing bit 0 stops a capture or a read-out at once, except that a trace
frame being written is finished.

A trace frame (type 0x20, carrier of the capture in the message header)
carries up to 256 words after an 8-byte header, most significant byte
first:

======== ==================================================================
Bytes    Field
======== ==================================================================
0, 1     capture number, 0 for the first capture after a core reset
2, 3     index of the frame's first word in the capture
4, 5     words in the capture
6        point
7        bit 0 last frame of the capture
8 ...    the words
======== ==================================================================

TRACE_STATUS gives the state (0 idle, 1 armed, 2 capturing, 3 sending, 4
done) and the words captured so far. Register reads and writes are served
as usual during a capture, and the read-out never starts before the
capture is complete, so a frame never mixes two captures. A trace frame
cut by a host_tx reset is lost, and the read-out goes on with the next
frame. A core reset clears the capture and TRACE_CONTROL.

MDIO management
---------------

The MDIO master sends clause 22 frames to the PHY: 32 preamble ones, start
01, the operation (10 read, 01 write), 5-bit PHY address, 5-bit register
address, turnaround and 16 data bits. MDC runs at the core clock divided
by 48 (2.34 MHz, 427 ns), within the PHY's limit of 2.5 MHz, and only while
a transaction runs. The image changes MDIO half a period after the rising
edge of MDC and samples read data just before the next rising edge, which
leaves the PHY the 300 ns of output delay that clause 22 allows.

A write to MDIO_COMMAND starts a transaction. MDIO_STATUS bit 31 is set
from the write until the frame is complete, about 64 MDC periods (27.3
us). After a read, bits 15:0 hold the data and bit 30 is set when the PHY
did not drive the second turnaround bit low. A write that arrives while
bit 31 is set is ignored and sets bit 29.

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
     - UCI_SCALE is sampled once a slot, as given under the UCI demapper,
       so a write takes effect from the next slot. MAC_ADDRESS and
       HOST_MAC apply to the next frame received or built. A reset bit
       acts at once as described under resets of one domain.
     - as specified, except that a frame being built while HOST_MAC
       changes can carry a mix of old and new bytes.
   * - descriptor for a slot being written or read
     - Rejected with reason 9 (not 1 to 8 slots ahead), and the slot keeps
       its own descriptor. Before the slot timer runs, no slot is being
       written and no window is checked.
     - as specified
   * - two descriptors for one slot
     - The second replaces the first once it is accepted, if the slot
       writer has not taken the first. Otherwise the second is rejected
       with reason 9 and the slot is written with the first. A rejected
       replacement leaves the first in place.
     - as specified
   * - descriptors for four carriers in one burst of frames
     - Taken in arrival order, one frame at a time. Each waits only for
       its own carrier's intake, and the carriers do not affect each
       other's result.
     - as specified, within the 526-byte limit of the receive FIFO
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
       Reports already in the transmit FIFO are lost whole and counted as
       a gap. The descriptor frame is lost, and the next frame is parsed
       from its start.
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
       frame starts at a symbol boundary. The reader is never held back.
     - as specified, but the lost frames are not counted in any register
   * - host link loss in the middle of a report
     - The report is lost whole. Reports are discarded whole while the link
       is down or the queue is full, oldest first. REPORT_GAPS counts them,
       and the next report carries the gap flag and count.
     - as specified. The fall of the link state resets the host domains
       once, and while the link stays down the host port takes no report,
       so the UCI units discard them whole as their queues fill.
   * - descriptor rejected while an event frame waits
     - Each carrier holds one event. A reject or refusal that finds its
       carrier's event waiting gets no event frame and is counted in
       EVENTS_LOST as well as in DESC_REJECTED or PART2_REFUSED. Events of
       different carriers in one cycle are all sent.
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
  -50 ppm for the two pairs) with a slow drift of 5 ppm on top.
- Frame s of a slot starts at lane byte ``floor(s x 9,375 / 14)`` of the
  slot on the radio unit's clock, 9,375 lane bytes being one slot.
- The PHY model sends the in-band status 0xD (link up, 1,000 Mb/s, full
  duplex) on RXD between frames.
- The simulated RXC reaches the capture cells with no insertion delay,
  while the DELAYG model delays the data by 116 taps of 25 ps. The PHY
  model therefore delays RXC by 2.0 ns (its own delay) and 2.898 ns more,
  which is the routed RXC delay of 1.998 ns and an assumed 1.0 ns of
  global network, less the 0.100 ns route of the data inputs.
