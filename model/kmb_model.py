# ----------------------------------------------------------------------------
# kmb_model.py: reference model of the kmb kernel map
# ----------------------------------------------------------------------------
"""Reference model of the kmb kernel map, its drop rules and map beats."""

from __future__ import annotations

from collections import Counter, deque
from dataclasses import dataclass, field
from typing import Iterable

KEY_MASK = (1 << 27) - 1
TILE_LIMIT = 65536
BIN_SLOTS = 1024
ENTRIES_PER_BEAT = 6
CENTER_CODE = 13

MASK_LSB = 240
LAST_BIT = 246
ENTRY_BITS = 40

CAUSES = ("tile_overflow", "sort", "bin_overflow")
STICKY_BIT = {"sort": 0, "bin_overflow": 1, "tile_overflow": 2}


# ----------------------------------------------------------------------------
# Records and entries
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class VoxBeat:
    keep: int
    last: bool
    records: tuple[int, int, int, int]

    def taken(self) -> list[int]:
        return [self.records[i] for i in range(4) if self.keep >> i & 1]


def make_record(bin_: int, row: int, col: int, reserved: int = 0) -> int:
    assert 0 <= bin_ < 256 and 0 <= row < 128 and 0 <= col < 4096
    return reserved << 27 | bin_ << 19 | row << 12 | col


def key_of(record: int) -> int:
    return record & KEY_MASK


def fields_of(key: int) -> tuple[int, int, int]:
    return key >> 19 & 0xFF, key >> 12 & 0x7F, key & 0xFFF


def offset_code(db: int, dr: int, dc: int) -> int:
    return 9 * (db + 1) + 3 * (dr + 1) + (dc + 1)


def offset_of(code: int) -> tuple[int, int, int]:
    return code // 9 - 1, code // 3 % 3 - 1, code % 3 - 1


OFFSETS = [(db, dr, dc)
           for db in (-1, 0, 1) for dr in (-1, 0, 1) for dc in (-1, 0, 1)
           if (db, dr, dc) != (0, 0, 0)]


def pack_entry(p: int, q: int, k: int) -> int:
    return k << 32 | q << 16 | p


def unpack_entry(word: int) -> tuple[int, int, int]:
    return word & 0xFFFF, word >> 16 & 0xFFFF, word >> 32 & 0x1F


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

@dataclass
class TileResult:
    records: int = 0
    voxels: list[tuple[int, int]] = field(default_factory=list)
    causes: dict[int, str] = field(default_factory=dict)
    drops: dict[str, int] = field(default_factory=lambda: dict.fromkeys(CAUSES, 0))
    entries: Counter = field(default_factory=Counter)

    @property
    def drop_total(self) -> int:
        return sum(self.drops.values())

    @property
    def sticky(self) -> int:
        bits = 0
        for cause, count in self.drops.items():
            if count:
                bits |= 1 << STICKY_BIT[cause]
        return bits

    @property
    def beats(self) -> int:
        return beat_count(sum(self.entries.values()))


def split_tiles(beats: Iterable[VoxBeat]) -> list[list[VoxBeat]]:
    """Cut a voxel stream into tiles at the beats with last set."""
    tiles, current = [], []
    for beat in beats:
        current.append(beat)
        if beat.last:
            tiles.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a tile")
    return tiles


def classify(records: list[int]) -> TileResult:
    """Apply the drop rules in arrival order and list the voxels."""
    result = TileResult(records=len(records))
    last_key = None
    open_bin = None
    bin_start = 0
    for index, record in enumerate(records):
        key = key_of(record)
        bin_ = key >> 19
        if index >= TILE_LIMIT:
            cause = "tile_overflow"
        elif last_key is not None and key <= last_key:
            cause = "sort"
        elif bin_ == open_bin and index - bin_start >= BIN_SLOTS:
            cause = "bin_overflow"
        else:
            cause = None

        if cause:
            result.causes[index] = cause
            result.drops[cause] += 1
            continue

        if bin_ != open_bin:
            open_bin, bin_start = bin_, index
        last_key = key
        result.voxels.append((index, key))
    return result


def kernel_map(voxels: list[tuple[int, int]]) -> Counter:
    """Entries (p, q, k) of every voxel pair at a non-center offset."""
    index_of = {key: index for index, key in voxels}
    entries = Counter()
    for p, key in voxels:
        bin_, row, col = fields_of(key)
        for db, dr, dc in OFFSETS:
            b, r, c = bin_ + db, row + dr, col + dc
            if not (0 <= b < 256 and 0 <= r < 128 and 0 <= c < 4096):
                continue
            q = index_of.get(b << 19 | r << 12 | c)
            if q is not None:
                entries[(p, q, offset_code(db, dr, dc))] += 1
    return entries


def run_tile(beats: list[VoxBeat]) -> TileResult:
    records = [record for beat in beats for record in beat.taken()]
    result = classify(records)
    result.entries = kernel_map(result.voxels)
    return result


def run(tiles: list[list[VoxBeat]]) -> list[TileResult]:
    return [run_tile(tile) for tile in tiles]


# ----------------------------------------------------------------------------
# Map beats
# ----------------------------------------------------------------------------

def beat_count(entries: int) -> int:
    return max(1, -(-entries // ENTRIES_PER_BEAT))


def pack_beats(entries: list[tuple[int, int, int]]) -> list[int]:
    """Pack a tile's entries in the given order into map beats."""
    words = []
    for start in range(0, max(len(entries), 1), ENTRIES_PER_BEAT):
        chunk = entries[start:start + ENTRIES_PER_BEAT]
        word = 0
        for slot, entry in enumerate(chunk):
            word |= pack_entry(*entry) << (ENTRY_BITS * slot)
        word |= ((1 << len(chunk)) - 1) << MASK_LSB
        words.append(word)
    words[-1] |= 1 << LAST_BIT
    return words


def beat_errors(word: int, is_last_expected: bool | None = None) -> list[str]:
    """Format faults of one map beat."""
    errors = []
    mask = word >> MASK_LSB & 0x3F
    last = word >> LAST_BIT & 1
    if word >> (LAST_BIT + 1):
        errors.append("bits above the last flag are set")
    if mask & (mask + 1):
        errors.append(f"valid mask {mask:06b} is not contiguous from entry 0")
    count = bin(mask).count("1")
    if not last and count != ENTRIES_PER_BEAT:
        errors.append(f"beat without last flag carries {count} entries")
    for slot in range(ENTRIES_PER_BEAT):
        entry = word >> (ENTRY_BITS * slot) & ((1 << ENTRY_BITS) - 1)
        if not mask >> slot & 1 and entry:
            errors.append(f"invalid slot {slot} is not zero")
        if mask >> slot & 1 and entry >> 37:
            errors.append(f"entry {slot} has bits 39:37 set")
    if is_last_expected is not None and bool(last) != is_last_expected:
        errors.append("last flag misplaced")
    return errors


def unpack_beat(word: int) -> tuple[list[tuple[int, int, int]], bool]:
    mask = word >> MASK_LSB & 0x3F
    entries = [unpack_entry(word >> (ENTRY_BITS * slot))
               for slot in range(ENTRIES_PER_BEAT) if mask >> slot & 1]
    return entries, bool(word >> LAST_BIT & 1)


def check_tile_beats(words: list[int], expected: Counter) -> list[str]:
    """Compare one tile's map beats with its expected entry multiset."""
    errors = []
    got = Counter()
    for number, word in enumerate(words):
        is_last = number == len(words) - 1
        errors += [f"beat {number}: {text}" for text in beat_errors(word, is_last)]
        entries, _ = unpack_beat(word)
        got.update(entries)
    for entry, count in got.items():
        if count > 1:
            errors.append(f"entry {entry} received {count} times")
    for entry in got.keys() - expected.keys():
        errors.append(f"extra entry {entry}")
    for entry in expected.keys() - got.keys():
        errors.append(f"missing entry {entry}")
    return errors


# ----------------------------------------------------------------------------
# Beat building
# ----------------------------------------------------------------------------

def beats_from_records(records: list[int], keep_pattern: Iterable[int] | None = None,
                       last: bool = True) -> list[VoxBeat]:
    """Pack records into beats, with keep values taken from keep_pattern."""
    beats = []
    pending = deque(records)
    patterns = iter(keep_pattern) if keep_pattern is not None else None
    while pending or not beats:
        keep = next(patterns) if patterns is not None else 0xF
        slots = [0, 0, 0, 0]
        for lane in range(4):
            if keep >> lane & 1:
                if pending:
                    slots[lane] = pending.popleft()
                else:
                    keep &= ~(1 << lane)
        beats.append(VoxBeat(keep, False, tuple(slots)))
    if last:
        beats[-1] = VoxBeat(beats[-1].keep, True, beats[-1].records)
    return beats
