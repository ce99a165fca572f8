# Descriptor sweep case

The case `descriptor_sweep` checks the rule for a descriptor that arrives
as its slot starts. A replacement for a slot whose first descriptor was
accepted either replaces it, with no event and DESC_ACCEPTED one higher,
or is rejected with reason 9 and the slot is written with the first. The
only descriptor of a new slot is either used for the slot or rejected with
reason 9, and the slot is then dropped with reason 1. An accepted
descriptor is never left unused, so DESC_STALE stays 0. Either outcome is
allowed at every point.

Each descriptor is 11 words (66 bytes on the wire) and ends a set time
before the first bit of its slot's symbol 0 frame reaches lane 0. The
case sweeps that distance from 2,000 ns down to 8 ns in steps of one RGMII
byte (8 ns, less than the core cycle of 8.9 ns), 250 points of each kind,
four points a slot over 125 slots. Both pairs and the PHY model run at
30 ppm without drift, so the measured distances lie within 0.4 ns of the
planned ones, and pair 1 runs 4 us behind pair 0. The RTL is that of
213bab4, the testbench that of 08e421d. The run was
`make -C tb top case=descriptor_sweep` on its own build (31.4 minutes wall
time for 130 slots, 10.1 us simulated a second, after a build of 3
minutes).

## Result on the current RTL

```
tb_top: carrier 1 DESC_ACCEPTED 99 DESC_REJECTED 94 DESC_STALE 19 for 193 descriptors delivered, 94 sweep descriptors rejected
tb_top: carrier 3 DESC_ACCEPTED 97 DESC_REJECTED 95 DESC_STALE 18 for 192 descriptors delivered, 95 sweep descriptors rejected
tb_top: FAIL carrier 1: 266 expected frames missing at 17288300010
tb_top: FAIL sweep replacement 904.3 ns before symbol 0, carrier 1 slot 4814: accepted, no event, dropped with reason 1, report differs at 17288300010
tb_top: FAIL sweep new slot 752.3 ns before symbol 0, carrier 1 slot 4833: accepted, no event, dropped with reason 1, report differs at 17288300010
tb_top: sweep replacement from 2000.2 to 912.4 ns, 137 points: accepted, no event, written with the replacement
tb_top: sweep replacement from 904.3 to 776.3 ns, 17 points: accepted, no event, dropped with reason 1, report differs
tb_top: sweep replacement from 768.4 to 8.3 ns, 96 points: rejected, event with reason 9, written with the earlier descriptor
tb_top: sweep coverage, 250 points of replacement descriptors from 8.3 to 2000.2 ns before symbol 0, largest step 8.1 ns
tb_top: sweep new slot from 2000.4 to 912.3 ns, 137 points: accepted, no event, written with it
tb_top: sweep new slot from 904.4 to 752.3 ns, 20 points: accepted, no event, dropped with reason 1, report differs
tb_top: sweep new slot from 744.4 to 8.4 ns, 93 points: rejected, event with reason 9, dropped with reason 1
tb_top: sweep coverage, 250 points of new slot descriptors from 8.4 to 2000.4 ns before symbol 0, largest step 8.1 ns
tb_top: 6912 passed, 115 failed
```

| Kind | Accepted and used | Accepted, slot dropped with reason 1 | Rejected with reason 9 |
|---|---|---|---|
| replacement | 2,000 to 912 ns (137 points) | 904 to 776 ns (17 points) | 768 to 8 ns (96 points) |
| new slot | 2,000 to 912 ns (137 points) | 904 to 752 ns (20 points) | 744 to 8 ns (93 points) |

All 37 failing points lie in the odd carriers' half of the span, and
every point outside the window passed, with the right event and counter
and a bit-exact output. In the window the descriptor is accepted and counted with no
event, the slot leaves as a drop frame and a dropped report with reason 1,
and the unused descriptor is retired a slot later, which DESC_STALE
counts (19 and 18, one for each failing point of the carrier). The window
is 136 and 160 ns wide at this length, 15 and 18 core cycles. The mismatches of the
counters are not printed, because they come after the first 50 failures,
but the DESC line above shows them.

Before the frames of an early drop were held for the verdict, the first
run of the case failed the same 37 points and also every drop that left
before DESC_ACCEPTED was read (148 failures). The coverage check failed on
a run cut short with `+slots=8` (largest step 912.4 ns).

Not checked: other descriptor lengths (the window moves with the length),
distances inside the slot's first frame, and clocks that drift against
each other during the sweep.

## After the mend, 7ab427a

The RTL of 2abad89 orders every verdict against the slot writer's
look-up (review row 48). The same case on it, in `make -C tb all-cases
-j7` at 7ab427a and again with the testbench of d66395d, passed:

```
tb_top: sweep replacement from 2000.2 to 888.3 ns, 140 points: accepted, no event, written with the replacement
tb_top: sweep replacement from 880.4 to 8.3 ns, 110 points: rejected, event with reason 9, written with the earlier descriptor
tb_top: sweep new slot from 2000.4 to 888.4 ns, 140 points: accepted, no event, written with it
tb_top: sweep new slot from 880.3 to 8.4 ns, 110 points: rejected, event with reason 9, dropped with reason 1
tb_top: carrier 1 DESC_ACCEPTED 83 DESC_REJECTED 110 DESC_STALE 0 for 193 descriptors delivered, 110 sweep descriptors rejected
tb_top: 10288 passed, 0 failed
```

The boundary between use and rejection lies between 888 and 880 ns for
both kinds, one step, and no descriptor is retired unused.
