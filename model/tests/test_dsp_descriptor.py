import dataclasses

import pytest

from pusch import descriptor as dsc
from pusch.descriptor import Descriptor, Run, check_words

CURRENT = 65534


def good():
    return Descriptor(
        carrier=2, slot=1, first_symbol=0, num_symbols=14, dmrs_mask=(1 << 2) | (1 << 11), comb=1,
        data_on_dmrs=1, modulation=1, ptrs_mask=0b00011111111000, ptrs_offset=5, ptrs_spacing_code=1,
        dmrs_states=[0x12345678, 0x7FFFFFFF, 0, 1],
        runs=[Run(0, 0, 3, 10, 20, 3), Run(1, 0, 3, 4, 50, 0), Run(2, 0, 4, 5, 144, 0), Run(2, 1, 4, 3, 16, 2)],
    )


def test_good_descriptor_is_accepted():
    assert good().check(CURRENT, carrier=2) == dsc.ACCEPTED
    assert check_words(good().encode(), CURRENT, carrier=2) == dsc.ACCEPTED


def test_round_trip():
    original = good()
    words = original.encode()
    assert len(words) == 7 + len(original.runs)
    assert all(0 <= w < 1 << 32 for w in words)
    assert Descriptor.decode(words) == original


def test_field_positions():
    words = good().encode()
    assert words[0] == (2 << 30) | 1
    assert (words[1] >> 10) & 0x3FFF == (1 << 2) | (1 << 11)
    assert words[1] & 0x3F == 4
    assert (words[2] >> 12) & 0x3F == 5 and (words[2] >> 10) & 3 == 1
    assert words[3] == 0x12345678
    assert words[7] == (0 << 30) | (3 << 24) | (10 << 14) | (20 << 4) | 3


def test_properties():
    d = good()
    assert d.qm == 4
    assert d.dmrs_symbols == [2, 11]
    assert d.ptrs_spacing == 24
    assert [dataclasses.replace(d, modulation=m).qm for m in range(4)] == [2, 4, 6, 8]


def test_encode_rejects_overflowing_field():
    with pytest.raises(ValueError):
        dataclasses.replace(good(), first_symbol=16).encode()


def _runs(*changes):
    runs = list(good().runs)
    for index, run in changes:
        runs[index] = run
    return runs


BAD = [
    ("no symbols", dict(num_symbols=0), dsc.BAD_SYMBOLS),
    ("past symbol 13", dict(first_symbol=1), dsc.BAD_SYMBOLS),
    ("no DM-RS", dict(dmrs_mask=0), dsc.BAD_DMRS),
    ("five DM-RS", dict(dmrs_mask=0b10101010100, ptrs_mask=0), dsc.BAD_DMRS),
    ("DM-RS outside PUSCH", dict(first_symbol=3, num_symbols=11, dmrs_mask=(1 << 2) | (1 << 11)), dsc.BAD_DMRS),
    ("PT-RS outside PUSCH", dict(first_symbol=0, num_symbols=12, ptrs_mask=1 << 12), dsc.BAD_PTRS_MASK),
    ("PT-RS on DM-RS", dict(ptrs_mask=1 << 2), dsc.BAD_PTRS_MASK),
    ("PT-RS mask without spacing", dict(ptrs_spacing_code=0, ptrs_offset=0), dsc.BAD_PTRS_MASK),
    ("reserved spacing", dict(ptrs_spacing_code=3), dsc.BAD_PTRS_MASK),
    ("offset beyond spacing", dict(ptrs_offset=25), dsc.BAD_PTRS_OFFSET),
    ("offset parity", dict(ptrs_offset=4), dsc.BAD_PTRS_OFFSET),
    ("33 runs", dict(runs=[Run(0, 0, s, 1, 1, 0) for s in (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 12)]
                     + [Run(1, 0, s, 1, 1, 0) for s in (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 12)]
                     + [Run(2, z, s, 1, 1, 0) for s in (0, 1, 3, 4, 5) for z in (0, 1)] + [Run(2, 2, 6, 1, 1, 0)]),
     dsc.BAD_RUN),
    ("run on DM-RS symbol", dict(runs=_runs((0, Run(0, 0, 2, 10, 20, 3)))), dsc.BAD_RUN),
    ("run outside PUSCH", dict(first_symbol=0, num_symbols=13, ptrs_mask=0,
                               runs=_runs((0, Run(0, 0, 13, 10, 20, 3)))), dsc.BAD_RUN),
    ("run class 3", dict(runs=_runs((0, Run(3, 0, 3, 10, 20, 3)))), dsc.BAD_RUN),
    ("zero count", dict(runs=_runs((0, Run(0, 0, 3, 10, 0, 3)))), dsc.BAD_RUN),
    ("zero spacing", dict(runs=_runs((0, Run(0, 0, 3, 0, 20, 0)))), dsc.BAD_RUN),
    ("offset not below spacing", dict(runs=_runs((0, Run(0, 0, 3, 3, 20, 3)))), dsc.BAD_RUN),
    ("spacing above 767", dict(runs=_runs((0, Run(0, 0, 3, 768, 1, 3)))), dsc.BAD_RUN),
    ("count above 768", dict(modulation=0, runs=_runs((3, Run(2, 1, 4, 1, 769, 0)))), dsc.BAD_RUN),
    ("two HARQ-ACK runs", dict(runs=_runs((1, Run(0, 0, 3, 4, 50, 0)))), dsc.DUPLICATE_RUN),
    ("two part 2 runs of one size", dict(runs=_runs((3, Run(2, 0, 4, 3, 16, 2)))), dsc.DUPLICATE_RUN),
    ("control above 1024", dict(runs=_runs((1, Run(1, 0, 3, 1, 237, 0)))), dsc.TOO_MANY_SOFT_BITS),
    ("all runs above 2048", dict(modulation=0, runs=_runs((2, Run(2, 0, 4, 1, 400, 0)), (3, Run(2, 1, 4, 1, 300, 0)))
                                 + [Run(2, 2, 4, 1, 255, 0)]), dsc.TOO_MANY_SOFT_BITS),
    ("control and largest part 2 size above 1024", dict(runs=_runs((3, Run(2, 1, 4, 1, 187, 0)))),
     dsc.TOO_MANY_SOFT_BITS),
    ("part 2 size summed over symbols", dict(runs=good().runs + [Run(2, 0, 5, 1, 43, 0)]), dsc.TOO_MANY_SOFT_BITS),
    ("other carrier", dict(carrier=1), dsc.WRONG_CARRIER),
    ("current slot", dict(slot=CURRENT), dsc.SLOT_OUT_OF_WINDOW),
    ("nine slots ahead", dict(slot=(CURRENT + 9) % 65536), dsc.SLOT_OUT_OF_WINDOW),
    ("slot behind", dict(slot=CURRENT - 1), dsc.SLOT_OUT_OF_WINDOW),
]


@pytest.mark.parametrize("label,changes,reason", BAD, ids=[case[0] for case in BAD])
def test_check_rejects(label, changes, reason):
    bad = dataclasses.replace(good(), **changes)
    assert bad.check(CURRENT, carrier=2) == reason
    assert check_words(bad.encode(), CURRENT, carrier=2) == reason


def test_limits_are_inclusive():
    # HARQ-ACK and CSI part 1 alone at 1,024 soft bits
    edge = dataclasses.replace(good(), runs=_runs((1, Run(1, 0, 3, 1, 236, 0)))[:2])
    assert edge.check(CURRENT, carrier=2) == dsc.ACCEPTED
    # with the largest part 2 size at 1,024, the smaller size not counted
    edge = dataclasses.replace(good(), runs=_runs((3, Run(2, 1, 4, 1, 186, 0))))
    assert edge.check(CURRENT, carrier=2) == dsc.ACCEPTED
    edge = dataclasses.replace(good(), runs=good().runs + [Run(2, 0, 5, 1, 42, 0)])
    assert edge.check(CURRENT, carrier=2) == dsc.ACCEPTED
    # all runs at 2,048
    edge = dataclasses.replace(good(), modulation=0, runs=_runs((2, Run(2, 0, 4, 1, 400, 0)),
                                                              (3, Run(2, 1, 4, 1, 300, 0)))
                               + [Run(2, 2, 4, 1, 254, 0)])
    assert edge.check(CURRENT, carrier=2) == dsc.ACCEPTED
    assert dataclasses.replace(good(), slot=(CURRENT + 8) % 65536).check(CURRENT, carrier=2) == dsc.ACCEPTED
    assert dataclasses.replace(good(), runs=_runs((0, Run(0, 0, 3, 767, 1, 3)))).check(CURRENT) == dsc.ACCEPTED


def test_word_count():
    words = good().encode()
    assert check_words(words[:-1], CURRENT, carrier=2) == dsc.BAD_LENGTH
    assert check_words(words + [0], CURRENT, carrier=2) == dsc.BAD_LENGTH
    assert check_words(words[:6], CURRENT, carrier=2) == dsc.BAD_LENGTH
    with pytest.raises(ValueError):
        Descriptor.decode(words[:-1])
