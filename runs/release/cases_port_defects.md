# Cases of the port defects

Five cases of `tests/cases` were written from the specification for the
port defects of review rows 47 and 49 to 52, and each failed on the RTL of
213bab4 (run on a6b7e85, whose RTL it is). `descriptor_sweep`, for row 48,
has its own record (`cases_descriptor_sweep.md`). The idle-byte check of
row 51 is made in every case, so `short` and `reset_tx` failed with it as
well. All of them pass on 7ab427a in `make -C tb all-cases -j7` ("cases:
58 passed, 0 failed").

| Case | What it drives | 213bab4 | 7ab427a |
|---|---|---|---|
| `ptrs_full_scale` | a radio unit that clips at -2,048 to 2,047 18 dB above the AGC level, 128 PT-RS REs of I = Q = -2,048 with reference (-1, -1) counted in the stimulus | 184 passed, 82 failed (noise word 7efcde against the model's 768000, data REs and reports differ) | 334 passed, 0 failed |
| `descriptor_long` | descriptors of 7 + E words with E = 33, 57 and 58 to 63, and E = 33 and 60 padded to 72 words, each replacing an accepted one | 406 passed, 7 failed (reason 10 for E = 58 to 63 and the padded E = 60) | 588 passed, 0 failed |
| `reset_tx_held` | tx reset held 84.2 us by back-to-back frames of 20 CONTROL writes | "ring write to position 9 overtakes the reader" on every carrier, 28 frames missing, readers handed 0 symbols to their framers | 661 passed, 0 failed; 10 or 11 frames lost a carrier, DL_FRAMES_LOST 10, 9 symbols handed over during the hold |
| `reset_tx_long_pll` | transmit PLL unlock of 110.2 us | as above | 644 passed, 0 failed; 13 or 14 frames lost, 12 symbols handed over |
| `reset_tx_pll_400` | transmit PLL unlock of 400.2 us | as above, 56 frames missing, reports 252 to 379 us late, one report missing | 550 passed, 0 failed; 46 or 47 frames lost, 45 symbols handed over |
| `dl_back_to_back` | DM-RS on symbol 0 only, a CSI part 2 run on each of symbols 1 to 13, frames of 606 words | 267 passed, 4 failed: every one of 49 judged frames after 2.000 idle bytes | 463 passed, 0 failed; 196 frames judged, all after 1.000 idle byte |

The counts of DL_FRAMES_LOST are one lower than the frames missing on
carriers 0 and 3, because a frame cut on the link is not counted, and the
testbench allows that difference. The worst HARQ-ACK report latency of the
held cases is that of the other cases (116.3 us).

Each new check was seen to fail once on a bad input: `+corrupt=tx_release`
and `+corrupt=tx_loss_limit` for the held tx resets, a plan asking for
1,000 judged frames for `dl_back_to_back`, a hold made of single-write
frames ("tx domain released 121 times"), a model patched to give reason 7
for `descriptor_long`, and a case without gain for `ptrs_full_scale`,
whose plan then counts 0 such REs and stops.

Not checked: a netlist run of these cases, which cannot see the framer's
FIFO or the readers' hand-over, so only the frame order and the loss limit
apply there; zi = +4,096 REs are in `ptrs_full_scale` but not counted.
