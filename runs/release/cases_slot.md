# Slot numbering cases

Four top-level cases check the slot timer of release 1.0 against two rules.
A symbol 0 frame of a slot 9 to 32,767 slots after the held slot, or after
the last slot queued when none is held, restarts the numbering as a jump back
does, so no range of slots is dropped and the carrier is good again within ten
slots. A repeated symbol 0 frame of the held slot, or of the last slot queued
when none is held, starts nothing, so the held slot is dropped once with
reason 3 and every slot number gets exactly one UCI report and one
decoder-link outcome. The slot timer of a08913c follows every forward jump of
1 to 32,767 slots and restarts the numbering on a repeated frame, so the cases
are expected to fail on it and to pass once the slot timer is changed.

The runs were made at bec47f1, whose RTL is that of a08913c, with
`make -C tb -k -j2` on one Verilator build.

## Cases

| Case | Stimulus | Checks beside the usual ones |
|---|---|---|
| `slot_jump_forward_9` | carrier 1 alone goes from slot 6002 to 6011 at slot index 3, 16 slots | carrier 1 good again within ten slots of the jump and to the end of the case, at most one UCI report (sent or discarded) and one decoder-link slot for each slot of the run and two more, carriers 0, 2 and 3 bit-exact in all 16 slots with every report inside 250 us |
| `slot_jump_forward_1000` | the same from slot 6102 to 7102 | as above |
| `slot_jump_forward_32767` | the same from slot 6202 to 38969 | as above |
| `repeat_symbol0` | carrier 1 sends symbol 0 of slot 6304 again in place of symbol 6 of that slot, carrier 2 sends symbol 0 of slot 6307 again in place of symbol 0 of slot 6308, 12 slots | the model drops slot 6304 of carrier 1 and slot 6308 of carrier 2 with reason 3 and expects every other slot bit-exact, and no carrier may report a slot number twice |

The jump is made at the pins, as in the older slot jump cases. From slot
index 3 on, the fronthaul frames and the descriptors of the jumping carrier
carry the new numbers, and its decoder-link frames and reports are mapped
back to the numbers of the case. The JSON field `later` gives the distance from
the last slot before the jump to the first one after it, so the 9 and 32,767
of the case names are the edges of the restart range. The descriptor of the
first new slot is sent before the restart frame and is rejected with reason
9, so that slot is dropped and the next one is the first that can be good.

Every case now prints for each carrier the UCI reports sent, those whose
number was already reported, and the reports late against the deadline. A
slot number reported twice fails unless the case has a slot jump on that
carrier and the number belongs to the numbering before the jump. Reports
arriving before the end of their own slot (a drop in mid-slot) carry no
latency and are not counted against the deadline.

## Results on the slot timer of a08913c

| Case | Closing line | How it fails |
|---|---|---|
| `slot_jump_forward_9` | 1029 passed, 117 failed | 8 slots between the numberings dropped, 31 reports made and 6 of them discarded, frames out of order, carrier 1 good again after 8 slots |
| `slot_jump_forward_1000` | 1034 passed, 186 failed | 999 slots dropped, 1,022 reports made and 997 of them discarded, 1,022 decoder-link slots, carrier 1 good again after 11 slots |
| `slot_jump_forward_32767` | 830 passed, 12 failed | slot queue overflow assertion, carrier 1 never good again, 20,984 decoder-link slots, register reads unanswered at the end of the run |
| `repeat_symbol0` | 751 passed, 5 failed | slots 6304 of carrier 1 and 6307 of carrier 2 reported and sent twice, the second time with reason 1 |

The first drop of slot 6304 of carrier 1 and the drop of slot 6308 of
carrier 2 carried reason 3 as the model expects. Carriers 0, 2 and 3 stayed
bit-exact in 16 of 16 slots in the jump cases, and so did carriers 0 and 3 in
`repeat_symbol0`. Every report of these carriers arrived within 115.8 us of
its slot's last element.

Closing lines of `slot_jump_forward_1000`:

```
tb_top: carrier 1 good from slot 6114 on, 11 slots after the jump at slot 6103
tb_top: FAIL carrier 1 good again 11 slots after its jump at 3027000010
tb_top: carrier 1 sent 25 UCI reports and discarded 997, sent 1022 decoder-link slots, in a run of 24 slots, at most 26 allowed
tb_top: FAIL carrier 1 made 1022 UCI reports in 24 slots, 997 of them discarded at 3027000010
tb_top: FAIL carrier 1 flooded the decoder link with 1022 slots in 24 at 3027000010
tb_top: carrier 2 bit-exact in 16 of 16 slots beside the jump
tb_top: 1034 passed, 186 failed
```

Closing lines of `slot_jump_forward_32767`:

```
[2770202223] %Error: slot_control.sv:1062: Assertion failed in tb_top.tb_top.dut.g_carrier[1].u_ring.u_control: slot queue overflow
tb_top: FAIL no answer to the read of REPORT_GAPS and EVENTS_LOST at 3070000010
tb_top: FAIL carrier 1 not good again by the end of the case after its jump at 3120000010
tb_top: carrier 1 sent 3 UCI reports and discarded 0, sent 20984 decoder-link slots, in a run of 24 slots, at most 26 allowed
tb_top: FAIL carrier 1 flooded the decoder link with 20984 slots in 24 at 3120000010
tb_top: FAIL 1 assertion failures in the design
tb_top: 830 passed, 12 failed
```

Closing lines of `repeat_symbol0`:

```
tb_top: FAIL carrier 1 reported slot number 6304 twice at 1004234001
tb_top: FAIL carrier 1 slot 6304 symbol 15 sent twice at 1005701668
tb_top: FAIL carrier 2 sent an unexpected frame, slot 6307 symbol 15 at 1507328334
tb_top: FAIL carrier 2 reported slot number 6307 twice at 1509898001
tb_top: carrier 1 sent 20 UCI reports, 1 with a number already reported, 0 of 11 late, worst 116.6 us
tb_top: 751 passed, 5 failed
```

The host link itself was never flooded. The report queue of four entries
discarded the drop reports that the slot timer made, and the carrier sent 25
UCI reports in a run of 24 slots in the 9 and 1,000 cases, under the limit of
26. The flood shows in the gap counts (REPORT_GAPS 6 and 997) and on the
decoder link, which is why the cases also count discarded reports and
decoder-link slots. In the 32,767 case carrier 1 sent only 3 UCI reports, and
the register reads at the end of the run were not answered while the other
carriers' reports still arrived.

## Existing cases with the changed testbench

| Case | Closing line |
|---|---|
| `slot_jump_back` | 1018 passed, 0 failed |
| `slot_jump_forward` | 1018 passed, 0 failed |
| `short` | 366 passed, 0 failed |
| `stall` | 1020 passed, 0 failed |
| `clock_cut` | 2440 passed, 0 failed |

The two older slot jump cases move both carriers of pair 0 and now pass the
jump checks as well: each carrier is good again one slot after the jump and
sent 23 UCI reports in a run of 24 slots. Their vectors, and those of
`short`, `stall`, `clock_cut`, `part2` and `trace_soft_bits`, are byte for
byte those of the model before the change.

## Checks seen to fail

The slot number check, the recovery check, the report and decoder-link
counts and the deadline of the other carriers fail on the slot timer of
a08913c as shown above. `+corrupt=report_limit` halves the allowance of
reports and decoder-link slots to 12 in a run of 24 slots, and
`slot_jump_back` then fails all three counts on both jumping carriers
("1012 passed, 6 failed", for example "FAIL carrier 1 flooded the host link
with 23 UCI reports in 24 slots"). A stall of pair 1 added to
`slot_jump_forward_9` (`+stall=1,6,0,3`) fails the bit-exact check of the
carriers beside the jump ("FAIL carrier 2 bit-exact in 14 of 16 slots, 0 of
16 reports late", the same for carrier 3). The case plan refuses a
slot jump that names both a pair and a carrier, or both `delta` and `later`,
and the model refuses a repeat of a symbol 0 frame that has not yet been
sent.

## Not checked

The cases have not been run on a slot timer that meets the two rules, so
their passing form is unproven, in particular the expected reason of slot
6308 of carrier 2, which lost its symbol 0 frame to the repeat. A jump of 1
to 8 slots forward, which is still followed, has no case of its own here.
`all-cases` was not run with the changed testbench.
