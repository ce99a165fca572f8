# Host port and DM-RS power cases

Four top-level cases were added at e0abdf7 for a UCI report lost in the
transmit FIFO, descriptor bursts at the RGMII line rate, receive FIFO drops
and the DM-RS to data power ratio. They were run at e0abdf7, whose RTL is
that of a08913c, with `make -C tb top case=NAME` on one Verilator build,
three runs at a time. The fixes of the host port and of the estimator are
not in this RTL, so two of the cases fail here as listed misses.

| Case | What it checks | Result at e0abdf7 |
|---|---|---|
| `host_fifo_report_lost` | link falls with a UCI report in the transmit FIFO: the report counts as discarded, the carrier's next report counts it, REPORT_GAPS equals the gap counts received | 795 passed, 8 failed |
| `descriptor_burst` | descriptors of 7 + 32 words for all four carriers back to back at the minimum gap, a register read between each two, for six slots: no receive FIFO drop, every descriptor accepted, outputs bit-exact | 403 passed, 0 failed |
| `rx_fifo_drop` | three descriptor frames behind a 1,000-byte frame find the receive FIFO too full: each is counted in HOST_FRAMES_BAD and its slot dropped with reason 1 | 425 passed, 0 failed |
| `dmrs_power` | slots with the DM-RS 3 dB above the data (W2 bit 9) and at 0 dB on all four carriers, bit-exact | not run, the model leaves W2 bit 9 clear |

## Report lost in the transmit FIFO

The testbench watches the frame builder's writes into the transmit FIFO
and drops the in-band link status in the cycle in which a UCI report is
committed there, with the PHY's receive line idle, so that the host
domains are reset within about 50 ns. It does this three times, for 20 us
each: for a report that would leave at once, for the first report after
an outage (it carries a gap count), and for a report that waits behind a
frame still on the wire. At the end it sums, per carrier, the reports that
the model expects and that never arrived before the carrier's last report,
and compares that with the gap counts that arrived.

```
tb_top: host link falls while carrier 2 report of slot 8302 (gap count 0) is leaving at 888020001
tb_top: host link falls while carrier 3 report of slot 8303 (gap count 1) is leaving at 1004420001
tb_top: FAIL carrier 2 report of slot 8304 has gap flag 1 and count 1 after 2 lost reports at 1134266001
tb_top: FAIL carrier 3 report of slot 8304 has gap flag 0 and count 0 after 2 lost reports at 1134954001
tb_top: host link falls while carrier 2 report of slot 8307 (gap count 0) waits behind a frame on the wire at 1513868890
tb_top: host frame of 105 bytes lost on the dead link at 1513938001
tb_top: FAIL carrier 2 report of slot 8308 has gap flag 0 and count 0 after 1 lost reports at 1634298001
tb_top: FAIL carrier 1 report of slot 8308 has gap flag 0 and count 0 after 1 lost reports at 1646666001
tb_top: FAIL REPORT_GAPS 3, the reports received carried 2, 1 host frames cut at 2774500010
tb_top: carrier 1: 14 reports expected, 12 received, 2 lost before the last one, 1 in gap counts
tb_top: carrier 2: 14 reports expected, 11 received, 3 lost before the last one, 1 in gap counts
tb_top: carrier 3: 14 reports expected, 12 received, 2 lost before the last one, 0 in gap counts
tb_top: 795 passed, 8 failed
```

Every report that was in the transmit FIFO, and carrier 1's report of slot
8307 that was on the wire in front of it, vanished without a count. The
lost report of carrier 3 carried a gap count of 1, which the host port had
already added to REPORT_GAPS at the commit, so REPORT_GAPS is one above the
gap counts that reached the host. The case passes once such a report is
counted in its carrier's gap count with the gap count it carried, and
REPORT_GAPS adds a gap count only when its report has left whole. A frame
that leaves whole just as the link falls counts as received in this case.

## Descriptor burst

A descriptor frame of 7 + 32 words puts 174 bytes and an end marker into
the receive FIFO and takes 198 byte times on the wire with preamble and
minimum gap (1.584 us, 178 core cycles). The intake of a08913c reads the
FIFO at one byte a cycle once a frame is committed, then stops reading
while it forwards the 39 words, one every three cycles, so each frame
costs it about 295 cycles. A burst therefore leaves about 69 bytes more in
the FIFO with every long descriptor. With four descriptors and three
register reads in a release, the fill at a frame start reached 297 bytes
of the 526 that the specification allows, and nothing was dropped.

```
tb_top: HOST_FRAMES_BAD 0, expected 0, 18 register reads sent inside bursts
tb_top: carrier 0 DESC_ACCEPTED 6 DESC_REJECTED 0 for 6 descriptors delivered
tb_top: receive FIFO held at most 297 bytes at a frame start
tb_top: 403 passed, 0 failed
```

The model places UCI by the NR rule, which gives only a few runs a slot, so
`tb/case_plan.py` writes the vectors of this case again with 32 runs of
four REs spread over every PUSCH symbol outside the DM-RS, each descriptor
passing the model's checks.

The same vectors were run once more with the descriptors of slots 2 and 4
sent in the releases of slots 1 and 3, eight long descriptors and seven
reads back to back, which the descriptor buffers accept (the slot being
read, the slot being written and two more). The seventh frame of each
burst found 533 bytes in the FIFO and was dropped, so carrier 2 lost its
descriptors and its slots 7202 and 7204 dropped with reason 1
(HOST_FRAMES_BAD 2, 371 passed and 7 failed). That run is not a committed
case, because whether a host may send two slots at once is for the
specification's intake derivation to decide.

## Receive FIFO drop

The design drops a whole frame that begins while fewer than 1,522 bytes of
the receive FIFO are free, and a frame becomes readable only once its FCS
has been checked. In the release of slot 3 the first descriptor frame is
padded to 1,000 bytes, which the image accepts and forwards, and the three
descriptor frames of the other carriers (66 bytes each) follow at the
minimum gap. The last of them begins 192 byte times (1.54 us) after the
padded frame ends, when the intake has read at most 173 of its 996 bytes at
one byte a core cycle, so each finds more than 526 bytes waiting whatever
the intake's rate.

```
tb_top: descriptor of carrier 0 slot 9403 padded to 1000 bytes, 3 frames follow at 653885992
tb_top: HOST_FRAMES_BAD 3, expected 3, 0 register reads sent inside bursts
tb_top: carrier 1 DESC_ACCEPTED 6 DESC_REJECTED 0 for 6 descriptors delivered
tb_top: receive FIFO held at most 991 bytes at a frame start
tb_top: 425 passed, 0 failed
```

Slot 9403 of carriers 1 to 3 was dropped with reason 1, as a slot without a
descriptor, no event frame was sent, and every other slot matched the
model. The receive FIFO can thus be overrun by frames of the legal format,
here a long frame followed by any other frame at the minimum gap, and by
long descriptors back to back as above. The 526-byte limit of the
interface is what keeps a host clear of it.

## DM-RS power

`tb/case_plan.py` stops the case when a pattern's `dmrs_power_db` does not
show in W2 bit 9 of the descriptor that the model builds:

```
case_plan.py: pattern 0 at 3 dB gives W2 bit 9 = 0, the model does not take dmrs_power_db
```

`model/tests/test_dsp_dmrs_power.py` compares a noise-free slot sent with
the DM-RS 3 dB up against the same slot at 0 dB. The equalized data REs of
the fixed-point model must agree within 4 LSB (0.5 LSB on average) and in
power within 0.2%, the same slot read with W2 bit 9 cleared must come out
1/sqrt(2) too small, and the floating-point twin must agree within 1%. Its five
tests are strict expected failures (`154 passed, 5 xfailed`). On a copy of
the model given the key, a DM-RS scaled by sqrt(2) and an estimate scaled by
46341/65536, all five passed, and with the estimate left unscaled the
fixed-point tests failed.

## Cases run again

The testbench changes leave the existing cases as they were.

| Case | Result at e0abdf7 |
|---|---|
| `short` | 366 passed, 0 failed |
| `host_down` | 427 passed, 0 failed (REPORT_GAPS 44 against 44 carried) |
| `link_loss` | 467 passed, 0 failed |
| `registers` | 403 passed, 0 failed |
| `part2` | 443 passed, 0 failed |

The checks that these cases add were seen to fail: the gap accounting on
the RTL above, the HOST_FRAMES_BAD, DESC_ACCEPTED and drop checks on a copy
of `rx_fifo_drop` with the frame padded to 200 bytes only (HOST_FRAMES_BAD
0 against 3, DESC_ACCEPTED 7 against 6 and slot 9403 not dropped on
carriers 1 to 3, 463 passed and 7 failed), and the model tests on a model
without compensation. The other domain resets, the trace and the slot
number cases were not run again.
