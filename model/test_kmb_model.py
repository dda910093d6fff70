# ----------------------------------------------------------------------------
# test_kmb_model.py: hand-worked cases for the kmb model
# ----------------------------------------------------------------------------

import unittest
from collections import Counter

from kmb_model import (VoxBeat, beat_count, beat_errors, beats_from_records,
                       check_tile_beats, classify, make_record, offset_code,
                       offset_of, pack_beats, run, run_tile, split_tiles)

R = make_record


def tile(*records, keep=None):
    return beats_from_records(list(records), keep)


class OffsetCode(unittest.TestCase):

    def test_code_table(self):
        self.assertEqual(offset_code(-1, -1, -1), 0)
        self.assertEqual(offset_code(0, 0, 0), 13)
        self.assertEqual(offset_code(1, 1, 1), 26)
        self.assertEqual(offset_code(0, 0, 1), 14)
        self.assertEqual(offset_code(1, 0, 0), 22)
        for code in range(27):
            self.assertEqual(offset_code(*offset_of(code)), code)


class Entries(unittest.TestCase):

    def test_pair_gives_both_directions(self):
        result = run_tile(tile(R(3, 5, 10), R(3, 5, 11)))
        self.assertEqual(result.entries, Counter({(0, 1, 14): 1, (1, 0, 12): 1}))

    def test_pair_across_bins_and_rows(self):
        # (3,5,10) and (4,6,9): d = (+1,+1,-1) one way, (-1,-1,+1) back
        result = run_tile(tile(R(3, 5, 10), R(4, 6, 9)))
        self.assertEqual(result.entries, Counter({(0, 1, 24): 1, (1, 0, 2): 1}))

    def test_no_center(self):
        result = run_tile(tile(R(3, 5, 10)))
        self.assertEqual(result.entries, Counter())
        full = [R(b, r, c) for b in (1, 2, 3) for r in (1, 2, 3) for c in (1, 2, 3)]
        result = run_tile(tile(*full))
        self.assertNotIn(13, {k for _, _, k in result.entries})
        # center voxel is index 13 and sees all 26 others
        self.assertEqual(sum(1 for p, _, _ in result.entries if p == 13), 26)
        self.assertEqual(sum(result.entries.values()), 2 * 158)

    def test_no_wrap_columns(self):
        # columns 0 and 4095 of one row, then of neighbor rows
        result = run_tile(tile(R(7, 2, 0), R(7, 2, 4095), R(7, 3, 0), R(7, 3, 4095)))
        self.assertEqual(result.entries, Counter({
            (0, 2, 16): 1, (2, 0, 10): 1, (1, 3, 16): 1, (3, 1, 10): 1}))

    def test_neighbors_at_column_top(self):
        result = run_tile(tile(R(7, 2, 4094), R(7, 2, 4095)))
        self.assertEqual(result.entries, Counter({(0, 1, 14): 1, (1, 0, 12): 1}))

    def test_no_wrap_rows(self):
        # rows 0 and 127 of one bin, and row 127 of bin 7 against row 0 of bin 8
        result = run_tile(tile(R(7, 0, 50), R(7, 127, 50)))
        self.assertEqual(result.entries, Counter())
        result = run_tile(tile(R(7, 127, 50), R(8, 0, 50)))
        self.assertEqual(result.entries, Counter())
        result = run_tile(tile(R(7, 126, 50), R(7, 127, 50)))
        self.assertEqual(result.entries, Counter({(0, 1, 16): 1, (1, 0, 10): 1}))

    def test_no_wrap_bins(self):
        result = run_tile(tile(R(0, 9, 50), R(255, 9, 50)))
        self.assertEqual(result.entries, Counter())
        result = run_tile(tile(R(254, 9, 50), R(255, 9, 50)))
        self.assertEqual(result.entries, Counter({(0, 1, 22): 1, (1, 0, 4): 1}))

    def test_bins_two_apart_do_not_meet(self):
        result = run_tile(tile(R(4, 9, 50), R(6, 9, 50)))
        self.assertEqual(result.entries, Counter())


class Indices(unittest.TestCase):

    def test_drop_mid_beat_keeps_index(self):
        # the duplicate in lane 1 still takes index 1
        beats = [VoxBeat(0xF, True, (R(1, 1, 1), R(1, 1, 1), R(1, 1, 2), R(1, 1, 3)))]
        result = run_tile(beats)
        self.assertEqual(result.causes, {1: "sort"})
        self.assertEqual(result.entries, Counter({
            (0, 2, 14): 1, (2, 0, 12): 1, (2, 3, 14): 1, (3, 2, 12): 1}))

    def test_keep_not_contiguous(self):
        beats = [VoxBeat(0b1010, False, (R(9, 9, 9), R(1, 1, 1), R(9, 9, 9), R(1, 1, 2))),
                 VoxBeat(0b0100, True, (0, 0, R(1, 1, 3), 0))]
        result = run_tile(beats)
        self.assertEqual(result.records, 3)
        self.assertEqual(result.voxels, [(0, R(1, 1, 1)), (1, R(1, 1, 2)), (2, R(1, 1, 3))])

    def test_empty_beats_and_empty_tile(self):
        empty = [VoxBeat(0, True, (1, 2, 3, 4))]
        result = run_tile(empty)
        self.assertEqual((result.records, result.voxels, result.entries), (0, [], Counter()))
        self.assertEqual(result.beats, 1)
        self.assertEqual(pack_beats([]), [1 << 246])

    def test_indices_restart_per_tile(self):
        stream = tile(R(1, 1, 1), R(1, 1, 2)) + [VoxBeat(0, True, (0, 0, 0, 0))] + \
            tile(R(2, 1, 5), R(2, 1, 6))
        results = run(split_tiles(stream))
        self.assertEqual(len(results), 3)
        self.assertEqual(results[1].entries, Counter())
        self.assertEqual(results[2].entries, Counter({(0, 1, 14): 1, (1, 0, 12): 1}))


class Drops(unittest.TestCase):

    def test_equal_key_dropped(self):
        # reserved bits do not make a key different
        result = classify([R(2, 3, 4), R(2, 3, 4, reserved=5), R(2, 3, 5)])
        self.assertEqual(result.causes, {1: "sort"})
        self.assertEqual(result.drops["sort"], 1)

    def test_out_of_order_compares_with_last_voxel(self):
        # index 2 is below index 1, index 3 is above index 1 but below index 2
        result = classify([R(2, 3, 4), R(2, 3, 9), R(2, 3, 6), R(2, 3, 7), R(2, 3, 10)])
        self.assertEqual(result.causes, {2: "sort", 3: "sort"})
        self.assertEqual([i for i, _ in result.voxels], [0, 1, 4])

    def test_first_record_never_sort_dropped(self):
        result = classify([R(0, 0, 0)])
        self.assertEqual(result.causes, {})

    def test_bin_overflow_at_slot_1024(self):
        records = [R(5, i // 64, i % 64 * 2) for i in range(1025)] + [R(6, 0, 0)]
        result = classify(records)
        self.assertEqual(result.causes, {1024: "bin_overflow"})
        self.assertEqual(result.voxels[-1], (1025, R(6, 0, 0)))

    def test_dropped_records_use_slots(self):
        # bin 5 opens at index 1; two sort drops inside it leave 1,022 voxels
        # at index 1024, and index 1025 (slot 1024) overflows all the same
        records = [R(4, 0, 0)] + [R(5, i // 64, i % 64 * 2) for i in range(1021)]
        records[500:500] = [R(5, 0, 0), R(5, 0, 0)]
        records += [R(5, 127, 0), R(5, 127, 1)]
        result = classify(records)
        self.assertEqual(result.causes, {500: "sort", 501: "sort", 1025: "bin_overflow"})
        self.assertEqual(sum(1 for _, key in result.voxels if key >> 19 == 5), 1022)

    def test_overflow_bin_then_new_bin(self):
        records = [R(5, i // 64, i % 64 * 2) for i in range(1030)] + [R(6, 0, 0), R(6, 0, 1)]
        result = classify(records)
        self.assertEqual(result.drops["bin_overflow"], 6)
        self.assertEqual(result.voxels[-2:], [(1030, R(6, 0, 0)), (1031, R(6, 0, 1))])

    def test_tile_overflow_at_65536(self):
        # 64 full bins, then index 65536 lands in a fresh bin and is still dropped
        records = [R(b, i // 32, i % 32 * 2) for b in range(64) for i in range(1024)]
        records += [R(64, 0, 0), R(0, 0, 0)]
        result = classify(records)
        self.assertEqual(result.causes, {65536: "tile_overflow", 65537: "tile_overflow"})
        self.assertEqual(len(result.voxels), 65536)

    def test_tile_overflow_index_65535_kept(self):
        records = [R(5, 0, 0)] + [R(0, 0, 0)] * 65534 + [R(6, 0, 0), R(6, 0, 1)]
        result = run_tile(tile(*records))
        self.assertEqual(result.drops, {"tile_overflow": 1, "sort": 65534, "bin_overflow": 0})
        self.assertEqual(result.entries, Counter({(0, 65535, 22): 1, (65535, 0, 4): 1}))

    def test_sticky_bits(self):
        result = classify([R(5, 0, 1), R(5, 0, 0)])
        self.assertEqual(result.sticky, 0b001)


class MapBeats(unittest.TestCase):

    def test_beat_count(self):
        self.assertEqual([beat_count(n) for n in (0, 1, 6, 7, 12, 13)], [1, 1, 1, 2, 2, 3])

    def test_pack_and_check(self):
        entries = [(i, i + 1, 14) for i in range(13)]
        words = pack_beats(entries)
        self.assertEqual(len(words), 3)
        self.assertEqual([w >> 240 & 0x7F for w in words], [0x3F, 0x3F, 0x41])
        self.assertEqual(check_tile_beats(words, Counter(entries)), [])

    def test_format_faults(self):
        good = pack_beats([(1, 2, 14)])[0]
        self.assertEqual(beat_errors(good), [])
        self.assertTrue(beat_errors(good | 1 << 247))
        self.assertTrue(beat_errors(good | 1 << 45))
        self.assertTrue(beat_errors(good & ~(1 << 240) | 1 << 241))
        self.assertTrue(beat_errors(good | 1 << 38))
        self.assertTrue(beat_errors(good & ~(1 << 246)))

    def test_multiset_faults(self):
        entries = [(1, 2, 14), (2, 1, 12)]
        words = pack_beats(entries)
        self.assertTrue(check_tile_beats(words, Counter(entries[:1])))
        self.assertTrue(check_tile_beats(pack_beats(entries[:1]), Counter(entries)))
        self.assertTrue(check_tile_beats(pack_beats(entries + entries[:1]), Counter(entries)))


if __name__ == "__main__":
    unittest.main()
