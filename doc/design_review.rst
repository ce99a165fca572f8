Design review
-------------

The architecture was reviewed by working concrete cases through it and
recomputing its budgets. Rows 1 to 9 are the faults found in that review,
rows 10 to 13 those of a second reading of the architecture, and rows 14
onwards those found by checking this specification and the RTL against
each other. Severity is high where a case corrupts or loses data or breaks
a requirement, medium where it needs an unlikely input or costs margin,
and low where only a figure or a count is wrong. From row 14 on, the fix
is the one adopted for the design, and each row says whether the RTL
carries it. A test marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - DM-RS on symbols 2 and 11 (type A, pos1). Slot n+1 overwrites the
       symbol 2 estimate that slot n still uses, and pos3 followed by type
       B needs five to seven sets.
     - high
     - Two slots' estimates, one set per slot parity in each of the four
       estimator EBRs.
     - ``tb/unit/est/tb_chan_est.sv`` (pos1, pos3 and type B slots in turn,
       set-in-use assertions), ``tb/unit/reader/test_symbol_reader.py``
       (pos3 type A then type B, set-in-use check), ``tb/tb_top.sv`` short
       case (pos3 type A, type B, pos1 type A, pos3 type A in turn).
   * - 2
     - Type B with DM-RS on symbol 12 or 13 (S = 4, L = 10 and S = 8,
       L = 6) was dropped.
     - high
     - DM-RS on any symbol, and the reader starts once the slot is
       complete.
     - ``model/tests/test_dsp_fixed.py`` ``test_late_dmrs_type_b``,
       ``tb/unit/est/tb_chan_est.sv`` (DM-RS on 4, 7, 10, 13 and on 8, 12),
       ``tb/tb_top.sv`` short case (both type B layouts, ring margin
       assertion on).
   * - 3
     - Aperiodic CSI with an 8-port codebook. Part 2 of 17 or 20 REs
       shifts every later data RE when the rank changes.
     - high
     - The descriptor marks the union of all part 2 sizes as candidates,
       which go to the host and, marked, to the decoder card.
     - ``model/tests/test_dsp_classify.py`` ``test_union_of_part2_sizes``,
       ``model/tests/test_link_nrmap.py`` ``test_part2_union_is_not_nested``,
       ``tb/tb_top.sv`` short case (two part 2 sizes on most carriers).
   * - 4
     - tx reset after 9,000 words. The read side replays the last 512
       words as new frames, and the host FIFOs replay old descriptors after
       a link loss.
     - high
     - A reset clears both ends of every FIFO it touches, and the far end
       is released last. Framers restart at a frame boundary.
     - ``tb/unit/rx/tb_fh_rx.sv`` (pair reset and core reset in
       mid-traffic). Top level, each with the port's access in exactly the
       first cycle after release and guards on every port in reset:
       ``reset_core``, ``reset_core_pin``, ``reset_core_pll``, ``reset_rx0``,
       ``reset_rx1``, ``reset_rx0_clock``, ``reset_tx``, ``reset_tx_pll``,
       ``reset_host``, ``reset_host_access``, ``reset_host_pll`` (passed at
       c45f075, runs/release/release-1.0.md).
   * - 5
     - Forwarded clock 0 cut at 12.5 T after the reader had started at
       12 T, so symbols 0 and 1 left unflagged.
     - high
     - The reader starts a slot after its last CRC. A dropped slot is
       never read and leaves one header-only frame.
     - ``tb/unit/ring/tb_slot_ring.sv`` (clock lost in symbol 5).
       Top level ``clock_cut`` (250 us from symbol 12), ``clock_cut_12``,
       ``clock_cut_13`` and ``lane_fault_boundary``, passed at c45f075.
   * - 6
     - Host link down for more than four slots. The report queue stalls
       the reader, and the ring is overwritten on all carriers.
     - high
     - The UCI path is never held back. Whole reports are discarded,
       oldest first, and the gap is counted and flagged. In the RTL, see
       row 28.
     - ``tb/unit/uci/test_uci_demap.py`` (reports lost to a claimed
       buffer half and to a full queue). Top level ``host_down`` (link
       down for 1,250 us, gap counted, every report in time) and
       ``host_tx_cut``, passed at c45f075.
   * - 7
     - Forwarded clock 1 returns after 250 us. The alive toggle sat in the
       reset domain and never moved again.
     - high
     - Clock monitor and CLKDIVF outside the rx reset. Restart after the
       toggle has run, with the timeout masked.
     - ``tb/unit/rx/tb_fh_rx.sv`` (clock stopped for 20 us mid-frame).
       Top level ``clock_cut`` (250 us) and ``clock_cut_slot`` (125 us),
       whole slots again 1 to 2 slots after the clock returned, the other
       pair bit-exact, passed at c45f075.
   * - 8
     - Carrier 2 needs 56 multipliers of row 34's 52, and an unregistered
       EBR to multiplier path over 36 rows takes 9.3 ns against 8.89 ns.
     - medium
     - Per-row multiplier table with row 58 full. Every band-crossing
       DSP-to-EBR path is registered at both ends.
     - runs/pnr: the multipliers and EBRs of each carrier are held in
       their rows by flow/floorplan.py, and every multiplier of the reader
       and estimator has its operand and product registers in the DSP
       block, and the estimator's operands are registered in fabric
       before them. Seeds 1 and 4 of a08913c meet core_clk (114.7 and
       117.7 MHz) and every other clock, hold included (``make
       seeds-summary``, runs/pnr). The worst core path of seed 1 (8.72 ns
       against 8.89 ns) runs from the product register of carrier 2's UCI
       scaling beside DSP row 34 to its adder, 6.57 ns of it one route.
   * - 9
     - Any ring shape other than 2048 x 9 was said to cost 24 EBRs, but
       4096 x 4 costs 21.
     - low
     - Sentence corrected. 18 EBRs stays the minimum.
     - ``tb/unit/ring/test_slot_ring.py`` ``test_ring_is_exactly_eighteen_ebrs``
   * - 10
     - Linear interpolation between DM-RS estimates of different phase
       (1 and j give a magnitude of 0.71).
     - high
     - Each DM-RS symbol's phase is removed before interpolation.
     - ``model/tests/test_dsp_fixed.py``
       ``test_quarter_turn_between_dmrs_symbols``,
       ``model/tests/test_dsp_stages.py`` ``test_stages_bit_exact``,
       ``tb/unit/est/tb_chan_est.sv`` (phase step per symbol)
   * - 11
     - Link lost with no frames, so no slot boundary, drop frame or report
       marks the outage.
     - high
     - Per-carrier slot timer.
     - ``tb/unit/ring/tb_slot_ring.sv`` (forwarded clock lost from slot
       107 to slot 112). Top level ``clock_cut`` and ``clock_cut_slot``,
       passed at c45f075.
   * - 12
     - CPE of symbols without PT-RS (time density 2 or 4) undefined.
     - medium
     - Hold rule in the common phase error section.
     - ``model/tests/test_dsp_fixed.py`` ``test_ptrs_time_density`` (2
       and 4, data on DM-RS symbols), ``tb/tb_top.sv`` short case (time
       densities 1, 2 and 4)
   * - 13
     - Union of two CSI part 2 sizes beyond 1,024 soft bits while the real
       UCI fits (16QAM, 1,344 soft bits).
     - medium
     - Candidates stay in the UCI buffer and are sent on a part 2 request.
       The 1,024 soft bits bound everything reported for a slot. In the
       RTL.
     - ``tb/unit/uci/test_uci_demap.py`` (the 16QAM case of 336
       candidates reported whole for sizes of 144 and 240 REs). Top level
       ``part2`` (the same case on three carriers, requests of four
       carriers in one slot, late, repeated and out-of-range requests),
       passed at c45f075.
   * - 14
     - The decoder-link framer sends a frame only when it is whole in its
       1,024-word FIFO. A data-only frame then takes 1,074 cycles and the
       largest 1,134, both above T, and the ring is overrun from symbol 6.
     - high
     - The transmit FIFO holds 2,048 words and a symbol is admitted while
       640 words are free, so one frame is sent while the next is built
       and frames still leave only when whole. In the RTL.
     - ``tb/unit/reader/test_symbol_reader.py``
       ``test_bit_exact_behind_the_decoder_link``, ``tb/tb_top.sv`` short
       case
   * - 15
     - Reader symbol time of 0.9 T is 0.906 T with the largest frame and
       its idle word, so the ring margin is 998 cycles, not 1.0 T.
     - low
     - Figures corrected in the slot timing budget.
     - ``tb/unit/reader/test_symbol_reader.py`` (read period at most 904
       cycles, 883 measured with the estimator)
   * - 16
     - Slot timer phased only by the first good frame. At 50 ppm it
       drifts 0.70 cycles a slot, half a slot after 10,000 slots (1.25 s).
     - high
     - The first word of the symbol 0 frame of every new slot re-phases
       the timer, which runs free only while frames are missing. In the
       RTL and the specification.
     - Top level ``drift``: 1,000 slots at +50 and -50 ppm with no slot
       dropped, passed at 8ca5a21 with quarter-bit lane skews
       (runs/release/release-1.0.md).
   * - 17
     - A slot number jumps without the matching time (radio unit
       restart). The new slot lands on ring positions and an estimate set
       that the reader still needs, and only the position being read is
       checked.
     - medium
     - A write to any unread position of the slot being read is an
       overrun (reason 5) and drops the new slot. In the RTL and the
       specification.
     - ``tb/unit/ring/tb_slot_ring.sv`` (radio unit skips two slot
       numbers)
   * - 18
     - host_rx reset while the parser reads a frame. The parser takes the
       next frame's bytes as the rest, and its MAC bytes can become
       register writes.
     - high
     - The parser returns to a frame start whenever the receive frame FIFO
       is in reset. In the RTL.
     - Top level ``parser_cut``, passed at c45f075.
   * - 19
     - host_tx reset while a frame is built. The tail written after the
       release is committed and sent as a frame.
     - high
     - The builder abandons a frame during which the FIFO write side was
       in reset, and a report cut that way is sent again whole. In the
       RTL.
     - Top level ``host_tx_cut``, passed at c45f075.
   * - 20
     - A register answer waits for transmit space. Every frame received
       meanwhile, descriptors too, is skipped, and slots drop for want of
       a descriptor.
     - medium
     - While an answer waits, only register read frames are skipped (and
       counted in HOST_FRAMES_IGNORED). In the RTL.
     - Top level ``busy_tx``, passed at c45f075.
   * - 21
     - A part 2 report of one size can carry up to 2,048 soft bits, but an
       Ethernet frame holds 1,488 after the message and part 2 headers.
     - medium
     - The 1,024 soft bits bound everything reported for one slot, and a
       descriptor whose HARQ-ACK, CSI part 1 and largest part 2 size exceed
       them is rejected (reason 7), so a part 2 report always fits one
       frame. In the RTL.
     - ``model/tests/test_link_part2.py``, ``tb/unit/uci`` (the largest
       part 2 report, 968 bytes of body). Top level ``part2``, passed at
       c45f075.
   * - 22
     - The model's register messages put the address in bytes 2 and 3 of
       an entry, the specification and RTL in bytes 0 and 1.
     - medium
     - The model follows the specification, and its message test fixes
       the byte positions.
     - ``model/tests/test_link_frames.py``
       ``test_register_and_part2_messages``
   * - 23
     - Losses without a count. A second descriptor reject while an event
       waits, a frame dropped for a full receive FIFO and decoder-link
       frames lost in a tx reset leave no trace.
     - low
     - One pending event per carrier, and a counter for each loss. In the
       RTL: receive FIFO drops in HOST_FRAMES_BAD, events in EVENTS_LOST,
       and each carrier's decoder-link frames lost in a tx reset in
       DL_FRAMES_LOST.
     - ``tb/unit/host/tb_host_port.sv`` (EVENTS_LOST). Top level
       ``busy_tx`` (EVENTS_LOST of 1) and ``reset_tx`` (DL_FRAMES_LOST
       against the frames missing at the decoder link, up to 3 fewer
       allowed for frames already in the FIFO), passed at c45f075. Top level
       ``rx_fifo_drop`` drops three frames and counts them.
   * - 24
     - A replacement descriptor that is rejected has already overwritten
       the accepted one for the same slot, which is then dropped with
       reason 1.
     - low
     - The replacement goes to a free buffer (a fifth buffer is kept for
       it) and takes over the slot only when it is accepted. In the RTL.
     - ``tb/unit/ring/tb_slot_ring.sv`` (rejected replacements of slots 99
       and 117). Top level ``descriptor_no_buffer``, a CI case: with one
       buffer free, a descriptor for a new slot is rejected with reason 11
       and its event, and a replacement then takes the fifth buffer.
   * - 25
     - PHY link loss resets neither host domain, because the top level ties
       the link-down request low. Reports keep flowing to a dead link
       without a gap count.
     - medium
     - The RGMII in-band link status drives the host reset request on
       each fall. In the RTL, see row 28 for the reports.
     - Top level ``host_down`` and ``link_loss``, passed at c45f075.
   * - 26
     - STATUS reads the three PLL lock outputs with no synchronizer.
     - low
     - Two-flop synchronizers into the core clock. In the RTL.
     - runs/pnr/crossings.md: the synchronizers are listed by
       flow/check_crossings.py, which passes on all four seeds of a08913c
       (all 468 crossings listed and bounded), seeds 1 and 4 meeting every
       clock.
   * - 27
     - The radio unit restarts with a slot number earlier than the last
       slot queued (or 32,768 or more later). While the timer runs, no
       symbol 0 frame of such a slot starts a slot, so the carrier drops
       every slot until a core reset and never relocks.
     - high
     - A good symbol 0 frame of a slot that is earlier than the held or
       last queued slot, or 9 or more slots later (row 32), restarts the
       slot timer provisionally, as at start-up. In the RTL.
     - ``tb/unit/ring/test_slot_ring.py`` ``test_radio_unit_restart``.
       Top level ``slot_jump_back`` and ``slot_jump_forward``, passed at
       c45f075.
   * - 28
     - RGMII link down for ten slots. The host domains are reset once at
       the fall, and then the reports drain to the PHY and are lost
       without a gap count.
     - medium
     - While the link is down the host port raises report_flush and every
       UCI unit discards the reports it holds and queues, counted in the
       gap. In the RTL.
     - ``tb/unit/host/tb_host_port.sv``. Top level ``host_down`` (link
       down for 1,250 us, 44 reports discarded and counted, every report
       sent within the deadline), passed at c45f075.
   * - 29
     - A report withdrawn (``report_discard``) or cut by a host_tx reset
       after its gap count was written adds that count to REPORT_GAPS, and
       the next report adds it again.
     - low
     - REPORT_GAPS adds the gap count of a report only when the carrier
       has taken it as sent. In the RTL.
     - ``tb/unit/host/tb_host_port.sv``. Top level ``host_tx_cut``
       (REPORT_GAPS equal to the gap counts carried), passed at c45f075.
   * - 30
     - The first place and route of the whole image. One reset synchronizer
       released the core reset of about 45,000 registers, and the reset
       route across the die (12.1 ns) limited core_clk to 77.2 MHz.
     - high
     - Each unit of a carrier and the host port release their own reset
       from their own synchronizer, kept apart in synthesis.
     - runs/pnr: no reset path among the failing core endpoints of the
       routed seeds of 9f65c91 and 445dc50 (flow/routed_paths.py), except
       one seed of 9f65c91 whose core reset reached a framer synchronizer
       in 10.65 ns. With a copy of the core reset beside each carrier,
       pair and the host port, core_clk is met on seeds 1 and 4 of a08913c
       (114.7 and 117.7 MHz) and no reset path fails on any of its four
       seeds.
   * - 31
     - The descriptor ready of the slot ring depended on the descriptor
       word without a register, so the handshake with the host port made a
       round trip across the die in one core cycle, and the register read
       selected among the counters of all four carriers in one level.
     - medium
     - Two register slices per carrier on the descriptor path, and each
       carrier registers its own counter before the host port selects.
     - ``tb/tb_top.sv`` short case and every case at c45f075; runs/pnr
       (no descriptor path among the failing core endpoints of seeds 2 and
       4 of 445dc50, and the counter select missed by 0.26 ns on seed 2,
       since registered in each carrier). No descriptor or counter path
       fails on the four seeds of a08913c (flow/routed_paths.py).
   * - 32
     - A corrupted slot field jumps forward by 1,000 slots while the
       timer runs. The timer follows any later slot, so 999 slots are
       queued as drops, each with its report and drop frame, although no
       descriptor can reach that far.
     - medium
     - The timer follows a slot 1 to 8 slots later than the held slot (or
       the last slot queued), at most 7 drops. A jump of 9 to 32,767
       slots restarts the numbering as a jump back does. The window test
       is registered a word ahead and asserted against the word's own
       slot. In the RTL and the specification.
     - ``tb/unit/ring/test_slot_ring.py`` ``test_slot_jump_forward``
       (8, 9, 1,000 and 32,767 slots, at a slot boundary and cutting a
       slot), and planted faults with the window one short. Top level
       ``slot_jump_forward_9``, ``slot_jump_forward_1000`` and
       ``slot_jump_forward_32767`` (one carrier jumps, good again within
       ten slots, the others bit-exact, at most one report a slot), which
       failed on the slot timer of a08913c (117, 186 and 12 failed checks)
       and pass at c45f075.
   * - 33
     - The radio unit repeats the symbol 0 frame of the slot being
       written. The repeat restarts the timer at that slot, so the slot
       is reported twice (reasons 3 and 1) and the decoder card sees two
       drop frames of one number.
     - medium
     - A symbol 0 frame of the held slot (or, with none held, the last
       slot queued) starts nothing and leaves the timer alone. A held slot
       is dropped once with reason 3 (4 during an outage). In the RTL and
       the specification.
     - ``tb/unit/ring/test_slot_ring.py`` ``test_repeated_symbol_zero``
       (two repeats in the held slot, a whole repeat of the last queued
       slot, a repeat of the slot that a clock loss cut, timer starts
       counted) and a planted fault that lets a repeat start a slot. Top
       level ``repeat_symbol0`` (no carrier reports a slot number twice),
       which failed on the slot timer of a08913c (5 failed checks) and
       passes at c45f075.
   * - 34
     - A core reset in mid-traffic clears the buffer states but not the
       LUT RAM of the slot ring (buffer fields and slot copies, run rows,
       slot queue, delay line). No check showed that every use of an
       entry follows its write since the reset.
     - low
     - A flag per LUT RAM entry in simulation, cleared by the reset and
       set by the write, and an assertion at every use, from the first
       cycle after the reset.
     - ``tb/unit/ring/test_slot_ring.py`` (seven planted faults, each
       caught). Top level ``reset_core`` and the twelve other reset cases
       passed with the assertions at 77c259c.

   * - 35
     - The host link falls while a UCI report waits in the host transmit
       FIFO or is on the wire. The host domains are reset, the report is
       lost, and no gap count records it, so the host cannot tell a lost
       report from a slot without one.
     - medium
     - A frame ledger in the host port lists every frame the builder ends
       and retires it when its last FCS byte reaches the output cells. A
       report still listed when the transmit domain is reset gives its
       carrier one plus the gap count it carried, and REPORT_GAPS adds a
       count only once its report has left. In the RTL and the
       specification.
     - ``tb/unit/host/tb_host_port.sv`` (five checks, failing on the RTL
       of a08913c). Top level ``host_fifo_report_lost`` (the link falls
       three times at the commit of a report, REPORT_GAPS equal to the
       reports lost), which failed on the RTL of a08913c (8 failed checks,
       REPORT_GAPS 3 against 2 carried) and passes at c45f075.
   * - 36
     - Descriptor words enter the core one every three cycles, so the
       parser spends 2,604 ns on the longest descriptor against 1,584 ns
       on the line, and a burst of descriptors can overflow the receive
       FIFO.
     - medium
     - The specification derives the burst that the FIFO holds (the
       longest descriptor of all four carriers with a register read and a
       part 2 request after each, at most 358 of 526 entries) and limits
       the host to one slot's descriptors a burst with 10 us before the
       next. A frame without room is dropped whole and counted in
       HOST_FRAMES_BAD.
     - ``tb/unit/host/tb_host_port.sv`` (the burst, 358 entries). Top
       level ``descriptor_burst`` (no drop, every descriptor accepted) and
       ``rx_fifo_drop`` (three frames dropped and counted, their slots
       dropped with reason 1), both passing on the RTL of a08913c and at
       c45f075. Two slots' long descriptors sent at once overflowed in a
       testbench run, which the burst limit excludes.
   * - 37
     - A slot is aborted in the cycle in which an estimate is smoothed. No
       testbench made that abort, and a copy of the estimator that took
       the dead flags a cycle late passed the estimator testbench.
     - low
     - No change of the RTL. The estimator testbench aborts a slot in that
       cycle, a cycle before and a cycle after, and checks every store
       entry against the rule of the channel estimator.
     - ``tb/unit/est/tb_chan_est.sv`` (five aborts, 3,840 entries checked
       after them). The copy that takes the dead flags a cycle late fails
       it on three entries, with the RTL assertion removed, on the RTL of
       2084a01.
   * - 38
     - With two CDM groups without data the DM-RS is sent 3 dB above the
       data ("Physical layer procedures for data", table 6.2.2-1), so the
       estimate is 1.414 too large for the data and every equalized RE,
       soft bit and decoder-link RE above QPSK is wrong. The model's
       stimulus had the DM-RS at unit power, so no run showed it.
     - high
     - Descriptor W2 bit 9 gives the DM-RS to data power ratio, 0 or 3 dB.
       With the bit set the estimator scales every group sum by 181/256
       before smoothing. The model's stimulus sends the DM-RS sqrt 2
       above the data, and the twin divides by sqrt 2. In the RTL, the
       model and the specification.
     - ``model/tests/test_dsp_dmrs_power.py`` and
       ``model/tests/test_dmrs_power_spec.py``, ``tb/unit/est/tb_chan_est.sv``
       (5 of 9 slots at 3 dB), top level ``dmrs_power`` and
       ``dmrs_power_rtl``, and the error-rate run at 0 and 3 dB
       (runs/errorrate).
   * - 39
     - The RGMII receive capture has 0.196 ns of setup and 0.004 ns of hold
       margin at 127 DELAYG taps, the limit of the cell, over the assumed
       global network delay of 0.5 to 1.5 ns.
     - medium
     - Not fixed. A PLL on RXC with feedback through the global network
       removes that delay, but its clock cannot follow the duty cycle of
       the PHY's RXC, so neither PHY mode reaches 0.25 ns (0.20 ns at
       best before any PLL error). A host-trimmed DELAYF on the same pins
       is the remedy that remains.
     - runs/pinplan (the PLL on RXC routed on the pin-plan design, 1.443
       ns into CLKI on three seeds), doc/pins.rst (the derivation), and
       ``flow/budgets_routed.py`` on the routed image, which fails on seed
       1 of 36ea9a8 (RXC route 2.462 ns, hold margin -0.137 ns) and
       passes on its seed 3. Open.
   * - 40
     - The netlist smoke test stopped in the flow's EBR model, which did
       not cover the 1, 2 and 4-bit widths that synthesis uses, and no
       check showed the model against the RTL at those widths.
     - low
     - The model covers every width of port A and B and writes on port B.
     - ``tb/unit/ebr/run.sh`` (nine memories through synthesis against
       their RTL, two wrong packings caught), and ``make netlist-smoke``
       (366 passed, 0 failed on the netlist of 8ca5a21).

   * - 41
     - No bitstream of the image packed since the multipliers were
       instantiated through ``mult_reg``: ``ecppack`` stopped on
       SOURCEB_MODE B_INPUT, a value that the device database does not
       have. CI packs with nextpnr only, which accepts any value.
     - high
     - SOURCEB_MODE B_SHIFT, the library default, with SOURCEB tied low.
     - runs/pnr (seeds 1 and 2 of 09a6e1b route as at c45f075, meet every
       clock and pass the crossing check; ``make bitstream SEED=1
       THREADS=2`` packs seed 1).

   * - 42
     - Noise estimate, row N1 of the review of the later change. At PT-RS
       time density 2 or 4, HARQ-ACK on a symbol without PT-RS was to take
       the next PT-RS symbol's estimate, which is formed about 900 cycles
       after that symbol's soft bits and header have left.
     - high
     - A symbol without PT-RS takes the latest PT-RS symbol at or before
       it, and the symbols before the first PT-RS symbol take that
       symbol's estimate from one extra pass before symbol 0.
     - ``noise_density_1``, ``_2`` and ``_4`` and
       ``noise_frequency_density`` (bit-exact with the model), the hold
       tests of ``model/tests/test_dsp_noise_hold.py`` and the reader
       testbench. At density 1 every symbol but the DM-RS carries PT-RS,
       so there the held words are those of the DM-RS symbols.

   * - 43
     - Noise estimate, row N2. With a fixed reference power, a DM-RS 3 dB
       above the data reads as noise (a noise-free slot at 7.7 dB SNR).
     - high
     - The fitted residual, which needs no power ratio, and the model's
       stimulus with the DM-RS offset (row 38).
     - ``model/tests/test_dsp_noise_estimator.py`` (bias and spread at N
       = 16 and 32 from -3 to 30 dB, with and without the offset) and
       ``noise_dmrs_power``. The offset moves the bias by up to 0.36 dB,
       beyond the 0.2 dB first set, because the 3 dB DM-RS gives a channel
       estimate with less noise; the move matches the prediction from the
       estimate's noise within 0.11 dB. The 0.2 dB test stays as an
       expected failure.

   * - 44
     - Noise estimate, row N3. The reader's growth was to exceed its
       tenth (about 245 LUT sites) without an item-by-item cost.
     - high
     - Costed item by item before the RTL (budgets document), and three
       attempts out of context.
     - ``runs/ooc/reader.md``: 2,453 to 3,053 LUT sites and 2,208 to
       2,547 flip-flops at 1c31b5b, no EBR or multiplier added, 171.4 and
       173.9 MHz; 3,077 and 2,549 at 975a7ed with the 14-bit z(k).
       Open: the tenth is not met. The demapper (+3.0%), framer (+5.7%)
       and host port (+0.7%) are within it.

   * - 45
     - Noise estimate, row N4. Writing the estimate into header bytes 17 to
       19 after the header has entered the CRC leaves the CRC over zeros.
     - medium
     - The symbol start towards the framer waits for the estimate, and
       the framer writes the word as the header is emitted.
     - The testbench compares every decoder-link frame byte for byte with
       the model, CRC included, and recomputes every CRC; ``noise_drop``
       for drop frames; ``tb/unit/dl`` (214 passed).

   * - 46
     - Noise estimate, row N5. An enable in CONTROL reads back 0 and is
       cleared by the next reset pulse written there.
     - medium
     - NOISE_CONTROL at 0x048, read-write, sampled with uci_scale once a
       slot.
     - ``noise_control_write`` (writes in symbol 6 of slots 3 and 5,
       checked to land in mid-slot, the next slot takes them),
       ``registers`` and ``tb/unit/host`` (356 passed).

   * - 47
     - A PT-RS RE of I = Q = -2,048 with reference (-1, -1) gives
       zr = +4,096, which the 13-bit z(k) of ``reader_phase`` wrapped to
       -4,096. The symbol's CPE, noise word and every equalized RE were
       wrong.
     - high
     - z(k) and its carry-save sum in 14 bits, as LS(m) already was.
     - ``ptrs_full_scale`` (a radio unit clipping at -2,048 to 2,047, 128
       such REs counted in the stimulus; failed on 213bab4, passes).
   * - 48
     - A descriptor whose verdict came in the cycles in which the slot
       writer looked up its slot was accepted while the slot was dropped
       with reason 1, and then retired as stale.
     - high
     - The slot control keeps a looked-up flag per buffer, and a verdict
       at or after the first look-up of its slot rejects the descriptor with
       reason 9. The classifier sees a hand-over in the cycle it is made.
     - ``descriptor_sweep`` (250 replacements and 250 new-slot descriptors
       from 2,000 to 8 ns before the slot's first bit; 37 points failed on
       213bab4).
   * - 49
     - A tx reset held across symbol starts stopped all four readers,
       because the framer held ``fifo_room`` low in reset. Reports came
       late or were dropped with reason 5.
     - high
     - The framer keeps ``fifo_room`` high in a tx reset and drops whole
       frames.
     - ``reset_tx_held``, ``reset_tx_long_pll`` and ``reset_tx_pll_400``
       (failed on 213bab4 with the ring overtaking the reader).
   * - 50
     - The host_tx reset cleared the transmit FIFO's resetting flag and
       free count at a moment unrelated to core_clk, and the frame
       builder's one-hot states read them directly, so a setup miss could
       leave every state at 0. The same held for the other core ends of
       the crossings.
     - high
     - The core end of each FIFO and event handshake takes the other
       domain's reset synchronously (budgets document, "Clock crossings").
     - The crossing check follows asynchronous clears to the domain
       resets (failed on seed 1 of a6b7e85 with 510 problems); the FIFO
       guards of the testbench check that such a side is held within four
       cycles.
   * - 51
     - A frame that waited in the decoder-link FIFO left after two idle
       bytes, because ``frame_taken`` came with the idle byte.
     - medium
     - ``frame_taken`` with the frame's last word.
     - The sink judges every frame that waited (``dl_back_to_back``, 196
       frames; failed on 213bab4, and so did ``short`` and ``reset_tx``).
   * - 52
     - A descriptor of 7 + E words with E from 58 to 63 was rejected with
       reason 10, because 7 + E wrapped in 6 bits.
     - low
     - The word count in 7 bits; words 65 to 70 are forwarded as zeros.
     - ``descriptor_long`` (failed on 213bab4, passes).
   * - 53
     - Frame 0 of a slot whose symbol 0 carries PT-RS started up to 1.102 T
       after the slot's last fronthaul frame against the 1.1 T given,
       because that symbol waits for its own estimate. The estimate's 93
       cycles, on which the extra pass, the frame interval and the read
       period rested, were no bound: 98 cycles at -24 dB, and 150 by the
       counts of ``reader_noise``.
     - medium
     - The budgets document derives the hand-over, the read period (at
       most 937 cycles), the frame start and the margins from the reader's
       cycles with the estimate at 150, and the interface gives
       (1.23 + 0.933 j) T in a slot with PT-RS. The RTL is unchanged.
     - ``runs/release/dl_frame_start.md`` (instrumented top-level runs,
       the formulas matched to the cycle, and a unit run of
       ``reader_phase`` that reached 149 cycles). Open: no top-level case
       takes an estimate over 98 cycles, and the testbench does not check
       the frame start.

The model tests (168), every unit testbench, every case of
``tests/cases``, the 200-slot and drift runs, coverage, the netlist smoke
test, the four-state run, the error-rate run, the crossing check and the
bitstream pass in ``make full`` on a clean checkout of c0ccd41, release
1.0, whose committed seed 1 and seed 2 meet every clock, hold included
(runs/release/release-1.0.md). Row 39 is open.

Rows 42 to 46 belong to the noise estimate of release 1.1, which the head
carries and c0ccd41 does not. Their top-level cases pass with every other
case but the drift run, which had not ended, in ``make full`` on a clean
checkout of 36ea9a8, whose seeds 1 and 3
meet every clock with the crossing check passing
(runs/release/release-1.1.md), and row 44 is open.

Rows 47 to 52 are defects found at the ports of the RTL of 213bab4. Each
case failed on that RTL and passes on 7ab427a with every other case but
the two long runs, and all four seeds of 7ab427a meet every clock with the
crossing check of row 50 passing (runs/pnr/README.md). ``make full`` has
not run on 7ab427a. Row 53 corrects documents only.
