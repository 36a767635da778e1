#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py: hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rpe_model import (Beat, EgressBeat, LaneConfig, DeliveryError, StreamMismatch, ROW_CLIPPED,
                       ROW_LIMIT, ST_BAD_LANE, ST_MISMATCH, ST_OVERFLOW, column_entries, merge_batch,
                       compact, egress_beats, run_model, check_delivery, compare_streams, make_table,
                       zero_config)

PAD = (0xFFFFFFFF, 0)


def column_beats(lane, column, runs, port=0):
    # one beat per five runs, tlast on the final beat
    beats = []
    for first in range(0, max(len(runs), 1), 5):
        slots = list(runs[first:first + 5])
        slots += [PAD] * (5 - len(slots))
        beats.append(Beat(lane, column, slots, port=port))
    beats[-1].last = True
    return beats


def lane_beats(lane, columns):
    return [beat for column, runs in enumerate(columns) for beat in column_beats(lane, column, runs)]


# Example batch worked by hand:
#   column 0  (10, 3) (20, 2)   end rows 2, 4
#   column 1  (5, 5)            end row  4
#   column 2  (7, 1) (8, 4)     end rows 0, 4
#   column 3  (1, 5)            end row  4
EXAMPLE = [[(10, 3), (20, 2)], [(5, 5)], [(7, 1), (8, 4)], [(1, 5)]]

# In range: every column 0..15 except column 2 (0..7). Index 15 and 11 give
# filter 1 branch 2, index 10 gives filter 0 branch 1.
EXAMPLE_CONFIG = LaneConfig([0, 0, 0, 0], [15, 15, 7, 15],
                            make_table(lambda i: {15: (1, 2), 11: (1, 2), 10: (0, 1)}.get(i, (0, 3))))


class UnpackerTest(unittest.TestCase):

    def test_end_rows(self):
        entries, total, overflow = column_entries([(10, 3), (99, 0), (20, 2)])
        self.assertEqual(entries, [(10, 2), (20, 4)])
        self.assertEqual(total, 5)
        self.assertFalse(overflow)

    def test_clipped_run(self):
        runs = [(1, 1000)] + [(2, 0xFFFF)] * 65536 + [(3, 0xFFFF), (4, 5)]
        entries, total, overflow = column_entries(runs)
        self.assertTrue(overflow)
        self.assertEqual(total, ROW_LIMIT)
        self.assertEqual(len(entries), 65538)
        self.assertEqual(entries[-2], (2, 1000 + 65536 * 0xFFFF - 1))
        self.assertEqual(entries[-1], (3, ROW_CLIPPED))

    def test_total_reaches_limit_exactly(self):
        # 65,537 runs of 65,535 rows end at row 2^32 - 2 without overflow
        entries, total, overflow = column_entries([(5, 0xFFFF)] * 65537)
        self.assertFalse(overflow)
        self.assertEqual(entries[-1], (5, ROW_CLIPPED))
        entries, total, overflow = column_entries([(5, 0xFFFF)] * 65538)
        self.assertTrue(overflow)
        self.assertEqual(len(entries), 65537)


class MergeTest(unittest.TestCase):

    def test_segments(self):
        batch = merge_batch(EXAMPLE)
        self.assertEqual(batch.segments, [(0, 0, (10, 5, 7, 1)), (1, 2, (10, 5, 8, 1)), (3, 4, (20, 5, 8, 1))])
        self.assertFalse(batch.mismatch)

    def test_mismatch_ends_at_smallest_total(self):
        batch = merge_batch([[(1, 5)], [(2, 5)], [(3, 5)], [(4, 2), (5, 1)]])
        self.assertEqual(batch.segments, [(0, 1, (1, 2, 3, 4)), (2, 2, (1, 2, 3, 5))])
        self.assertTrue(batch.mismatch)

    def test_column_without_rows(self):
        batch = merge_batch([[(1, 5)], [(2, 5)], [(3, 5)], []])
        self.assertEqual(batch.segments, [])
        self.assertTrue(batch.mismatch)


class CompactorTest(unittest.TestCase):

    def test_records(self):
        runs, ranges = compact(merge_batch(EXAMPLE).segments, EXAMPLE_CONFIG)
        self.assertEqual(runs, [0x5_0000_0002, 0x2_0000_0004])
        self.assertEqual(ranges, [0x2_0000_0000])

    def test_ranges_split_on_filter_zero(self):
        config = LaneConfig([0] * 4, [9] * 4, make_table(lambda i: (i & 1, 0)))
        segments = [(0, 3, (1, 0, 0, 0)), (4, 4, (50, 0, 0, 0)), (5, 9, (2, 0, 0, 0)), (10, 10, (3, 0, 0, 0))]
        runs, ranges = compact(segments, config)
        self.assertEqual(runs, [0x1_0000_0003, 0x0_0000_0004, 0x1_0000_000A])
        self.assertEqual(ranges, [3 << 32 | 0, 10 << 32 | 5])


class EgressTest(unittest.TestCase):

    def test_exact_fill_has_no_empty_beat(self):
        beats = egress_beats([1, 2, 3, 4], lane=2, kind=0, batch=7)
        self.assertEqual(beats, [EgressBeat(2, 0, 7, (1, 2, 3, 4), True)])

    def test_partial_last_beat(self):
        beats = egress_beats([1, 2, 3, 4, 5], lane=0, kind=1, batch=0)
        self.assertEqual([beat.last for beat in beats], [False, True])
        self.assertEqual(beats[1].records, (5,))

    def test_empty_batch(self):
        beats = lane_beats(1, [[], [], [], []])
        result = run_model(beats, [zero_config()] * 6)
        self.assertEqual(result.beats, [EgressBeat(1, 0, 0, (), True), EgressBeat(1, 1, 0, (), True)])

    def test_whole_example(self):
        beats = lane_beats(3, EXAMPLE)
        result = run_model(beats, [EXAMPLE_CONFIG] * 6)
        self.assertEqual(result.beats, [EgressBeat(3, 0, 0, (0x5_0000_0002, 0x2_0000_0004), True),
                                        EgressBeat(3, 1, 0, (0x2_0000_0000,), True)])
        self.assertEqual(result.segments(), 3)


class StatusTest(unittest.TestCase):

    def test_error_bits(self):
        bad = Beat(7, 1, [(1, 4)] * 5, last=True)
        mismatch = lane_beats(2, [[(1, 5)], [(2, 5)], [(3, 5)], [(4, 2)]])
        overflow = lane_beats(4, [[(1, 0xFFFF)] * 65538, [(2, 1)], [(3, 1)], [(4, 1)]])
        result = run_model([bad] + mismatch + overflow, [zero_config()] * 6)
        expected = 1 << ST_BAD_LANE | 1 << (ST_MISMATCH + 2) | 1 << (ST_MISMATCH + 4) | 1 << (ST_OVERFLOW + 4)
        self.assertEqual(result.status.error_bits(), expected)
        self.assertEqual({beat.lane for beat in result.beats}, {2, 4})

    def test_open_batch_is_not_idle(self):
        beats = lane_beats(0, EXAMPLE)[:-1]
        result = run_model(beats, [EXAMPLE_CONFIG] * 6)
        self.assertFalse(result.status.idle[0])
        self.assertEqual(result.beats, [])


class EncodingTest(unittest.TestCase):

    def test_config_bytes(self):
        config = LaneConfig([0x11223344, 0, 0, 0], [0, 0, 0, 0xA1B2C3D4], 0x0000_0000_01FE)
        data = config.to_bytes()
        self.assertEqual(len(data), 38)
        self.assertEqual(data[0:4], bytes([0x44, 0x33, 0x22, 0x11]))
        self.assertEqual(data[28:32], bytes([0xD4, 0xC3, 0xB2, 0xA1]))
        self.assertEqual(data[32:34], bytes([0xFE, 0x01]))
        self.assertEqual(LaneConfig.from_bytes(data), config)

    def test_beat_word(self):
        beat = Beat(5, 3, [(0xAABBCCDD, 0x0102)] + [PAD] * 4, last=True, port=1, pause=True)
        word = beat.to_word()
        self.assertEqual(word & 0xFFFF_FFFF_FFFF, 0xAABBCCDD_0102)
        self.assertEqual(word >> 240 & 0x1F, 5 << 2 | 3)
        self.assertEqual(word >> 245, 0b111)
        self.assertEqual(Beat.from_word(word), beat)

    def test_expect_word(self):
        beat = EgressBeat(6 - 1, 1, 300, (0x1234,), True)
        word = beat.to_word()
        self.assertEqual(word >> 256, (300 & 0xFF) << 8 | 1 << 7 | 5 << 4 | 1 << 3 | 1)
        self.assertEqual(EgressBeat.from_word(word), EgressBeat(5, 1, 300 & 0xFF, (0x1234,), True))


class CheckerTest(unittest.TestCase):

    def test_comparator_rejects_wrong_record(self):
        observed = run_model(lane_beats(3, EXAMPLE), [EXAMPLE_CONFIG] * 6).beats
        wrong = [EgressBeat(3, 0, 0, (0x5_0000_0002, 0x2_0000_0005), True),
                 EgressBeat(3, 1, 0, (0x2_0000_0000,), True)]
        compare_streams(observed, observed)
        with self.assertRaises(StreamMismatch):
            compare_streams(wrong, observed)

    def test_comparator_rejects_missing_beat(self):
        observed = run_model(lane_beats(3, EXAMPLE), [EXAMPLE_CONFIG] * 6).beats
        with self.assertRaises(StreamMismatch):
            compare_streams(observed, observed[:1])

    def test_delivery_column_ahead(self):
        # column 0 sends its second beat while column 1 has delivered nothing
        column_0 = column_beats(0, 0, [(1, 1)] * 10)
        others = [beat for c in (1, 2, 3) for beat in column_beats(0, c, [(1, 10)])]
        check_delivery(column_0[:1] + others + column_0[1:])
        with self.assertRaises(DeliveryError):
            check_delivery(column_0 + others)

    def test_delivery_next_batch_early(self):
        first = lane_beats(0, [[(1, 1)]] * 4)
        early = column_beats(0, 0, [(1, 1)])
        check_delivery(first + early)
        with self.assertRaises(DeliveryError):
            check_delivery(first[:1] + early + first[1:])

    def test_delivery_port_change(self):
        others = [beat for c in (1, 2, 3) for beat in column_beats(0, c, [(1, 10)])]
        column_0 = column_beats(0, 0, [(1, 1)] * 10)
        check_delivery(others + column_0)
        column_0[1].port = 1
        with self.assertRaisesRegex(DeliveryError, "changed port"):
            check_delivery(others + column_0)

if __name__ == "__main__":
    unittest.main()
