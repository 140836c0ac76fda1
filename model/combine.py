# Ownership check and combine buffer

from dataclasses import dataclass, field
from enum import Enum, IntEnum

from .mac import line_tag

LINE_BYTES = 64
BEAT_BYTES = 16
LINES = 32
CAPACITY_LIMIT = 30
SETS = 256
WAYS = 2
LOG_DEPTH = 8
FULL_MASK = (1 << LINE_BYTES) - 1


class Reason(IntEnum):
    PASS = 0
    MALFORMED = 1
    REVOKED = 2
    PARITY = 3
    MISS = 4
    DOMAIN = 5
    SUBPAGE = 6


class Release(Enum):
    FULL = "full"
    FLUSH = "flush"
    FENCE = "fence"
    CAPACITY = "capacity"
    TIMEOUT = "timeout"


def page_of(addr):
    return addr >> 12


def parity(word):
    return bin(word).count("1") & 1


@dataclass(frozen=True)
class Entry:
    tag: int
    domain: int
    bitmap: int
    valid: bool = True

    def encode(self, parity_invert=False):
        word = (self.tag & 0xFFFFFFFF) | (self.domain & 0xFF) << 32 | (self.bitmap & 0xFFFF) << 40
        word |= int(self.valid) << 56
        return word | (parity(word) ^ int(parity_invert)) << 63

    @staticmethod
    def decode(word):
        return Entry(word & 0xFFFFFFFF, (word >> 32) & 0xFF, (word >> 40) & 0xFFFF, bool((word >> 56) & 1))

    @staticmethod
    def for_page(page, domain, bitmap=0xFFFF):
        return Entry(page >> 8, domain, bitmap), page & 0xFF


@dataclass(frozen=True)
class Beat:
    addr: int
    byte_en: int = 0xFFFF
    data: bytes = bytes(BEAT_BYTES)
    domain: int = 0
    fence: bool = False
    req_id: int = 0

    def __post_init__(self):
        data = self.data
        if isinstance(data, int):
            data = data.to_bytes(BEAT_BYTES, "little")
        if len(data) != BEAT_BYTES:
            raise ValueError("a beat carries 16 bytes")
        object.__setattr__(self, "data", bytes(data))


@dataclass
class Line:
    line_addr: int
    domain: int
    raw: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
    mask: int = 0
    release: Release = None
    key: int = 0

    @property
    def addr(self):
        return self.line_addr << 6

    @property
    def page(self):
        return self.line_addr >> 6

    @property
    def data(self):
        return bytes(byte if (self.mask >> i) & 1 else 0 for i, byte in enumerate(self.raw))

    @property
    def tag(self):
        return line_tag(self.key, self.data, self.mask, self.line_addr, self.domain)

    def write(self, beat):
        base = beat.addr & 0x30
        for j in range(BEAT_BYTES):
            if (beat.byte_en >> j) & 1:
                self.raw[base + j] = beat.data[j]
        self.mask |= (beat.byte_en & 0xFFFF) << base


@dataclass(frozen=True)
class EgressBeat:
    data: int
    mask: int
    addr: int
    domain: int
    tag: int
    last: bool


@dataclass(frozen=True)
class Drop:
    reason: Reason
    domain: int
    req_id: int
    addr: int


class OwnershipTable:
    def __init__(self):
        self.words = [[0] * SETS for _ in range(WAYS)]

    def read(self, set_index, way):
        return self.words[way][set_index]

    def write(self, set_index, way, word):
        self.words[way][set_index] = word & ((1 << 64) - 1)

    def verdict(self, addr, domain):
        set_index = (addr >> 12) & 0xFF
        tag = addr >> 20
        words = [self.words[way][set_index] for way in range(WAYS)]
        if any(parity(word) for word in words):
            return Reason.PARITY
        for word in words:
            entry = Entry.decode(word)
            if entry.valid and entry.tag == tag:
                if entry.domain != domain:
                    return Reason.DOMAIN
                if not (entry.bitmap >> ((addr >> 8) & 0xF)) & 1:
                    return Reason.SUBPAGE
                return Reason.PASS
        return Reason.MISS


class CombineModel:
    """Transaction-level reference of what leaves the block.

    Every call is one event in acceptance order. Full and capacity releases
    follow from the beats; timeouts are given by the caller. The caller marks
    a beat that the pipeline was still carrying when an event acted on it.
    """

    def __init__(self, key=0, auto_capacity=True):
        self.auto_capacity = auto_capacity
        self.parity_invert = False
        self.core_reset()
        self.key = key

    # Reset

    def core_reset(self):
        self.table = OwnershipTable()
        self.open = []
        self.released = []
        self.key = 0
        self.log = []
        self.log_overflow = False
        self.counters = {"beats": 0, "lines_out": 0}
        self.counters.update({reason.name.lower(): 0 for reason in Reason if reason})

    # Ingress

    def beat(self, beat, joins_closed=False, revoked=False):
        """Accept one beat and return its verdict.

        joins_closed: the beat held a hit on the last line of its address that
        was closed since its lookup (it sat in S0 to S3 at the close), so it
        writes that closed line.
        revoked: the beat read the old entry of a page that a revocation or
        table write then cleared (S1 or S2 at the clear, or checked while the
        command ran).
        """
        if beat.fence:
            self.fence()
            return Reason.PASS
        self.counters["beats"] += 1

        reason = self.check(beat, revoked)
        if reason:
            self._drop(beat, reason)
            return reason
        if beat.byte_en & 0xFFFF == 0:
            return Reason.PASS

        if joins_closed:
            line = self._closed_line(beat.addr >> 6)
        else:
            line = self._open_line(beat.addr >> 6)
            if line is None:
                line = Line(beat.addr >> 6, beat.domain)
                self.open.append(line)
        if line.domain != beat.domain:
            raise AssertionError("line would carry bytes of two domains")
        line.write(beat)

        if line.mask == FULL_MASK and line.release is None:
            self._close(line, Release.FULL)
        while self.auto_capacity and len(self.open) >= CAPACITY_LIMIT:
            self._close(self.open[0], Release.CAPACITY)
        return Reason.PASS

    def check(self, beat, revoked=False):
        if beat.addr & 0xF:
            return Reason.MALFORMED
        if revoked:
            return Reason.REVOKED
        return self.table.verdict(beat.addr, beat.domain)

    def _drop(self, beat, reason):
        self.counters[reason.name.lower()] += 1
        if len(self.log) < LOG_DEPTH:
            self.log.append(Drop(reason, beat.domain, beat.req_id, beat.addr >> 4))
        else:
            self.log_overflow = True

    def _open_line(self, line_addr):
        for line in self.open:
            if line.line_addr == line_addr:
                return line
        return None

    def _closed_line(self, line_addr):
        for line in reversed(self.released):
            if line.line_addr == line_addr:
                return line
        raise AssertionError("no closed line of this address is waiting to leave")

    # Releases

    def _close(self, line, release):
        self.open.remove(line)
        line.release = release
        line.key = self.key
        self.released.append(line)
        self.counters["lines_out"] += 1

    def fence(self):
        while self.open:
            self._close(self.open[0], Release.FENCE)

    def timeout(self):
        """Release the oldest open line, as its age passed TIMEOUT."""
        if not self.open:
            return None
        line = self.open[0]
        self._close(line, Release.TIMEOUT)
        return line

    def capacity(self):
        if not self.open:
            return None
        line = self.open[0]
        self._close(line, Release.CAPACITY)
        return line

    def _flush(self, pages):
        for line in list(self.open):
            if line.page in pages:
                self._close(line, Release.FLUSH)

    # Commands

    def table_write(self, set_index, way, entry):
        word = entry.encode(self.parity_invert) if isinstance(entry, Entry) else entry
        old = self.table.read(set_index, way)
        pages = set()
        if (old >> 56) & 1:
            pages.add((old & 0xFFFFFFFF) << 8 | set_index)
        if (word >> 56) & 1:
            pages.add((word & 0xFFFFFFFF) << 8 | set_index)
        self.table.write(set_index, way, 0)
        self._flush(pages)
        if not isinstance(entry, Entry):
            word = Entry.decode(word).encode(self.parity_invert)
        self.table.write(set_index, way, word)

    def table_read(self, set_index, way):
        return self.table.read(set_index, way)

    def revoke(self, page):
        set_index = page & 0xFF
        for way in range(WAYS):
            entry = Entry.decode(self.table.read(set_index, way))
            if entry.valid and entry.tag == page >> 8:
                self.table.write(set_index, way, 0)
        self._flush({page})

    def log_pop(self):
        return self.log.pop(0) if self.log else None

    def load_key(self, key):
        self.key = key & ((1 << 128) - 1)

    # Egress

    def take_lines(self):
        """Lines in release order, removed from the model as they leave."""
        lines, self.released = self.released, []
        return lines

    def egress_beats(self, lines=None):
        lines = self.take_lines() if lines is None else lines
        beats = []
        for line in lines:
            data = line.data
            tag = line.tag
            for half in range(2):
                chunk = data[32 * half:32 * half + 32]
                beats.append(EgressBeat(
                    data=int.from_bytes(chunk, "little"),
                    mask=(line.mask >> (32 * half)) & 0xFFFFFFFF,
                    addr=line.addr | (half << 5),
                    domain=line.domain,
                    tag=tag,
                    last=bool(half),
                ))
        return beats
