#!/usr/bin/env python3
# ============================================================================
# test_model.py: hand-worked checks of the reference model
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccs_model as model
from ccs_model import INF, make_call, make_beat

# ============================================================================
# Helpers
# ============================================================================

ADAPTER = [int(base) for base in "031202331013220130312230021320113201032103213"]


def random_calls(length, seed):
    generator = random.Random(seed)
    return [make_call(generator.randrange(4), generator.randrange(1, 128), generator.randrange(256))
            for _ in range(length)]


def bases_to_calls(bases, pulse_width=9, ipd=17):
    return [make_call(base, pulse_width, ipd) for base in bases]


def reverse_complement(calls, pulse_width=5, ipd=6):
    return [make_call(3 - (call & 3), pulse_width, ipd) for call in reversed(calls)]


def expected_counts(template, per_base):
    return [[per_base if base == (call & 3) else 0 for base in range(4)] + [0, 0]
            for call in template]


def plain_distances(bases, pattern):
    length = len(pattern)
    column = list(range(length + 1))
    distances = []
    for base in bases:
        next_column = [0]
        for row in range(1, length + 1):
            next_column.append(min(column[row - 1] + (pattern[row - 1] != base),
                                   column[row] + 1, next_column[row - 1] + 1))
        column = next_column
        distances.append(column[length])
    return distances


def config_45():
    adapter = sum(base << (2 * index) for index, base in enumerate(ADAPTER))
    return model.WellConfig(adapter, 45, 6)


# ============================================================================
# Adapter matcher
# ============================================================================

class MatcherTest(unittest.TestCase):

    def test_distances_by_hand(self):
        # pattern ACG against read TACGT
        self.assertEqual(model.adapter_distances([3, 0, 1, 2, 3], [0, 1, 2]), [3, 2, 1, 0, 1])

    def test_distances_match_plain_programming(self):
        generator = random.Random(3)
        for trial in range(40):
            pattern = [generator.randrange(4) for _ in range(generator.randint(1, 48))]
            read = [generator.randrange(4) for _ in range(200)]
            start = generator.randrange(150)
            read[start:start + len(pattern)] = pattern
            self.assertEqual(model.adapter_distances(read, pattern), plain_distances(read, pattern))

    def test_suppression_drops_adjacent_adapter(self):
        # ACGACG: candidate at 1, hit at 2, positions to 5 suppressed
        distances = model.adapter_distances([0, 1, 2, 0, 1, 2], [0, 1, 2])
        self.assertEqual(distances, [2, 1, 0, 1, 1, 0])
        hits = model.adapter_hits(distances, 3, 1)
        self.assertEqual(hits, [2])
        subreads = model.cut_subreads(list("ACGACG"), hits, 3)
        self.assertEqual(subreads, [(list("ACG"), False)])

    def test_tie_takes_earliest_and_read_end_limits_window(self):
        # pattern AC, limit 1, read CAAC
        distances = model.adapter_distances([1, 0, 0, 1], [0, 1])
        self.assertEqual(distances, [1, 1, 1, 0])
        hits = model.adapter_hits(distances, 2, 1)
        self.assertEqual(hits, [0, 3])
        self.assertEqual(model.cut_subreads(list("CAAC"), hits, 2), [(["A"], True)])

    def test_hits_with_indels(self):
        generator = random.Random(5)
        parts = [[generator.randrange(4) for _ in range(60)] for _ in range(4)]
        inserted = ADAPTER[:20] + [0] + ADAPTER[20:]
        deleted = ADAPTER[:30] + ADAPTER[31:]
        mixed = list(ADAPTER)
        mixed[5] ^= 1
        mixed[40] ^= 2
        mixed = mixed[:12] + [3] + mixed[12:25] + mixed[26:]
        read = parts[0] + inserted + parts[1] + deleted + parts[2] + mixed + parts[3]

        subreads = model.split_read(bases_to_calls(read), config_45())
        # one adapter base stays after an insertion, one subread base goes with a deletion
        expected = [parts[0] + ADAPTER[:1], parts[1][:-1], parts[2], parts[3]]
        self.assertEqual([[call & 3 for call in part] for part, _ in subreads], expected)
        self.assertEqual([closed for _, closed in subreads], [True, True, True, False])


# ============================================================================
# Band
# ============================================================================

class BandTest(unittest.TestCase):

    def test_steps_by_hand(self):
        # template AC, read AC, band of 4
        band = model.PassBand(bases_to_calls([0, 1]), [0, 1], False, True, 4, {})
        trace = []
        end = None
        while end is None:
            end = band.step()
            trace.append((band.top, band.scores))
        self.assertEqual(trace, [
            (-2, [INF, INF, 1, 1]),
            (-1, [INF, 2, 0, 2]),
            (0, [INF, 1, 1, INF]),
            (1, [INF, 0, INF, INF]),
        ])
        self.assertEqual(end, (2, 2, 0))

    def test_insertion_in_run_on_both_strands(self):
        # template AC with an extra A: read AAC (even) and GTT (odd) both book
        # the insertion on forward position 0, through up first (even) and
        # diagonal first (odd) at the tied cells (2, 1) and (3, 2)
        template = bases_to_calls([0, 1])
        expected = [[2, 0, 0, 0, 1, 0], [0, 2, 0, 0, 0, 0]]
        for read, odd in (([0, 0, 1], False), ([2, 3, 3], True)):
            records, distance = model.fold_passes(template, [(bases_to_calls(read), odd, True)], 64)
            self.assertEqual(distance, 1)
            self.assertEqual([record[:6] for record in records], expected)

    def test_forced_right(self):
        # all-INF ends tie on an odd step, down is barred at the last row
        band = model.PassBand(bases_to_calls([0, 1]), [0, 1, 2, 3, 0, 1, 2, 3], False, True, 4, {})
        band.restart(5, 2, 0)
        band.scores = [INF] * 4
        band.step_count = 1
        band.step()
        self.assertEqual(band.top, 2)
        self.assertEqual(band.stats["forced_shifts"], 1)

    def test_forced_down(self):
        # all-INF ends tie on an even step, right is barred at the last column
        band = model.PassBand(bases_to_calls([0] * 8), [0, 1], False, True, 4, {})
        band.restart(5, 0, 3)
        band.scores = [INF] * 4
        band.step()
        self.assertEqual(band.top, 1)
        self.assertEqual(band.stats["forced_shifts"], 1)


# ============================================================================
# Folding
# ============================================================================

class FoldTest(unittest.TestCase):

    def setUp(self):
        self.template = random_calls(300, 11)
        self.reverse = reverse_complement(self.template)
        self.forward = [make_call(call & 3, 4, 3) for call in self.template]

    def test_error_free_passes(self):
        stats = {}
        records, distance = model.fold_passes(
            self.template, [(self.reverse, True, True), (self.forward, False, True)], 64, stats)
        self.assertEqual(distance, 0)
        self.assertEqual([record[:6] for record in records], expected_counts(self.template, 3))
        for position, record in enumerate(records):
            pulse_width, ipd = self.template[position] >> 2 & 0x7f, self.template[position] >> 9
            self.assertEqual(record[6:], [pulse_width + 5 + 4, ipd + 6 + 3])
        self.assertGreaterEqual(stats["windows"], 5)

    def test_pass_starting_on_last_step(self):
        # pass 1 has 120 + 135 = 255 steps, so pass 2 begins on step 255 and starts
        # again from its origin in the next window; the 15 extra calls never match column m
        template = self.template[:120]
        reverse = reverse_complement(template)
        extra = bases_to_calls([(template[0] & 3) ^ 1] * 15)
        forward = [make_call(call & 3, 4, 3) for call in template]
        stats = {}
        records, distance = model.fold_passes(
            template, [(reverse + extra, True, True), (forward, False, True)], 64, stats)
        self.assertEqual(stats["origin_restarts"], 1)
        self.assertEqual(distance, 15)
        self.assertEqual([record[:6] for record in records], expected_counts(template, 3))

    def test_single_substitution(self):
        read = list(self.reverse)
        read[100] = make_call((read[100] & 3) ^ 1, 5, 6)
        records, distance = model.fold_passes(self.template, [(read, True, True)], 64)
        expected = expected_counts(self.template, 2)
        position = 300 - 1 - 100
        template_base = self.template[position] & 3
        expected[position][template_base] = 1
        expected[position][3 - ((read[100] & 3))] += 1
        self.assertEqual(distance, 1)
        self.assertEqual([record[:6] for record in records], expected)

    def test_deletion_before_window_boundary(self):
        # column 124 of 300: the pick falls on step 254 and step 255 is recomputed
        stats = {}
        read = self.reverse[:123] + self.reverse[124:]
        records, distance = model.fold_passes(self.template, [(read, True, True)], 64, stats)
        expected = expected_counts(self.template, 2)
        position = 300 - 124
        expected[position] = [1 if base == (self.template[position] & 3) else 0 for base in range(4)] + [0, 1]
        self.assertEqual(distance, 1)
        self.assertEqual([record[:6] for record in records], expected)
        self.assertEqual(stats["picks_early"], 1)

    def test_deletion_at_window_boundary(self):
        # column 128: the tie on score 1 picks the mismatch cell on step 255
        read = self.reverse[:127] + self.reverse[128:]
        records, distance = model.fold_passes(self.template, [(read, True, True)], 64)
        expected = expected_counts(self.template, 2)
        expected[172] = [1 if base == (self.template[172] & 3) else 0 for base in range(4)] + [0, 0]
        expected[172][3 - (read[127] & 3)] += 1
        expected[171] = [1 if base == (self.template[171] & 3) else 0 for base in range(4)] + [0, 1]
        self.assertEqual(distance, 2)
        self.assertEqual([record[:6] for record in records], expected)

    def test_open_pass_ends_at_last_call(self):
        # 80 error-free calls: (80, 79) scores 1 against 0 on (79, 79), so the end is (80, 80)
        records, distance = model.fold_passes(
            self.template, [(self.reverse, True, True), (self.forward[:80], False, False)], 64)
        expected = expected_counts(self.template, 2)
        for position in range(80):
            expected[position][self.template[position] & 3] = 3
        self.assertEqual(distance, 0)
        self.assertEqual([record[:6] for record in records], expected)

    def test_open_pass_past_template_end(self):
        # insertions past column m are not booked; the extra calls never match column m
        extra = bases_to_calls([(self.template[0] & 3) ^ 1] * 10)
        records, distance = model.fold_passes(
            self.template, [(self.reverse + extra, True, False)], 64)
        self.assertEqual([record[:6] for record in records], expected_counts(self.template, 2))
        self.assertEqual(distance, 10)

    def test_capped_pass(self):
        # a missed adapter joins two passes; the cap keeps 150 calls and the next pass is odd again
        generator = random.Random(2)
        template = bases_to_calls([0] + [generator.choice([0, 1, 2]) for _ in range(99)])
        reverse = reverse_complement(template)
        joined = reverse + [make_call(call & 3, 5, 6) for call in template]
        adapter = bases_to_calls(ADAPTER)
        read = template + adapter + joined + adapter + reverse + adapter
        stats = {}
        packets, passes = model.fold_well(0x1234, read, config_45(), 64, stats)
        self.assertEqual(passes, 2)
        self.assertEqual(stats["capped_passes"], 1)
        header = packets[0].records[0]
        self.assertEqual(header >> 64 & 0xff, 2)
        self.assertEqual(header >> 72 & 0xffff, 50)
        slots = [record >> (25 * slot) & 0xff for record in packets[0].records[1:] for slot in range(4)]
        self.assertEqual(slots, [call & 3 | 3 << 2 for call in template])

    def test_saturation_of_bases(self):
        # 70 error-free passes: 63, then 32 + 1 (counts round up), then 7 more gives 40
        template = bases_to_calls([0, 1, 2, 3, 3, 2, 1, 0, 0, 2, 1, 3], 10, 20)
        reverse = reverse_complement(template, 10, 20)
        forward = bases_to_calls([call & 3 for call in template], 10, 20)
        passes = [(reverse, True, True) if number % 2 else (forward, False, True) for number in range(1, 71)]
        stats = {}
        records, distance = model.fold_passes(template, passes, 64, stats)
        self.assertEqual(distance, 0)
        for position, record in enumerate(records):
            counts = [40 if base == (template[position] & 3) else 0 for base in range(4)]
            self.assertEqual(record, counts + [0, 0, 395, 790])
        self.assertEqual(stats["halve_bases"], 12)
        self.assertEqual(model.consensus_slot(records[0]), 0 | 40 << 2 | 9 << 8 | 19 << 15)

    def test_saturation_of_indels(self):
        record = [40, 3, 20, 0, 31, 7, 5001, 9999]
        model.book(record, model.UP)
        self.assertEqual(record, [20, 2, 10, 0, 17, 4, 2500, 4999])
        record = [1, 1, 1, 60, 2, 31, 4000, 8000]
        model.book(record, model.LEFT)
        self.assertEqual(record, [1, 1, 1, 30, 1, 17, 2000, 4000])
        record = [1, 1, 1, 60, 2, 3, 4000, 8000]
        model.book(record, model.DIAGONAL, make_call(2, 100, 200), odd=True)
        self.assertEqual(record, [1, 2, 1, 30, 1, 2, 2100, 4200])


# ============================================================================
# Wells and emitter
# ============================================================================

class WellTest(unittest.TestCase):

    def test_consensus_fields(self):
        # C and G tie at 5 of 13: C, quality 0, means 76 and 153, insertions over half
        record = [3, 5, 5, 0, 7, 6, 1000, 2000]
        slot = 1 | 0 << 2 | 76 << 8 | 153 << 15 | 1 << 23 | 0 << 24
        self.assertEqual(model.consensus_slot(record), slot)
        self.assertEqual(model.consensus_slot([0] * 8), 0)
        self.assertEqual(model.consensus_slot([0, 0, 0, 9, 1, 5, 90, 180]), 3 | 9 << 2 | 10 << 8 | 20 << 15 | 1 << 24)

    def test_four_positions_to_a_record(self):
        # six positions: a full record and one of two, slots past the end zero
        records = [[0, 0, 0, 0, 0, 0, 0, 0]] * 5 + [[0, 0, 1, 0, 0, 0, 3, 4]]
        last = 2 | 1 << 2 | 3 << 8 | 4 << 15
        self.assertEqual(model.consensus_records(records),
                         [4 << 112 | 1 << 124, 4 << 100 | last << 25 | 2 << 112 | 1 << 124])

    def test_header_saturates(self):
        header = model.header_record(5, 0, 1, 0, 4, 4, 300, 70000)
        self.assertEqual(header, 5 | 1 << 28 | 4 << 40 | 4 << 52 | 255 << 64 | 65535 << 72 | 0xa << 124)
        header = model.header_record(5, 1, 0, 2049, 2, 5, 0, 0)
        self.assertEqual(header, 5 | 1 << 27 | 1 << 29 | 2 << 40 | 5 << 52 | 0xa << 124)

    def test_well_of_adapter_only(self):
        packets, passes = model.fold_well(6, bases_to_calls(ADAPTER), config_45())
        self.assertEqual(passes, 0)
        self.assertEqual([packet.records for packet in packets], [[6 | 1 << 28 | 0xa << 124]])

    def test_passes_field_saturates(self):
        # a 12-base adapter at limit 0 around a 4-base insert, 300 passes
        adapter = [0, 0, 1, 1, 2, 2, 3, 3, 0, 1, 2, 3]
        insert = [1, 3, 0, 2]
        reverse = [3 - base for base in reversed(insert)]
        read = list(insert)
        for number in range(1, 301):
            read += adapter + (reverse if number % 2 else insert)
        read += adapter
        config = model.WellConfig(sum(base << (2 * index) for index, base in enumerate(adapter)), 12, 0)
        packets, passes = model.fold_well(7, bases_to_calls(read), config)
        self.assertEqual(passes, 300)
        records = packets[0].records
        self.assertEqual(records[0] >> 64 & 0xff, 255)
        # 300 bookings after the first: 62 reach 63, the 63rd gives 32 + 1, then a
        # halving every 31 bookings leaves 7 cycles and 20 more, so 33 + 20 of
        # one base, which is also the quality
        self.assertEqual(len(records), 2)
        self.assertEqual([records[1] >> (25 * slot) & 0xff for slot in range(4)],
                         [base | 53 << 2 for base in insert])

    def test_template_of_2048_folds(self):
        template = random_calls(2048, 21)
        packets, _ = model.fold_well(9, template + bases_to_calls(ADAPTER) + template[:10], config_45())
        self.assertEqual(len(packets), 1)
        header = packets[0].records[0]
        self.assertEqual(header >> 27 & 1, 0)
        self.assertEqual(header >> 40 & 0xfff, 512)
        self.assertEqual(header >> 52 & 0xfff, 2048)
        self.assertEqual(len(packets[0].records), 513)

    def test_cut_subread_pieces(self):
        first = random_calls(2049, 22)
        second = random_calls(1030, 23)
        third = random_calls(3, 24)
        read = first + bases_to_calls(ADAPTER) + second + bases_to_calls(ADAPTER) + third
        packets, passes = model.fold_well(0x7654321, read, config_45())
        self.assertEqual(passes, 0)
        calls = [1024, 1024, 1, 1024, 6, 3]
        indices = [0, 0, 0, 1, 1, 2]
        for number, packet in enumerate(packets):
            header = packet.records[0]
            records = (calls[number] + 3) // 4
            self.assertEqual(header, 0x7654321 | 1 << 27 | int(number == 5) << 28 | number << 29
                             | records << 40 | calls[number] << 52 | indices[number] << 64 | 0xa << 124)
            self.assertEqual(len(packet.records), records + 1)
        self.assertEqual(packets[2].records[1], first[2048] | 1 << 68 | 2 << 124)
        self.assertEqual(packets[4].records[2], second[1028] | second[1029] << 17 | 2 << 68 | 2 << 124)

    def test_template_only(self):
        # one call per record: quality 1, the call's own kinetics as means
        read = random_calls(50, 25)
        packets, passes = model.fold_well(3, read, model.WellConfig())
        self.assertEqual(passes, 0)
        self.assertEqual(packets[0].records[0], 3 | 1 << 28 | 13 << 40 | 50 << 52 | 0xa << 124)
        expected = []
        for first in range(0, 50, 4):
            word = first << 100 | min(4, 50 - first) << 112 | 1 << 124
            for slot, call in enumerate(read[first:first + 4]):
                base, pulse_width, ipd = call & 3, call >> 2 & 0x7f, call >> 9
                word |= (base | 1 << 2 | pulse_width << 8 | ipd << 15) << (25 * slot)
            expected.append(word)
        self.assertEqual(packets[0].records[1:], expected)


# ============================================================================
# Late change: segments gated by their own scores
# ============================================================================

class SegmentLimitTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(51)
        self.template = random_calls(40, 52)
        self.reverse = reverse_complement(self.template)
        self.forward = [make_call(call & 3, 4, 3) for call in self.template]
        self.noisy = list(self.forward)
        for position in range(0, 40, 2):
            self.noisy[position] = make_call((self.forward[position] & 3) ^ 1, 4, 3)

    def fold(self, passes, limit):
        stats = {}
        records, distance = model.fold_passes(self.template, passes, 64, stats, limit)
        return records, distance, stats

    def test_noisy_pass_between_clean_passes_in_one_window(self):
        # three passes of 80 steps share window 0; only the middle one, at
        # 20 substitutions, is over a limit of 10
        passes = [(self.reverse, True, True), (self.noisy, False, True), (self.reverse, True, True)]
        records, distance, stats = self.fold(passes, 10)
        self.assertEqual((distance, stats["windows"], stats["segments_dropped"]), (20, 1, 1))
        self.assertEqual([record[:6] for record in records], expected_counts(self.template, 3))
        records, distance, stats = self.fold(passes, 20)
        self.assertNotIn("segments_dropped", stats)
        self.assertEqual(sum(record[0] + record[1] + record[2] + record[3] for record in records), 160)
        self.assertEqual(self.fold(passes, 0)[0], records)

    def test_pass_across_windows_is_gated_per_window(self):
        # 30 substitutions in the first 100 columns of a 300-column pass fall
        # in window 0; windows 1 and 2 score 0 and accumulate
        template = random_calls(300, 53)
        noisy = list(template)
        for position in range(10, 100, 3):
            noisy[position] = make_call((template[position] & 3) ^ 2, 4, 3)
        stats = {}
        records, distance = model.fold_passes(template, [(noisy, False, True)], 64, stats, 10)
        self.assertEqual((distance, stats["windows"], stats["segments_dropped"]), (30, 3, 1))
        counts = [sum(record[:4]) for record in records]
        self.assertEqual(set(counts[:120]), {1})
        self.assertEqual(set(counts[140:]), {2})

    def test_limit_register_only_with_the_late_change(self):
        for late_change, limit in ((False, 0), (True, 0x1e)):
            folder = model.Folder(late_change=late_change)
            folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 0x001e0000 | 0xf << 32)
            self.assertEqual(folder.config().distance_limit, limit)


# ============================================================================
# Missed adapters: capped passes and restarts
# ============================================================================

MISSED = [base ^ 1 if index % 4 == 0 else base for index, base in enumerate(ADAPTER)]


def joined_well(*subreads, closed=False):
    # subreads given as base lists, joined by the 45-base adapter
    bases = []
    for index, part in enumerate(subreads):
        bases += part
        if index < len(subreads) - 1 or closed:
            bases += ADAPTER
    return bases_to_calls(bases)


def header_fields(packets):
    header = packets[0].records[0]
    return header >> 52 & 0xfff, header >> 64 & 0xff, header >> 72 & 0xffff


class MissedAdapterTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(41)
        self.forward = [generator.randrange(4) for _ in range(400)]
        self.reverse = [3 - base for base in reversed(self.forward)]

    def fold(self, calls):
        stats = {}
        packets, passes = model.fold_well(1, calls, config_45(), 48, stats)
        return packets, passes, stats

    def test_strand_advance_rounds_to_nearest(self):
        # (c + 45) / 445 inserts: 3.0, 4.0, 2.501, 2.499, below 1.5
        self.assertEqual(model.strand_advance(1290, 400, 45), 3)
        self.assertEqual(model.strand_advance(1735, 400, 45), 4)
        self.assertEqual(model.strand_advance(1068, 400, 45), 3)
        self.assertEqual(model.strand_advance(1067, 400, 45), 2)
        self.assertEqual(model.strand_advance(601, 400, 45), 2)

    def test_pass_after_three_inserts_is_forward(self):
        # the forward pass after the merged subread adds no distance, so it is
        # aligned to the forward template
        merged = self.reverse + MISSED + self.forward + MISSED + self.reverse
        self.assertEqual(len(merged), 1290)
        before, passes, stats = self.fold(joined_well(self.forward, merged, closed=True))
        after, passes, stats = self.fold(joined_well(self.forward, merged, self.forward, closed=True))
        self.assertEqual((stats["capped_passes"], passes), (1, 2))
        self.assertEqual(header_fields(after)[2], header_fields(before)[2])
        self.assertGreater(header_fields(before)[2], 0)

    def test_pass_after_two_and_a_half_inserts_is_forward(self):
        merged = (self.reverse + MISSED + self.forward + MISSED + self.reverse)[:1068]
        before, _, _ = self.fold(joined_well(self.forward, merged, closed=True))
        after, _, _ = self.fold(joined_well(self.forward, merged, self.forward, closed=True))
        self.assertEqual(header_fields(after)[2], header_fields(before)[2])

    def test_restart_on_a_double_template(self):
        # template F + adapter + R, pass 1 F: the fold restarts with R as template
        double = self.forward + MISSED + self.reverse
        packets, passes, stats = self.fold(joined_well(double, self.forward, self.reverse, self.forward,
                                                       closed=True))
        self.assertEqual(stats["restarts"], 1)
        self.assertEqual(passes, 1)
        self.assertEqual(header_fields(packets), (400, 1, 0))
        slots = [record >> (25 * slot) & 0xff for record in packets[0].records[1:] for slot in range(4)]
        self.assertEqual(slots, [base | 2 << 2 for base in self.reverse])

    def test_restart_threshold(self):
        # a 600-call template: floor(1200 / 3) = 400
        template = self.forward + MISSED + self.reverse[:155]
        for size, restarts in ((399, 1), (400, 0)):
            packets, passes, stats = self.fold(joined_well(template, self.reverse[:size], self.forward,
                                                           closed=True))
            self.assertEqual(stats.get("restarts", 0), restarts)
            self.assertEqual(header_fields(packets)[0], 400 if restarts else 600)

    def test_restart_without_a_template(self):
        packets, passes, stats = self.fold(joined_well(self.forward + MISSED + self.reverse, self.forward,
                                                       closed=True))
        self.assertEqual(stats["restarts"], 1)
        self.assertEqual(passes, 0)
        self.assertEqual(packets[0].records, [1 | 1 << 28 | 0xa << 124])

    def test_restart_repeats(self):
        double = self.forward + MISSED + self.reverse
        packets, passes, stats = self.fold(joined_well(double, self.forward, self.reverse + MISSED + self.forward,
                                                       self.reverse, self.forward, self.reverse))
        self.assertEqual(stats["restarts"], 2)
        self.assertEqual(header_fields(packets), (400, 1, 0))

    def test_restart_keeps_2048_calls(self):
        generator = random.Random(43)
        insert = [generator.randrange(4) for _ in range(1000)]
        reverse = [3 - base for base in reversed(insert)]
        long_subread = reverse + MISSED + insert + MISSED + reverse
        packets, passes, stats = self.fold(joined_well(insert + MISSED + reverse, insert, long_subread,
                                                       insert + MISSED + reverse))
        self.assertEqual(stats["restarts"], 1)
        self.assertEqual(header_fields(packets)[0], 2048)
        self.assertEqual(len(packets[0].records), 513)

    def test_no_restart_for_open_pass_or_cut_well(self):
        double = self.forward + MISSED + self.reverse
        packets, passes, stats = self.fold(joined_well(double, self.forward[:300]))
        self.assertNotIn("restarts", stats)
        self.assertEqual(header_fields(packets)[0], len(double))
        generator = random.Random(47)
        first = [generator.randrange(4) for _ in range(2100)]
        packets, passes, stats = self.fold(joined_well(first, first[:100], first[:50]))
        self.assertEqual(stats.get("cut_wells"), 1)
        self.assertNotIn("restarts", stats)


# ============================================================================
# Dispatcher, registers and resets
# ============================================================================

class FolderTest(unittest.TestCase):

    def settle(self, folder):
        folder.execute(model.OP_DRAIN, 0, 0)
        folder.execute(model.OP_IDLE, 256, 0)

    def read(self, folder, address):
        return folder.execute(model.OP_READ, address, 0)[0]

    def test_dispatch_and_errors(self):
        folder = model.Folder()
        call = make_call(1, 2, 3)
        for tag in (10, 11, 12, 13):
            folder.execute(model.OP_BEAT, 0, make_beat(tag, [call, call], start=True))
        folder.execute(model.OP_BEAT, 0, make_beat(14, [call], start=True))
        folder.execute(model.OP_BEAT, 0, make_beat(14, [call, call]))
        folder.execute(model.OP_BEAT, 0, make_beat(12, [call], start=True))
        folder.execute(model.OP_BEAT, 0, make_beat(11, [call], end=True))
        folder.execute(model.OP_BEAT, 0, make_beat(15, [call, call], start=True))
        for _ in range(10):
            folder.execute(model.OP_BEAT, 0, make_beat(99, [call]))
        for tag in (10, 12, 13, 15):
            folder.execute(model.OP_BEAT, 0, make_beat(tag, [call], end=True))
        self.settle(folder)

        self.assertEqual([packet.engine for packet in folder.packets], [1, 0, 2, 3, 1])
        self.assertEqual(self.read(folder, model.REG_ERR_FIFTH), 1)
        self.assertEqual(self.read(folder, model.REG_ERR_REPEAT), 1)
        self.assertEqual(self.read(folder, model.REG_ERR_NOTOPEN), 11)
        self.assertEqual([self.read(folder, 0x104 + 0x10 * engine) for engine in range(4)], [3, 6, 3, 3])
        self.assertEqual([self.read(folder, 0x10c + 0x10 * engine) for engine in range(4)], [1, 2, 1, 1])
        folder.execute(model.OP_WRITE, model.REG_CONTROL, 1 | 0xe << 32)
        self.assertEqual(self.read(folder, model.REG_ERR_NOTOPEN), 11)
        folder.execute(model.OP_WRITE, model.REG_CONTROL, 1 | 0x1 << 32)
        self.assertEqual(self.read(folder, model.REG_ERR_NOTOPEN), 0)

    def test_registers(self):
        folder = model.Folder()
        self.assertEqual(self.read(folder, model.REG_ID), 0x43435301)
        folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 0xffffffff | 0x1 << 32)
        self.assertEqual(folder.execute(model.OP_READ, model.REG_ENGINE_CFG, 0), (0x3f, 0xffffffff))
        self.assertEqual(self.read(folder, model.REG_ENGINE_CFG | 2), 0x3f)
        self.assertEqual(folder.execute(model.OP_READ, model.REG_CONTROL, 0), (0, 0xffffffff))
        folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 0x0000062d | 0xe << 32)
        self.assertEqual(self.read(folder, model.REG_ENGINE_CFG), 0x63f)
        folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 0xffff0000 | 0xc << 32)
        self.assertEqual(self.read(folder, model.REG_ENGINE_CFG), 0x63f)
        folder.execute(model.OP_WRITE, model.REG_ADAPTER1, 0x12345678 | 0x5 << 32)
        self.assertEqual(self.read(folder, model.REG_ADAPTER1), 0x00340078)
        folder.execute(model.OP_WRITE, model.REG_ADAPTER2 | 3, 0xabcd | 0x3 << 32)
        self.assertEqual(self.read(folder, model.REG_ADAPTER2), 0xabcd)
        folder.execute(model.OP_WRITE, 0x01c, 0xffffffff | 0xf << 32)
        self.assertEqual(folder.execute(model.OP_READ, 0x01c, 0), (0, 0xffffffff))
        self.assertEqual(folder.config().length, 48)
        folder.execute(model.OP_AXI_RESET, 4, 0)
        self.assertEqual(self.read(folder, model.REG_ENGINE_CFG), 0)
        self.assertEqual(self.read(folder, model.REG_ADAPTER1), 0)

    def test_configuration_latched_at_start(self):
        folder = model.Folder()
        adapter = config_45().adapter
        for index in range(3):
            folder.execute(model.OP_WRITE, model.REG_ADAPTER0 + 4 * index, adapter >> (32 * index) & 0xffffffff | 0xf << 32)
        folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 45 | 6 << 8 | 0xf << 32)
        insert = random_calls(100, 31)
        read = insert + bases_to_calls(ADAPTER) + reverse_complement(insert)
        beats = model.well_beats(1, read)
        folder.execute(model.OP_BEAT, 0, beats[0])
        folder.execute(model.OP_IDLE, 256, 0)
        folder.execute(model.OP_AXI_RESET, 4, 0)
        for beat in beats[1:]:
            folder.execute(model.OP_BEAT, 0, beat)
        header = folder.packets[0].records[0]
        self.assertEqual(header >> 52 & 0xfff, 100)
        self.assertEqual(header >> 64 & 0xff, 1)

    def test_configuration_change_after_a_start_of_read(self):
        # a change needs eight beats after the last start of read; the open
        # well keeps its adapter and the next well has none
        folder = model.Folder()
        adapter = config_45().adapter
        for index in range(3):
            folder.execute(model.OP_WRITE, model.REG_ADAPTER0 + 4 * index, adapter >> (32 * index) & 0xffffffff | 0xf << 32)
        folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 45 | 6 << 8 | 0xf << 32)
        insert = random_calls(30, 33)
        read = insert + bases_to_calls(ADAPTER) + reverse_complement(insert)
        beats = model.well_beats(1, read)
        for beat in beats[:8]:
            folder.execute(model.OP_BEAT, 0, beat)
        with self.assertRaises(model.ModelError):
            folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 0 | 0xf << 32)
        for beat in beats[8:]:
            folder.execute(model.OP_BEAT, 0, beat)
        folder.execute(model.OP_WRITE, model.REG_ENGINE_CFG, 0 | 0xf << 32)
        for beat in model.well_beats(2, read):
            folder.execute(model.OP_BEAT, 0, beat)
        self.assertEqual([packet.records[0] >> 64 & 0xff for packet in folder.packets], [1, 0])
        self.assertEqual([packet.engine for packet in folder.packets], [0, 0])

    def test_core_reset_marks_in_flight(self):
        folder = model.Folder()
        call = make_call(2, 2, 2)
        folder.execute(model.OP_BEAT, 0, make_beat(1, [call], start=True, end=True))
        folder.execute(model.OP_DRAIN, 0, 0)
        folder.execute(model.OP_BEAT, 0, make_beat(2, [call], start=True, end=True))
        folder.execute(model.OP_BEAT, 0, make_beat(3, [call], start=True))
        folder.execute(model.OP_CORE_RESET, 8, 0)
        folder.execute(model.OP_BEAT, 0, make_beat(3, [call], end=True))
        folder.execute(model.OP_IDLE, 256, 0)
        self.assertEqual([(packet.tag, packet.optional) for packet in folder.packets], [(1, False), (2, True)])
        self.assertEqual(self.read(folder, model.REG_ERR_NOTOPEN), 1)
        self.assertEqual(self.read(folder, 0x104), 0)

    def test_unsettled_counter_read_is_refused(self):
        folder = model.Folder()
        folder.execute(model.OP_BEAT, 0, make_beat(1, [make_call(0, 1, 1)], start=True))
        with self.assertRaises(model.ModelError):
            folder.execute(model.OP_READ, model.REG_ERR_NOTOPEN, 0)


if __name__ == "__main__":
    unittest.main(verbosity=1)
