from dataclasses import dataclass, field

HARQ_ACK = 0
CSI_PART1 = 1
CSI_PART2 = 2

PTRS_SPACING = {0: 0, 1: 24, 2: 48}

HEADER_WORDS = 7
MAX_RUNS = 32

ACCEPTED = 0
BAD_SYMBOLS = 1
BAD_DMRS = 2
BAD_PTRS_MASK = 3
BAD_PTRS_OFFSET = 4
BAD_RUN = 5
DUPLICATE_RUN = 6
TOO_MANY_SOFT_BITS = 7
WRONG_CARRIER = 8
SLOT_OUT_OF_WINDOW = 9
BAD_LENGTH = 10


def _field(value, bits, name):
    value = int(value)
    if value < 0 or value >= (1 << bits):
        raise ValueError(f"{name} = {value} does not fit {bits} bits")
    return value


@dataclass
class Run:
    cls: int
    size: int
    symbol: int
    spacing: int
    count: int
    offset: int

    def encode(self):
        return (_field(self.cls, 2, "class") << 30 | _field(self.size, 2, "size") << 28
                | _field(self.symbol, 4, "symbol") << 24 | _field(self.spacing, 10, "spacing") << 14
                | _field(self.count, 10, "count") << 4 | _field(self.offset, 4, "offset"))

    @classmethod
    def decode(cls, word):
        word = int(word)
        return cls(cls=(word >> 30) & 3, size=(word >> 28) & 3, symbol=(word >> 24) & 15,
                   spacing=(word >> 14) & 0x3FF, count=(word >> 4) & 0x3FF, offset=word & 15)


@dataclass
class Descriptor:
    carrier: int
    slot: int
    first_symbol: int
    num_symbols: int
    dmrs_mask: int
    comb: int = 0
    data_on_dmrs: int = 0
    modulation: int = 0
    ptrs_mask: int = 0
    ptrs_offset: int = 0
    ptrs_spacing_code: int = 0
    dmrs_boost: int = 0
    dmrs_states: list = field(default_factory=lambda: [0, 0, 0, 0])
    runs: list = field(default_factory=list)

    @property
    def qm(self):
        return 2 * (self.modulation + 1)

    @property
    def dmrs_symbols(self):
        return [s for s in range(14) if (self.dmrs_mask >> s) & 1]

    @property
    def pusch_mask(self):
        if self.num_symbols < 1:
            return 0
        return (((1 << self.num_symbols) - 1) << self.first_symbol) & 0x3FFF

    @property
    def ptrs_spacing(self):
        return PTRS_SPACING.get(self.ptrs_spacing_code, 0)

    @property
    def ptrs_symbols(self):
        if self.ptrs_spacing == 0:
            return []
        mask = self.ptrs_mask & self.pusch_mask & ~self.dmrs_mask
        return [s for s in range(14) if (mask >> s) & 1]

    def encode(self):
        if len(self.runs) > 63:
            raise ValueError("more than 63 run entries")
        states = list(self.dmrs_states) + [0] * (4 - len(self.dmrs_states))
        words = [
            _field(self.carrier, 2, "carrier") << 30 | _field(self.slot, 16, "slot"),
            _field(self.first_symbol, 4, "first_symbol") << 28 | _field(self.num_symbols, 4, "num_symbols") << 24
            | _field(self.dmrs_mask, 14, "dmrs_mask") << 10 | _field(self.comb, 1, "comb") << 9
            | _field(self.data_on_dmrs, 1, "data_on_dmrs") << 8 | _field(self.modulation, 2, "modulation") << 6
            | len(self.runs),
            _field(self.ptrs_mask, 14, "ptrs_mask") << 18 | _field(self.ptrs_offset, 6, "ptrs_offset") << 12
            | _field(self.ptrs_spacing_code, 2, "ptrs_spacing_code") << 10
            | _field(self.dmrs_boost, 1, "dmrs_boost") << 9,
        ]
        words += [_field(state, 31, "dmrs_state") for state in states[:4]]
        words += [run.encode() for run in self.runs]
        return words

    @classmethod
    def decode(cls, words):
        words = [int(w) & 0xFFFFFFFF for w in words]
        if len(words) < HEADER_WORDS:
            raise ValueError("descriptor shorter than its header")
        w0, w1, w2 = words[0], words[1], words[2]
        count = w1 & 0x3F
        if len(words) < HEADER_WORDS + count:
            raise ValueError("descriptor shorter than its run entries")
        return cls(
            carrier=(w0 >> 30) & 3, slot=w0 & 0xFFFF,
            first_symbol=(w1 >> 28) & 15, num_symbols=(w1 >> 24) & 15,
            dmrs_mask=(w1 >> 10) & 0x3FFF, comb=(w1 >> 9) & 1, data_on_dmrs=(w1 >> 8) & 1,
            modulation=(w1 >> 6) & 3,
            ptrs_mask=(w2 >> 18) & 0x3FFF, ptrs_offset=(w2 >> 12) & 0x3F, ptrs_spacing_code=(w2 >> 10) & 3,
            dmrs_boost=(w2 >> 9) & 1,
            dmrs_states=[w & 0x7FFFFFFF for w in words[3:7]],
            runs=[Run.decode(w) for w in words[HEADER_WORDS:HEADER_WORDS + count]],
        )

    def check(self, current_slot=None, carrier=None):
        first, length = self.first_symbol, self.num_symbols
        if length < 1 or first + length > 14:
            return BAD_SYMBOLS
        pusch = self.pusch_mask

        dmrs = self.dmrs_mask
        if not 1 <= bin(dmrs).count("1") <= 4 or dmrs & ~pusch:
            return BAD_DMRS

        code = self.ptrs_spacing_code
        if code not in PTRS_SPACING or self.ptrs_mask & ~pusch or self.ptrs_mask & dmrs:
            return BAD_PTRS_MASK
        if code == 0 and self.ptrs_mask:
            return BAD_PTRS_MASK
        if code != 0 and (self.ptrs_offset >= self.ptrs_spacing or self.ptrs_offset % 2 != self.comb):
            return BAD_PTRS_OFFSET

        if len(self.runs) > MAX_RUNS:
            return BAD_RUN
        for run in self.runs:
            if run.cls not in (HARQ_ACK, CSI_PART1, CSI_PART2):
                return BAD_RUN
            if not (pusch >> run.symbol) & 1 or (dmrs >> run.symbol) & 1:
                return BAD_RUN
            if not 1 <= run.spacing <= 767 or not 1 <= run.count <= 768 or run.offset >= run.spacing:
                return BAD_RUN

        seen = set()
        for run in self.runs:
            key = (run.symbol, run.cls, run.size if run.cls == CSI_PART2 else 0)
            if key in seen:
                return DUPLICATE_RUN
            seen.add(key)

        control = sum(run.count for run in self.runs if run.cls in (HARQ_ACK, CSI_PART1))
        total = sum(run.count for run in self.runs)
        part2 = max((sum(run.count for run in self.runs if run.cls == CSI_PART2 and run.size == size)
                     for size in range(4)), default=0)
        if control * self.qm > 1024 or (control + part2) * self.qm > 1024 or total * self.qm > 2048:
            return TOO_MANY_SOFT_BITS

        if carrier is not None and self.carrier != carrier:
            return WRONG_CARRIER
        if current_slot is not None and not 1 <= (self.slot - current_slot) % 65536 <= 8:
            return SLOT_OUT_OF_WINDOW
        return ACCEPTED


def check_words(words, current_slot=None, carrier=None):
    words = list(words)
    if len(words) < HEADER_WORDS or len(words) != HEADER_WORDS + (int(words[1]) & 0x3F):
        return BAD_LENGTH
    return Descriptor.decode(words).check(current_slot, carrier)
