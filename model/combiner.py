"""IR combiner and stream-out reference model."""

from dataclasses import dataclass

SLOTS = 44
WORDS = 184
FIELDS = 10
MOTHER = 1836
HEADER_MARKER = 0xA


@dataclass
class Descriptor:
    tsc: int = 0
    mod: int = 0
    mcs: int = 9
    ps: int = 1
    slot_a: int = 0
    slot_b: int = 1
    newblk: int = 0
    pos: int = 0
    num: int = 0

    def encode(self):
        return (self.tsc & 7) | (self.mod & 3) << 3 | (self.mcs & 15) << 5 \
            | (self.ps & 3) << 9 | (self.slot_a & 63) << 11 | (self.slot_b & 63) << 17 \
            | (self.newblk & 1) << 23 | (self.pos & 3) << 24 | (self.num & 15) << 26

    @classmethod
    def decode(cls, word):
        return cls(tsc=word & 7, mod=(word >> 3) & 3, mcs=(word >> 5) & 15,
                   ps=(word >> 9) & 3, slot_a=(word >> 11) & 63, slot_b=(word >> 17) & 63,
                   newblk=(word >> 23) & 1, pos=(word >> 24) & 3, num=(word >> 26) & 15)

    @property
    def scheme(self):
        """Puncturing scheme 1 to 3, with 0 taken as 1."""
        return self.ps if self.ps else 1


def burst_size(is_8psk):
    return 348 if is_8psk else 116


def depuncture(value_index, size, pos, ps):
    """Map value v of a burst to (block, word, field), or None for a header value."""
    header = size * 42 // 348
    data = size - header
    if value_index < header:
        return None
    d = data * pos + (value_index - header)
    block = d % 2
    j = d // 2
    m = 3 * j + (ps - 1)
    return block, m // FIELDS, m % FIELDS


def sat_add(old, soft):
    return max(-31, min(31, old + soft))


def pack_word(fields):
    word = 0
    for f, value in enumerate(fields):
        word |= (value & 0x3F) << (6 * f)
    return word


def bank_of(slot, word):
    address = WORDS * slot + word
    return address % 8, address // 8


def header_beat(desc, slot, carrier):
    # mcs and ps come from the descriptor at position 3, with ps 0 sent as 1
    return HEADER_MARKER << 60 | (desc.mcs & 15) << 48 | (slot & 63) << 40 \
        | (carrier & 1) << 36 | (desc.scheme & 3) << 32


class Store:
    """The IR store, 44 slots of 184 words of ten fields."""

    def __init__(self):
        self.fields = [[[0] * FIELDS for _ in range(WORDS)] for _ in range(SLOTS)]

    def clear(self, slot):
        self.fields[slot] = [[0] * FIELDS for _ in range(WORDS)]

    def add(self, slot, word, field, soft):
        row = self.fields[slot][word]
        row[field] = sat_add(row[field], soft)

    def word(self, slot, word):
        return pack_word(self.fields[slot][word])


class Combiner:
    """One carrier's combiner, fed in reception order."""

    def __init__(self, carrier, store):
        self.carrier = carrier
        self.store = store
        self.beats = []
        self.blocks = 0

    def burst(self, desc, soft=None, is_8psk=True):
        """Combine one burst. soft is None for a descriptor passed empty."""
        if desc.newblk:
            self.store.clear(desc.slot_a)
            self.store.clear(desc.slot_b)

        if soft is not None:
            size = burst_size(is_8psk)
            if len(soft) != size:
                raise ValueError("burst has %d values, expected %d" % (len(soft), size))
            slots = (desc.slot_a, desc.slot_b)
            for v, value in enumerate(soft):
                target = depuncture(v, size, desc.pos, desc.scheme)
                if target is None:
                    continue
                block, word, field = target
                self.store.add(slots[block], word, field, value)

        # position 3 streams both blocks, also when passed empty
        if desc.pos == 3:
            for slot in (desc.slot_a, desc.slot_b):
                self.stream(desc, slot)

    def stream(self, desc, slot):
        self.beats.append((header_beat(desc, slot, self.carrier), 0))
        for word in range(WORDS):
            self.beats.append((self.store.word(slot, word), 1 if word == WORDS - 1 else 0))
        self.blocks += 1
