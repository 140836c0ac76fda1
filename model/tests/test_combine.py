# Combine and ownership tests

import pytest

from model.combine import (
    CAPACITY_LIMIT, FULL_MASK, LOG_DEPTH, Beat, CombineModel, Entry, Reason, Release, parity,
)
from model.mac import line_tag

KEY = 0x00112233445566778899AABBCCDDEEFF
PAGE = 0x12345678  # addr[51:12]
BASE = PAGE << 12
OTHER_PAGE = PAGE + 1
SAME_SET_PAGE = PAGE + 0x100


def beat(addr, **fields):
    fields.setdefault("domain", 3)
    return Beat(addr, **fields)


def data(value):
    return bytes([value] * 16)


def owned(*pages, domain=3, bitmap=0xFFFF):
    model = CombineModel(key=KEY)
    for way, page in enumerate(pages):
        entry, set_index = Entry.for_page(page, domain, bitmap)
        model.table_write(set_index, way, entry)
    return model


def full_line(model, addr, domain=3, value=0x11):
    for quarter in range(4):
        model.beat(beat(addr + 16 * quarter, data=data(value + quarter), domain=domain))


# Lines and egress

def test_full_line_leaves_with_two_beats():
    model = owned(PAGE)
    full_line(model, BASE + 0x40)
    lines = model.take_lines()
    assert len(lines) == 1
    line = lines[0]
    assert line.release is Release.FULL and line.mask == FULL_MASK
    expected = b"".join(data(0x11 + q) for q in range(4))
    beats = model.egress_beats(lines)
    tag = line_tag(KEY, expected, FULL_MASK, (BASE + 0x40) >> 6, 3)
    assert [b.addr for b in beats] == [BASE + 0x40, BASE + 0x60]
    assert [b.last for b in beats] == [False, True]
    assert beats[0].data == int.from_bytes(expected[:32], "little")
    assert beats[1].data == int.from_bytes(expected[32:], "little")
    assert all(b.mask == 0xFFFFFFFF and b.domain == 3 and b.tag == tag for b in beats)


def test_last_writer_wins_within_a_line():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=0x00FF, data=data(0xA1)))
    model.beat(beat(BASE, byte_en=0x0FF0, data=data(0xB2)))
    model.beat(beat(BASE, byte_en=0x0100, data=data(0xC3)))
    line = model.timeout()
    assert line.data[:16] == bytes([0xA1] * 4 + [0xB2] * 4 + [0xC3] + [0xB2] * 3 + [0] * 4)
    assert line.mask == 0x0FFF


def test_partial_line_mask_and_zeroing():
    model = owned(PAGE)
    model.beat(beat(BASE + 0x30, byte_en=0x8001, data=data(0x5A)))
    model.timeout()
    (high, low) = reversed(model.egress_beats())
    assert low.mask == 0 and low.data == 0
    assert high.mask == 0x80010000
    assert high.data == (0x5A << (8 * 16)) | (0x5A << (8 * 31))
    assert high.tag == line_tag(KEY, bytes(48) + bytes([0x5A] + [0] * 14 + [0x5A]), 0x8001 << 48, BASE >> 6, 3)


def test_unwritten_bytes_never_leave():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=0x0001, data=data(0xFF)))
    line = model.timeout()
    assert line.data == bytes([0xFF]) + bytes(63)


def test_empty_enable_opens_no_line():
    model = owned(PAGE)
    assert model.beat(beat(BASE, byte_en=0)) is Reason.PASS
    assert model.timeout() is None
    assert model.counters["beats"] == 1


def test_closed_line_is_not_joined():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=0x000F, data=data(1)))
    model.timeout()
    model.beat(beat(BASE, byte_en=0x00F0, data=data(2)))
    model.timeout()
    first, second = model.take_lines()
    assert (first.mask, second.mask) == (0x000F, 0x00F0)


def test_beat_in_flight_at_the_close_joins_the_closed_line():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=0x000F, data=data(1)))
    model.timeout()
    model.beat(beat(BASE, byte_en=0x00F0, data=data(2)), joins_closed=True)
    model.beat(beat(BASE, byte_en=0x0F00, data=data(3)))
    model.timeout()
    first, second = model.take_lines()
    assert first.mask == 0x00FF and second.mask == 0x0F00


def test_rewrite_behind_a_full_line_joins_it():
    # Five back-to-back beats to one line: the fifth is in S3 when S4 releases the full line
    model = owned(PAGE)
    full_line(model, BASE)
    model.beat(beat(BASE, byte_en=0x0003, data=data(0xEE)), joins_closed=True)
    lines = model.take_lines()
    assert len(lines) == 1 and lines[0].release is Release.FULL
    assert lines[0].data[:3] == bytes([0xEE, 0xEE, 0x11])


def test_join_needs_a_closed_line():
    model = owned(PAGE)
    with pytest.raises(AssertionError):
        model.beat(beat(BASE), joins_closed=True)


def test_egress_in_release_order():
    model = owned(PAGE)
    model.beat(beat(BASE + 0x80, byte_en=1))
    model.beat(beat(BASE + 0x00, byte_en=1))
    full_line(model, BASE + 0x40)
    model.timeout()
    model.timeout()
    lines = model.take_lines()
    assert [line.addr for line in lines] == [BASE + 0x40, BASE + 0x80, BASE]
    assert [line.release for line in lines] == [Release.FULL, Release.TIMEOUT, Release.TIMEOUT]


def test_capacity_releases_the_oldest():
    model = owned(PAGE, OTHER_PAGE)
    for index in range(CAPACITY_LIMIT):
        model.beat(beat(BASE + 64 * index, byte_en=1))
    lines = model.take_lines()
    assert len(lines) == 1 and lines[0].addr == BASE and lines[0].release is Release.CAPACITY
    assert len(model.open) == CAPACITY_LIMIT - 1


def test_key_is_taken_at_release():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=1))
    model.timeout()
    model.load_key(KEY ^ 1)
    model.beat(beat(BASE + 64, byte_en=1))
    model.timeout()
    first, second = model.take_lines()
    assert first.key == KEY and second.key == KEY ^ 1


# Fences

def test_fence_releases_every_open_line_oldest_first():
    model = owned(PAGE)
    model.beat(beat(BASE + 0x40, byte_en=1, data=data(1)))
    model.beat(beat(BASE + 0x00, byte_en=1, data=data(2)))
    model.beat(beat(0, fence=True, domain=7, byte_en=0xFFFF))
    model.beat(beat(BASE + 0x40, byte_en=2, data=data(3)))
    model.timeout()
    lines = model.take_lines()
    assert [(line.addr, line.release) for line in lines] == [
        (BASE + 0x40, Release.FENCE), (BASE, Release.FENCE), (BASE + 0x40, Release.TIMEOUT)]
    assert lines[0].mask == 1 and lines[2].mask == 2


def test_fence_is_never_checked_or_counted():
    model = CombineModel()
    assert model.beat(beat(0x7, fence=True)) is Reason.PASS
    assert model.counters["beats"] == 0 and not model.log


# Verdicts

def test_drop_reasons():
    model = owned(PAGE, bitmap=0xFFFF ^ (1 << 5))
    assert model.beat(beat(BASE + 8)) is Reason.MALFORMED
    assert model.beat(beat(BASE), revoked=True) is Reason.REVOKED
    assert model.beat(beat(BASE + (1 << 12))) is Reason.MISS
    assert model.beat(beat(BASE, domain=4)) is Reason.DOMAIN
    assert model.beat(beat(BASE + 0x500)) is Reason.SUBPAGE
    assert model.beat(beat(BASE + 0x400)) is Reason.PASS
    model.parity_invert = True
    entry, set_index = Entry.for_page(SAME_SET_PAGE, 3)
    model.table_write(set_index, 1, entry)
    assert model.beat(beat(BASE)) is Reason.PARITY
    counts = {name: model.counters[name] for name in ("malformed", "revoked", "parity", "miss", "domain", "subpage")}
    assert counts == dict.fromkeys(counts, 1)
    assert model.counters["beats"] == 7


def test_drop_reason_priority():
    model = owned(PAGE, bitmap=0)
    entry, set_index = Entry.for_page(SAME_SET_PAGE, 3)
    model.parity_invert = True
    model.table_write(set_index, 1, entry)

    # Malformed, revoked and parity apply, then parity hides miss, domain and subpage
    assert model.check(beat(BASE + 0x104, domain=9), revoked=True) is Reason.MALFORMED
    assert model.check(beat(BASE + 0x100, domain=9), revoked=True) is Reason.REVOKED
    assert model.check(beat(BASE + 0x100, domain=9)) is Reason.PARITY
    assert model.check(beat((PAGE + 0x200) << 12)) is Reason.PARITY

    # With good parity, miss and then domain before subpage
    model.parity_invert = False
    model.table_write(set_index, 1, entry)
    assert model.check(beat((PAGE + 0x200) << 12)) is Reason.MISS
    assert model.check(beat(BASE + 0x100, domain=9)) is Reason.DOMAIN
    assert model.check(beat(BASE + 0x100)) is Reason.SUBPAGE


def test_way_zero_wins():
    model = CombineModel()
    entry, set_index = Entry.for_page(PAGE, 1)
    model.table_write(set_index, 0, entry)
    model.table_write(set_index, 1, Entry(entry.tag, 2, 0xFFFF))
    assert model.check(beat(BASE, domain=1)) is Reason.PASS
    assert model.check(beat(BASE, domain=2)) is Reason.DOMAIN


def test_entry_encoding_and_parity():
    entry = Entry(tag=0x89ABCDEF, domain=0x5A, bitmap=0x8001)
    word = entry.encode()
    assert word & 0xFFFFFFFF == 0x89ABCDEF
    assert (word >> 32) & 0xFF == 0x5A
    assert (word >> 40) & 0xFFFF == 0x8001
    assert (word >> 56) & 1 == 1
    assert (word >> 57) & 0x3F == 0
    assert parity(word) == 0 and parity(entry.encode(parity_invert=True)) == 1
    assert Entry.decode(word) == entry
    assert parity(0) == 0


def test_reserved_bits_and_written_parity_are_ignored():
    model = CombineModel()
    word = Entry(PAGE >> 8, 3, 0xFFFF).encode() | 0x3F << 57
    model.table_write(PAGE & 0xFF, 0, word ^ 1 << 63)
    stored = model.table_read(PAGE & 0xFF, 0)
    assert (stored >> 57) & 0x3F == 0 and parity(stored) == 0
    assert model.check(beat(BASE, domain=3)) is Reason.PASS


def test_drop_log_and_overflow():
    model = CombineModel()
    for index in range(LOG_DEPTH + 2):
        model.beat(beat(BASE + 16 * index, domain=2, req_id=index))
    assert len(model.log) == LOG_DEPTH and model.log_overflow
    head = model.log_pop()
    assert (head.reason, head.domain, head.req_id, head.addr) == (Reason.MISS, 2, 0, BASE >> 4)
    assert model.counters["miss"] == LOG_DEPTH + 2
    while model.log_pop():
        pass
    assert model.log_overflow


# Commands

def test_revocation_flushes_the_page_only():
    model = owned(PAGE, OTHER_PAGE)
    model.beat(beat(BASE, byte_en=1))
    model.beat(beat(OTHER_PAGE << 12, byte_en=1))
    model.beat(beat(BASE + 0x40, byte_en=1))
    model.revoke(PAGE)
    lines = model.take_lines()
    assert [(line.addr, line.release) for line in lines] == [(BASE, Release.FLUSH), (BASE + 0x40, Release.FLUSH)]
    assert model.beat(beat(BASE)) is Reason.MISS
    assert model.beat(beat(BASE), revoked=True) is Reason.REVOKED
    assert model.beat(beat(OTHER_PAGE << 12, byte_en=2)) is Reason.PASS
    assert model.timeout().mask == 3


def test_revocation_clears_every_matching_way():
    model = CombineModel()
    entry, set_index = Entry.for_page(PAGE, 3)
    model.table_write(set_index, 0, entry)
    model.table_write(set_index, 1, Entry(entry.tag, 4, 0xFFFF))
    model.revoke(PAGE)
    assert model.table_read(set_index, 0) == 0 and model.table_read(set_index, 1) == 0


def test_table_write_with_a_new_domain_releases_the_open_line():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=0x000F, data=data(1), domain=3))
    entry, set_index = Entry.for_page(PAGE, 4)
    model.table_write(set_index, 0, entry)
    model.beat(beat(BASE, byte_en=0x00F0, data=data(2), domain=4))
    model.timeout()
    first, second = model.take_lines()
    assert (first.domain, first.mask, first.release) == (3, 0x000F, Release.FLUSH)
    assert (second.domain, second.mask) == (4, 0x00F0)


def test_table_write_flushes_the_old_page_of_the_way():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=1))
    entry, set_index = Entry.for_page(PAGE + 0x100, 3)
    assert set_index == PAGE & 0xFF
    model.table_write(set_index, 0, entry)
    assert [line.release for line in model.take_lines()] == [Release.FLUSH]
    assert model.check(beat(BASE)) is Reason.MISS


def test_core_reset_clears_everything():
    model = owned(PAGE)
    model.beat(beat(BASE, byte_en=1))
    model.beat(beat(BASE + 8))
    model.core_reset()
    assert not model.open and not model.released and not model.log and model.key == 0
    assert model.counters["beats"] == 0
    assert model.check(beat(BASE, domain=3)) is Reason.MISS
