"""Combiner model tests."""

import pytest

import combiner
from combiner import Combiner, Descriptor, Store


def radio_block_targets(size, ps):
    """(block, mother position) of every data value of a radio block."""
    targets = []
    for pos in range(4):
        for v in range(size):
            target = combiner.depuncture(v, size, pos, ps)
            if target is not None:
                block, word, field = target
                targets.append((block, 10 * word + field))
    return targets


def test_descriptor_fields():
    assert Descriptor(tsc=7, mod=0, mcs=0, ps=0, slot_a=0, slot_b=0).encode() == 7
    assert Descriptor(tsc=0, mod=3, mcs=0, ps=0, slot_a=0, slot_b=0).encode() == 3 << 3
    assert Descriptor(tsc=0, mcs=15, ps=0, slot_a=0, slot_b=0).encode() == 15 << 5
    assert Descriptor(tsc=0, mcs=0, ps=3, slot_a=0, slot_b=0).encode() == 3 << 9
    assert Descriptor(mcs=0, ps=0, slot_a=43, slot_b=0).encode() == 43 << 11
    assert Descriptor(mcs=0, ps=0, slot_a=0, slot_b=43).encode() == 43 << 17
    assert Descriptor(mcs=0, ps=0, slot_a=0, slot_b=0, newblk=1).encode() == 1 << 23
    assert Descriptor(mcs=0, ps=0, slot_a=0, slot_b=0, pos=3).encode() == 3 << 24
    assert Descriptor(mcs=0, ps=0, slot_a=0, slot_b=0, num=15).encode() == 15 << 26
    word = Descriptor(5, 2, 9, 2, 40, 7, 1, 3, 11).encode()
    assert word >> 30 == 0
    assert Descriptor.decode(word) == Descriptor(5, 2, 9, 2, 40, 7, 1, 3, 11)


def test_scheme_zero_is_one():
    assert Descriptor(ps=0).scheme == 1
    assert Descriptor(ps=3).scheme == 3


def test_header_values_skipped():
    for v in range(42):
        assert combiner.depuncture(v, 348, 2, 1) is None
    for v in range(14):
        assert combiner.depuncture(v, 116, 1, 1) is None
    assert combiner.depuncture(42, 348, 0, 1) == (0, 0, 0)
    assert combiner.depuncture(43, 348, 0, 1) == (1, 0, 0)
    assert combiner.depuncture(44, 348, 0, 2) == (0, 0, 4)
    assert combiner.depuncture(347, 348, 3, 3) == (1, 183, 5)


@pytest.mark.parametrize("ps", [1, 2, 3])
def test_8psk_block_maps_to_distinct_positions(ps):
    targets = radio_block_targets(348, ps)
    assert len(targets) == 1224
    assert len(set(targets)) == 1224
    for block in (0, 1):
        positions = sorted(m for b, m in targets if b == block)
        assert positions == list(range(ps - 1, 1836, 3))


@pytest.mark.parametrize("ps", [1, 2, 3])
def test_gmsk_block_maps_to_distinct_positions(ps):
    targets = radio_block_targets(116, ps)
    assert len(targets) == 408
    assert len(set(targets)) == 408
    for block in (0, 1):
        positions = sorted(m for b, m in targets if b == block)
        assert positions == list(range(ps - 1, 612, 3))


def test_three_schemes_cover_mother_code():
    for block in (0, 1):
        covered = set()
        for ps in (1, 2, 3):
            covered |= {m for b, m in radio_block_targets(348, ps) if b == block}
        assert covered == set(range(1836))


def test_bank_mapping():
    assert combiner.bank_of(0, 0) == (0, 0)
    assert combiner.bank_of(1, 0) == (0, 23)
    assert combiner.bank_of(2, 13) == (5, 47)
    assert combiner.bank_of(43, 183) == (7, 1011)


def test_saturating_add():
    store = Store()
    store.add(3, 10, 9, 20)
    store.add(3, 10, 9, 20)
    assert store.fields[3][10][9] == 31
    store.add(3, 10, 9, -31)
    store.add(3, 10, 9, -31)
    store.add(3, 10, 9, -31)
    assert store.fields[3][10][9] == -31
    assert store.word(3, 10) == (0x21 << 54)


def test_word_packing():
    fields = [1, -1, 31, -31, 0, 0, 0, 0, 0, 5]
    word = combiner.pack_word(fields)
    assert word == 1 | 0x3F << 6 | 0x1F << 12 | 0x21 << 18 | 5 << 54
    assert word >> 60 == 0


def full_burst(value, size=348):
    return [value] * size


def test_stream_out_format():
    store = Store()
    comb = Combiner(1, store)
    desc = Descriptor(tsc=0, mcs=9, ps=2, slot_a=17, slot_b=4, newblk=1, pos=0)
    for pos in range(4):
        desc.pos = pos
        desc.newblk = 1 if pos == 0 else 0
        comb.burst(desc, full_burst(7))
        assert len(comb.beats) == (0 if pos < 3 else 370)
    headers = [beat for beat, _ in comb.beats[::185]]
    assert headers == [0xA << 60 | 9 << 48 | 17 << 40 | 1 << 36 | 2 << 32,
                       0xA << 60 | 9 << 48 | 4 << 40 | 1 << 36 | 2 << 32]
    lasts = [index for index, (_, last) in enumerate(comb.beats) if last]
    assert lasts == [184, 369]
    assert comb.blocks == 2

    # scheme 2 fills field 1, 4, 7, then 0, 3, ... of each word
    first_word = comb.beats[1][0]
    assert [(first_word >> (6 * f)) & 63 for f in range(10)] == [0, 7, 0, 0, 7, 0, 0, 7, 0, 0]
    # word 183 holds positions 1830 to 1835, so scheme 2 ends at field 4
    last_word = comb.beats[184][0]
    assert [(last_word >> (6 * f)) & 63 for f in range(10)] == [0, 7, 0, 0, 7, 0, 0, 0, 0, 0]


def test_new_block_clears_and_ir_adds():
    store = Store()
    comb = Combiner(0, store)
    for pos in range(4):
        comb.burst(Descriptor(ps=1, slot_a=2, slot_b=3, newblk=int(pos == 0), pos=pos),
                   full_burst(-5))
    for pos in range(4):
        comb.burst(Descriptor(ps=2, slot_a=2, slot_b=3, newblk=0, pos=pos), full_burst(9))
    combined = comb.beats[370 + 1][0]
    assert [(combined >> (6 * f)) & 63 for f in range(3)] == [64 - 5, 9, 0]

    # same slots as a new block: nothing of the old block survives
    for pos in range(4):
        comb.burst(Descriptor(ps=3, slot_a=2, slot_b=3, newblk=int(pos == 0), pos=pos),
                   full_burst(1, 116), is_8psk=False)
    fresh = comb.beats[740 + 1][0]
    assert [(fresh >> (6 * f)) & 63 for f in range(3)] == [0, 0, 1]
    assert comb.beats[740 + 1 + 100][0] == 0


def test_empty_descriptor_clears_and_streams():
    store = Store()
    store.add(6, 0, 0, 12)
    store.add(8, 5, 3, -4)
    comb = Combiner(0, store)
    comb.burst(Descriptor(ps=1, slot_a=6, slot_b=8, newblk=1, pos=0), None)
    assert store.fields[6][0][0] == 0 and store.fields[8][5][3] == 0
    comb.burst(Descriptor(ps=1, slot_a=6, slot_b=8, pos=1), full_burst(3))
    comb.burst(Descriptor(ps=1, slot_a=6, slot_b=8, pos=2), None)
    assert comb.beats == []
    comb.burst(Descriptor(ps=1, slot_a=6, slot_b=8, pos=3), None)
    assert comb.blocks == 2 and len(comb.beats) == 370


def test_same_slot_twice_adds_both_blocks():
    store = Store()
    comb = Combiner(0, store)
    comb.burst(Descriptor(ps=1, slot_a=9, slot_b=9, newblk=1, pos=0), full_burst(20))
    assert store.fields[9][0][0] == 31
    assert store.fields[9][0][3] == 31


def test_wrong_burst_size_is_refused():
    comb = Combiner(0, Store())
    with pytest.raises(ValueError):
        comb.burst(Descriptor(pos=0), full_burst(1, 116), is_8psk=True)
