"""Transaction-level reference model of the write-combining stash bridge."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass

# Sizes
OPEN_LINES = 48
TABLE_RESERVE = 4
STREAMS = 64
CORES = 64
EPOCHS = 4

LINE_BITS = 34
FULL_MASK = (1 << 64) - 1
SEQ_MASK = 0xFFFF
COUNT_MAX = 0xFFFF

# Header kinds
KIND_FULL = 0
KIND_MASK = 1
KIND_DATA = 2

_BYTE_BITS = tuple(
    sum(0xFF << (8 * bit) for bit in range(8) if byte >> bit & 1) for byte in range(256)
)


def bit_mask(be: int) -> int:
    """Expand 64 byte enables into a 512-bit mask."""
    if be == FULL_MASK:
        return (1 << 512) - 1
    mask = 0
    for lane in range(8):
        mask |= _BYTE_BITS[(be >> (8 * lane)) & 0xFF] << (64 * lane)
    return mask


def line_of(addr: int) -> int:
    return (addr >> 6) & ((1 << LINE_BITS) - 1)


class TimingDependent(Exception):
    """The outcome of this step depends on cycle timing in the RTL."""


@dataclass(frozen=True)
class Stash:
    """One line as it leaves on the link. seq is None where it is not known."""

    stream: int
    core: int
    line: int
    seq: int | None
    mask: int
    data: int

    @property
    def full(self) -> bool:
        return self.mask == FULL_MASK

    def header(self, kind: int) -> int:
        return (kind << 62) | (self.core << 56) | (self.stream << 50) | ((self.seq or 0) << 34) | self.line

    def flits(self) -> list[tuple[int, int]]:
        if self.full:
            return [(self.header(KIND_FULL), self.data)]
        return [(self.header(KIND_MASK), self.mask), (self.header(KIND_DATA), self.data)]


@dataclass(frozen=True)
class Completion:
    """One fab_fence_done pulse."""

    stream: int
    seq: int
    lines: int
    error: bool = False


@dataclass(frozen=True)
class Record:
    """Flush queue record. A marker carries only its stream and the fence flag."""

    stream: int
    fence: bool
    marker: bool = False
    core: int = 0
    line: int = 0
    mask: int = 0
    data: int = 0


@dataclass
class _Entry:
    """An open line. Bytes outside the mask stay zero, as the link sends them."""

    line: int
    stream: int
    epoch: int
    core: int
    order: int
    mask: int = 0
    data: int = 0
    detached: bool = False


class Bridge:
    """Both halves of the bridge at transaction level.

    The fabric half keeps the open lines and pushes records into the flush queue as lines
    close. The link half runs only when drain() is called, so a test decides how far the
    link lags behind the fabric. Order is exact within a stream and free across streams.
    """

    def __init__(self, strict: bool = False, open_limit: int = OPEN_LINES - TABLE_RESERVE):
        self.strict = strict
        self.open_limit = open_limit
        self.hazards: list[str] = []
        self.events: dict[int, list[Stash | Completion]] = {stream: [] for stream in range(STREAMS)}
        self.log: list[Stash | Completion] = []
        self.pushes: list[Record] = []
        self.seq = [0] * STREAMS
        self.count = [0] * STREAMS
        self._reset_fabric()

    def _reset_fabric(self) -> None:
        self.map = [(0, False)] * STREAMS
        self.entries: list[_Entry] = []
        self.queue: deque[Record] = deque()
        self.epoch = [0] * STREAMS
        self.written = [False] * STREAMS
        self.loss = [False] * STREAMS
        self.uncompleted = [0] * STREAMS
        self.counters = {"WRITES": 0, "LINES": 0, "FENCES": 0, "EVICTIONS": 0}
        self._allocations = 0
        self._closed_keys: set[tuple[int, int]] = set()

    # Hazards

    def _hazard(self, text: str) -> None:
        if self.strict:
            raise TimingDependent(text)
        self.hazards.append(text)

    # Map

    def set_map(self, stream: int, core: int, override: bool) -> None:
        self.map[stream] = (core & 0x3F, bool(override))

    def resolve_core(self, stream: int, core: int) -> int:
        map_core, override = self.map[stream]
        return map_core if override else core

    # Ingress

    def write(self, addr: int, be: int, data: int, stream: int, core: int, fence: bool = False) -> None:
        if not (0 <= stream < STREAMS and 0 <= core < CORES):
            raise ValueError(f"stream {stream} or core {core} out of range")
        if not (0 <= be <= FULL_MASK and 0 <= data < 1 << 512 and 0 <= addr < 1 << 40):
            raise ValueError("byte enables, data or address out of range")

        if be:
            self.counters["WRITES"] += 1
            self.written[stream] = True
            self._merge(line_of(addr), stream, self.resolve_core(stream, core), be, data, fence)
        if fence:
            self._fence(stream)

    def _merge(self, line: int, stream: int, core: int, be: int, data: int, fence: bool) -> None:
        key = (line, stream)
        if key in self._closed_keys:
            self._hazard(
                f"stream {stream} wrote line {line:#x} again in the epoch in which it closed; "
                "it merges while the line waits to be picked and opens a new line after that"
            )

        # A fence on the same write makes every line of the stream a candidate in the same
        # cycle, so lines that fill or detach here wait for the fence and leave oldest first.
        epoch = self.epoch[stream]
        entry = next(
            (e for e in self.entries if (e.line, e.stream, e.epoch) == (line, stream, epoch) and not e.detached), None
        )
        if entry is not None and entry.core != core:
            entry.detached = True
            if not fence:
                self._close(entry, "detached")
            entry = None

        if entry is None:
            entry = _Entry(line, stream, epoch, core, self._allocations)
            self._allocations += 1
            self.entries.append(entry)
            if len(self.entries) > self.open_limit:
                self._hazard(f"{len(self.entries)} open lines: evictions would close lines early")

        bits = bit_mask(be)
        entry.data = (entry.data & ~bits) | (data & bits)
        entry.mask |= be
        if entry.mask == FULL_MASK and not fence:
            self._close(entry, "full")

    def _fence(self, stream: int) -> None:
        self.counters["FENCES"] += 1
        older = [e for e in self.entries if e.stream == stream]
        for entry in older[:-1]:
            self._close(entry, "fenced")
        if older:
            self._close(older[-1], "fenced", fence=True)
        else:
            self._push(Record(stream, fence=True, marker=True))

        # The stream's entries of the old epoch are gone, so the hazard keys go too. This
        # also keeps a key from matching after the 2-bit epoch wraps.
        self._closed_keys = {key for key in self._closed_keys if key[1] != stream}
        self.epoch[stream] = (self.epoch[stream] + 1) % EPOCHS
        self.written[stream] = False
        self.uncompleted[stream] += 1

    # Closing

    def _close(self, entry: _Entry, reason: str, fence: bool = False) -> None:
        if reason in ("full", "detached"):
            for other in self.entries:
                if other.stream == entry.stream and other.order < entry.order:
                    self._hazard(
                        f"stream {entry.stream} line {entry.line:#x} closed ({reason}) while older "
                        f"line {other.line:#x} of the stream was still open; the older one may go first"
                    )
                    break
        if reason in ("full", "timeout", "evicted"):
            self._closed_keys.add((entry.line, entry.stream))

        self.entries.remove(entry)
        self.counters["LINES"] += 1
        self._push(Record(entry.stream, fence, False, entry.core, entry.line, entry.mask, entry.data))

    def _push(self, record: Record) -> None:
        self.queue.append(record)
        self.pushes.append(record)

    def expire(self, count: int | None = None) -> None:
        """Close the oldest open lines, as timeouts would after the fabric goes quiet."""
        for entry in list(self.entries)[:count]:
            self._close(entry, "timeout")

    def evict(self) -> None:
        """Close the oldest open line, as an eviction would."""
        if self.entries:
            self.counters["EVICTIONS"] += 1
            self._close(self.entries[0], "evicted")

    @property
    def open_lines(self) -> list[_Entry]:
        return list(self.entries)

    # Link side

    def drain(self) -> None:
        while self.queue:
            record = self.queue.popleft()
            stream = record.stream

            if not record.marker:
                seq = self.seq[stream]
                self.seq[stream] = (seq + 1) & SEQ_MASK
                self.count[stream] = min(self.count[stream] + 1, COUNT_MAX)
                self._emit(Stash(stream, record.core, record.line, seq, record.mask, record.data))

            if record.fence:
                self._complete(stream)

    def _complete(self, stream: int) -> None:
        error = self.loss[stream]
        self.loss[stream] = False
        self.uncompleted[stream] -= 1
        self._emit(Completion(stream, self.seq[stream], self.count[stream], error))
        self.count[stream] = 0

    def _emit(self, event: Stash | Completion) -> None:
        self.events[event.stream].append(event)
        self.log.append(event)

    # Resets

    def link_reset(self) -> list[Record]:
        """Link reset seen on both sides. Returns the lines that were dropped."""
        dropped = self._dropped()
        self.entries.clear()
        self.queue.clear()
        self._closed_keys.clear()

        for stream in range(STREAMS):
            self.loss[stream] |= self.written[stream]
            self.written[stream] = False
        for stream in range(STREAMS):
            for _ in range(self.uncompleted[stream]):
                self._emit(Completion(stream, 0, 0, True))
            self.uncompleted[stream] = 0

        self.seq = [0] * STREAMS
        self.count = [0] * STREAMS
        return dropped

    def fab_reset(self) -> list[Record]:
        """Fabric reset alone. The link side keeps its sequence numbers and counts."""
        dropped = self._dropped()
        self._reset_fabric()
        return dropped

    def reset(self) -> list[Record]:
        """Both resets together: everything restarts and no completion is given."""
        dropped = self._dropped()
        self._reset_fabric()
        self.seq = [0] * STREAMS
        self.count = [0] * STREAMS
        return dropped

    def _dropped(self) -> list[Record]:
        open_records = [Record(e.stream, False, False, e.core, e.line, e.mask, e.data) for e in self.entries]
        return open_records + [record for record in self.queue if not record.marker]


# Link monitor


def parse_flits(flits: list[tuple[int, int]]) -> list[Stash]:
    """Rebuild lines from link flits in link order, checking the partial-line format."""
    lines = []
    index = 0
    while index < len(flits):
        header, payload = flits[index]
        kind = header >> 62
        core = (header >> 56) & 0x3F
        stream = (header >> 50) & 0x3F
        seq = (header >> 34) & SEQ_MASK
        line = header & ((1 << LINE_BITS) - 1)

        if kind == KIND_FULL:
            lines.append(Stash(stream, core, line, seq, FULL_MASK, payload))
            index += 1
            continue
        if kind != KIND_MASK:
            raise ValueError(f"flit {index}: kind {kind} where a full line or mask flit must be")
        if payload >> 64:
            raise ValueError(f"flit {index}: mask flit has payload above bit 63")
        if payload == FULL_MASK:
            raise ValueError(f"flit {index}: mask flit with every byte valid")
        if index + 1 >= len(flits):
            raise ValueError(f"flit {index}: mask flit without its data flit")

        data_header, data = flits[index + 1]
        if data_header != (header & ~(3 << 62)) | (KIND_DATA << 62):
            raise ValueError(f"flit {index + 1}: data flit header does not match its mask flit")
        if data & ~bit_mask(payload):
            raise ValueError(f"flit {index + 1}: invalid bytes are not zero")
        lines.append(Stash(stream, core, line, seq, payload, data))
        index += 2
    return lines


# Comparison


def _differences(want: Stash | Completion, got: Stash | Completion) -> list[str]:
    if type(want) is not type(got):
        return [f"expected {type(want).__name__.lower()}, got {type(got).__name__.lower()}"]
    names = ["core", "line", "seq", "mask", "data"] if isinstance(want, Stash) else ["seq", "lines", "error"]
    found = []
    for name in names:
        expected, observed = getattr(want, name), getattr(got, name)
        if name == "seq" and isinstance(want, Stash) and (expected is None or observed is None):
            continue
        if expected != observed:
            found.append(f"{name} expected {expected:#x}, got {observed:#x}")
    return found


def compare(expected: list[Stash | Completion], observed: list[Stash | Completion]) -> list[str]:
    """Compare two event lists stream by stream, in order. Returns the mismatches."""
    problems = []
    streams = sorted({event.stream for event in expected} | {event.stream for event in observed})
    for stream in streams:
        wanted = [event for event in expected if event.stream == stream]
        seen = [event for event in observed if event.stream == stream]
        for index, (want, got) in enumerate(zip(wanted, seen)):
            found = _differences(want, got)
            if found:
                problems.append(f"stream {stream} event {index}: " + "; ".join(found))
                break
        if len(wanted) != len(seen):
            problems.append(f"stream {stream}: expected {len(wanted)} events, got {len(seen)}")
    return problems
