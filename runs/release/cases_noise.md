# Noise estimate cases

Nine top-level cases check the per-symbol noise estimate at the pins: the
noise word and the NOISE_DEFAULT flag in every decoder-link header, the
soft bits that the scale S gives in the UCI reports, and NOISE_CONTROL as
the host writes it. Every case but `noise_control_write` runs with the
scaling on from its first slot (case keys `uci_scale` and `noise_control`,
which the testbench writes in the lead slot before it). UCI_SCALE is
lowered to 1 to 4 at 10 to 20 dB, because S = 256 uci_scale / v reaches its
limit of 131,071 once v is below uci_scale 2^-9. All expected outputs come
from the model, and the plan checks the noise fields of the vectors against
the frame format and the hold rule before the run.

The runs were made at e3799ac, which carries the testbench of 5d1ab0a and
eede2c7, the model of 0cd69c0, the reader of 4be455e and the demapper,
framer, host port and top level of 051e5ad, with
`make -C tb -j2 noise-cases` on one Verilator build (11.7 minutes). They
were made again at 91f7d55, which changes only a testbench hook for
planted faults, with the same closing lines ("cases: 9 passed, 0 failed",
12.2 minutes).

## Cases

| Case | Stimulus | Result at e3799ac |
|---|---|---|
| `noise_density_1` | type A, symbols 0 to 13, DM-RS on 2 and 11, PT-RS density 1 (N = 32), 15 dB, four modulations, HARQ-ACK by NR's rule and on every symbol outside the DM-RS | 330 passed, 0 failed |
| `noise_density_2` | the same at density 2 (PT-RS on 0, 4, 6, 8, 10, 13), 10 dB, HARQ-ACK on symbols 3, 5, 7, 9 and 12 among others | 330 passed, 0 failed |
| `noise_density_4` | the same at density 4 (PT-RS on 0, 6, 10), 20 dB, HARQ-ACK on symbols 4, 5 and 9 among others | 330 passed, 0 failed |
| `noise_no_ptrs` | slots with and without PT-RS alternating on every carrier, NOISE_DEFAULT 1.0, then 0.375 from slot 2, then e = 0 from slot 4 (below the floor, S at its limit) | 394 passed, 0 failed |
| `noise_control_write` | NOISE_CONTROL written in symbol 6 of slot 3 (scaling off, NOISE_DEFAULT 0.375, floor 2^-5) and of slot 5 (scaling on, NOISE_DEFAULT 3.0, floor 2^-9), each checked to land in mid-slot | 466 passed, 0 failed |
| `noise_free` | no additive noise and no phase noise, types A and B, N = 16 and 32, floor 2^-10 and from slot 2 2^-7 | 266 passed, 0 failed |
| `noise_dmrs_power` | DM-RS 3 dB above the data in three of four patterns, PT-RS densities 1, 2 and 4 | 330 passed, 0 failed |
| `noise_frequency_density` | N = 16 and 32 in every slot, type B with symbols before the first PT-RS symbol, PT-RS on symbol 0 alone | 330 passed, 0 failed |
| `noise_drop` | a bad CRC on carrier 1 in slot 2 and no descriptor for carrier 3 in slot 3 among good slots | 366 passed, 0 failed |

At density 1 every symbol outside the DM-RS carries PT-RS, so HARQ-ACK
cannot lie on a symbol without PT-RS there. In that case the held words
are those of the DM-RS symbols 2 and 11, which carry data on their other
comb. Symbols before the first PT-RS symbol (type B from symbol 4 or 8,
and type A with DM-RS on 3 and PT-RS on 0 alone) are in
`noise_frequency_density`, `noise_free`, `noise_dmrs_power` and
`noise_drop`. At 15 dB most words read from -16 to -13 dB. The channel's
phase noise alone, with no additive noise, reads about -25 dB, above the
floor of 2^-10, so `noise_free` turns the phase noise off as well.

| Case | Frames equal to the model | With NOISE_DEFAULT | Distinct noise words |
|---|---|---|---|
| `noise_density_1` | 280 | 0 | 240 |
| `noise_density_2` | 280 | 0 | 119 |
| `noise_density_4` | 280 | 0 | 60 |
| `noise_no_ptrs` | 336 | 168 | 110 |
| `noise_control_write` | 392 | 196 | 124 |
| `noise_free` | 224 | 0 | 2 (the two floors) |
| `noise_dmrs_power` | 280 | 0 | 140 |
| `noise_frequency_density` | 280 | 0 | 100 |
| `noise_drop` | 310 (two drop frames) | 70 | 94 |

## Decoder-link check

The testbench compares every decoder-link frame for which the model writes
a record with that record, byte for byte from the sync word to the CRC,
drop frames included, and recomputes the CRC of every frame it receives.
So the header field and the CRC are checked on every frame against the
model, as the review's row N4 asks. The only frames that the model does
not place are drop frames inside fault windows; those are checked against
the frame format (24 bytes, version 2, N and M 0, H8 bits 1 to 3 and bytes
17 to 19 zero, an allowed reason) and their CRC. A mismatch now names the
fields that differ and prints both noise words and both CRCs.

## NOISE_CONTROL in mid-slot

A register write marked `in_flight` is checked at the pins: when it is
sent, every carrier's last frame must belong to the slot before the
write's own, and 2 us after the write has left the PHY, that slot's frame
of symbol 10 must not yet be whole. Both writes of `noise_control_write`
met it:

```
tb_top: register 048 landed while the decoder links carried carrier 0 slot 7502 symbol 5, carrier 1 slot 7502 symbol 5, carrier 2 slot 7502 symbol 5, carrier 3 slot 7502 symbol 5 at 826183574
tb_top: register 048 landed while the decoder links carried carrier 0 slot 7504 symbol 5, carrier 1 slot 7504 symbol 5, carrier 2 slot 7504 symbol 5, carrier 3 slot 7504 symbol 5 at 1076176075
```

Slot 7502 is compared with the old values and 7503 with the new ones, and
both differ in all three fields: a slot without PT-RS shows NOISE_DEFAULT,
words of 7502 lie below the new floor and words of 7503 sit on it, and the
soft bits change with the enable.

## Checks seen to fail

| Check | Bad input | Outcome |
|---|---|---|
| drop frames in a fault window are version 2 | `lane_fault_boundary` with the vectors of the release 1.0 model on the release 1.0 RTL | 992 passed, 3 failed, "carrier 2 drop frame of slot 3903 malformed: ...120f0f3f..." |
| VERSION and NOISE_CONTROL in the register map | `registers` the same way | 399 passed, 5 failed, "004 reads 00010000, expected 00010001", "048 reads 00000000, expected 08000760" |
| noise word of a good frame against the model | `noise_drop` with `+corrupt=noise_word` at e3799ac | 365 passed, 1 failed, "carrier 0 slot 7900 symbol 0 differs from the model in noise word" |
| bytes 17 to 19 of a drop frame against the model | `noise_drop` with `+corrupt=drop_noise_word` at 91f7d55 | 365 passed, 1 failed, "carrier 1 slot 7902 symbol 15 differs from the model in noise word" |
| write lands in mid-slot | `noise_control_write` with its writes moved to symbol 0 of slot 3 and symbol 13 of slot 5 (not committed) | 457 passed, 9 failed, eight "written in slot 7503 (7505) outside the read of slot 7502 (7504)" |
| noise fields of the vectors (plan) | a byte of one record changed in copies of the vectors: a held word, the version, the default flag, NOISE_DEFAULT, a word above the floor without noise, a drop frame's word and flag, a word below the floor | each stops the plan with its slot, symbol and the rule |
| the model's NOISE_CONTROL of each slot (plan) | the model's writes moved a slot late | "the model gives slot 7201 NOISE_CONTROL 88000760, the register holds 88000790" |
| process_slot takes noise_control (plan) | the release 1.0 model | "the model's process_slot takes no noise_control" |

The moved writes also show why the cases write in mid-slot. The write in
symbol 0 of slot 3 landed while slot 7502 had not started on any link,
and carrier 3 sampled it for slot 7502 (its report of 7502 differs from
the model) while carriers 0 to 2 did not, so the model's rule that a write
in slot k applies from slot k does not hold in the first part of a slot.

## Not run

`make -C tb all-cases` was not run on the merged commit, and neither were
the long runs. Of the older cases, those that the testbench change touches
ran at 91f7d55 and passed: `short` (366 passed, 0 failed), `uci_scale_write`
(394, 0), `registers` (404, 0) and `lane_fault_boundary` (995, 0). The
trace cases compute their soft-bit words without S, which holds only with
the scaling off, and no trace case turns it on.
