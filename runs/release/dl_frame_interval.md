# Decoder-link frame interval

The interface gives the widest start-to-start interval of the frames of
two consecutive symbols of one slot, and the budgets document derives it
("Slot timing and ring budget"): at most 788 + 226 = 1,014 core cycles
(1.01 T), when a symbol without PT-RS is followed by one with PT-RS whose
estimate comes last. The sink of the top-level testbench measures the
interval on lane 0 of every carrier, in link bits, and prints the widest
of a run; it is a measurement, not a check.

The RTL is that of 2abad89, the testbench that of the commit that adds the
measurement, `make -C tb -k -j12` on 16 cases of `tests/cases`:

| Case | Widest interval | Before |
|---|---|---|
| short, stall | 0.9647 T (969.0 cycles) | symbol 7 |
| busy_tx, reset_tx_held, slot_jump_forward | 0.9632 T (967.5 cycles) | symbol 7 |
| descriptor_sweep | 0.9587 T (963.0 cycles) | symbol 9 |
| noise_density_2 | 0.9542 T (958.5 cycles) | symbol 4 |
| noise_frequency_density | 0.9527 T (957.0 cycles) | symbol 6 |
| noise_no_ptrs | 0.9393 T (943.5 cycles) | symbol 4 |
| descriptor_burst | 0.9348 T (939.0 cycles) | symbol 4 |
| dmrs_power | 0.9124 T (916.5 cycles) | symbol 6 |
| part2 | 0.9109 T (915.0 cycles) | symbol 6 |
| dl_back_to_back | 0.9065 T (910.5 cycles) | symbol 2 |
| noise_dmrs_power | 0.9050 T (909.0 cycles) | symbol 6 |
| noise_density_4 | 0.8975 T (901.5 cycles) | symbol 2 |
| noise_density_1 | 0.8826 T (886.5 cycles) | symbol 5 |

The widest measured, 0.965 T, is below the derived 1.01 T. The 20 cycles
that the derivation allows for the sum pipeline, the symbol start, the
crossing of the frame count and the byte alignment were not measured one
by one. No case of the project has a symbol without PT-RS followed by one
with PT-RS at 32 REs, the derivation's worst case, so the margin of the
bound was not shown. A first run of the measurement also counted the
interval from a slot's drop frame to the next slot's symbol 0 (28 T), which
the measurement now leaves out.

The derivation was redone with the estimate at its bound of 150 cycles
(`dl_frame_start.md`): at most 1,078 cycles (1.08 T). The instrumented runs
of that record include `probe_f`, in which symbol 0 has no PT-RS and
symbol 1 has 32 PT-RS REs; its widest interval was 0.9289 T.
