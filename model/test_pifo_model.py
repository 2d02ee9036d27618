import json
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pifo_model
from pifo_model import (CAPACITY, INCREMENT_MAX, RANK_MASK, Pifo, RankUnit, Scheduler,
                        increment, rank_before, serial_difference)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def load_case(name):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


def run_case(name, scheduler=None):
    case = load_case(name)
    scheduler = scheduler or Scheduler()
    results = scheduler.run(case["events"])
    return [list(result) for result in results], case["results"]


# FAULTY VARIANTS

class BackwardRankUnit(RankUnit):
    def observe_result(self, rank):
        self.vtime = rank


class UnboundedRankUnit(RankUnit):
    def admitted(self, finish):
        return True


class UnclampedRankUnit(RankUnit):
    def finish_time(self, flow, length, path_empty=False):
        step = min((length * self.winv[flow]) >> self.shift, INCREMENT_MAX)
        if self.tag_live(flow) and not path_empty:
            return (self.flast[flow] + step) & RANK_MASK
        return (self.vtime + step) & RANK_MASK


def scheduler_with(rank_unit_class):
    scheduler = Scheduler()
    scheduler.rank_unit = rank_unit_class()
    return scheduler


# INCREMENT AND SERIAL ORDER

class IncrementTest(unittest.TestCase):

    def test_reset_values(self):
        self.assertEqual(increment(1500, 256, 8), 1500)

    def test_clamp_low(self):
        self.assertEqual((72 * 14) >> 10, 0)
        self.assertEqual(increment(72, 14, 10), 1)

    def test_clamp_high(self):
        self.assertEqual(increment(16383, 16383, 0), INCREMENT_MAX)

    def test_serial_order_wraps(self):
        self.assertTrue(rank_before(RANK_MASK - 5, 10))
        self.assertFalse(rank_before(10, RANK_MASK - 5))
        self.assertEqual(serial_difference(10, RANK_MASK - 5), 16)

    def test_serial_limit(self):
        self.assertTrue(rank_before(0, (1 << 17) - 1))
        self.assertTrue(rank_before(1 << 17, 0))


# RANK UNIT RULES

class RankUnitTest(unittest.TestCase):

    def test_live_tag(self):
        unit = RankUnit()
        unit.vtime = 1000
        unit.flast[3] = 5000
        self.assertEqual(unit.finish_time(3, 100), 5100)

    def test_stale_tag_behind(self):
        unit = RankUnit()
        unit.vtime = 9000
        unit.flast[3] = 5000
        self.assertEqual(unit.finish_time(3, 100), 9100)

    def test_stale_tag_far_ahead(self):
        unit = RankUnit()
        unit.vtime = 0
        unit.flast[3] = 70000
        self.assertEqual(unit.finish_time(3, 100), 100)

    def test_empty_path_uses_v(self):
        unit = RankUnit()
        unit.vtime = 1000
        unit.flast[3] = 5000
        self.assertEqual(unit.finish_time(3, 100, path_empty=True), 1100)

    def test_admission(self):
        unit = RankUnit()
        unit.vtime = 100
        self.assertTrue(unit.admitted(100 + 65535))
        self.assertFalse(unit.admitted(100 + 65536))

    def test_v_moves_forward_only(self):
        unit = RankUnit()
        unit.observe_result(65000)
        unit.observe_result(10)
        self.assertEqual(unit.vtime, 65000)
        unit.observe_result(65000)
        self.assertEqual(unit.vtime, 65000)

    def test_v_wraps_forward(self):
        unit = RankUnit()
        unit.vtime = RANK_MASK - 100
        unit.observe_result(50)
        self.assertEqual(unit.vtime, 50)

    def test_scrub_raises_far_tags(self):
        unit = RankUnit()
        unit.vtime = 200000
        unit.flast[1] = 200000 - 65537
        unit.flast[2] = 200000 - 65536
        unit.flast[3] = 200000 + 1000
        unit.flast[4] = 200000 - 3 * 65536
        unit.flast[5] = 200000 - 3 * 65536 - 1
        unit.scrub()
        self.assertEqual(unit.flast[1], 200000)
        self.assertEqual(unit.flast[2], 200000 - 65536)
        self.assertEqual(unit.flast[3], 200000 + 1000)
        self.assertEqual(unit.flast[4], 200000)
        self.assertEqual(unit.flast[5], 200000 - 3 * 65536 - 1)

    def test_scrub_bound(self):
        # A tag left 2^16 behind V stays stale while V moves at most 2^17
        # before the next visit, and reads as live beyond that.
        for move, live in ((131071, False), (131072, False), (131073, True)):
            unit = RankUnit()
            unit.vtime = 100000
            unit.flast[7] = 100000 - 65536
            unit.scrub()
            self.assertEqual(unit.flast[7], 100000 - 65536)
            unit.vtime = (100000 + move) & RANK_MASK
            self.assertEqual(unit.tag_live(7), live)


# PIFO ORDER

class PifoTest(unittest.TestCase):

    def test_extract_order(self):
        tree = Pifo()
        for rank in (50, 10, 30, 20):
            tree.insert(rank, rank)
        self.assertEqual([tree.extract()[0] for _ in range(4)], [10, 20, 30, 50])

    def test_extract_across_wrap(self):
        tree = Pifo()
        tree.insert(5, 1)
        tree.insert(RANK_MASK - 5, 2)
        self.assertEqual(tree.extract()[1], 2)

    def test_ties_are_free(self):
        tree = Pifo()
        tree.insert(7, 1)
        tree.insert(7, 2)
        self.assertTrue(tree.allowed(7))
        self.assertFalse(tree.allowed(8))

    def test_capacity(self):
        tree = Pifo()
        for index in range(CAPACITY):
            tree.insert(index, 0)
        with self.assertRaises(OverflowError):
            tree.insert(0, 0)

    def test_random_against_sort(self):
        generator = random.Random(5)
        tree = Pifo()
        base = 200000
        ranks = [(base + generator.randrange(60000)) & RANK_MASK for _ in range(500)]
        for rank in ranks:
            tree.insert(rank, 0)
        out = [tree.extract()[0] for _ in ranks]
        unwrapped = [(rank - base) & RANK_MASK for rank in out]
        self.assertEqual(unwrapped, sorted(unwrapped))


# DIRECTED SEQUENCES

class SequenceTest(unittest.TestCase):

    def test_v_forward_case(self):
        got, expected = run_case("v_forward.json")
        self.assertEqual(got, expected)

    def test_v_forward_case_catches_backward_v(self):
        with self.assertRaises(AssertionError):
            run_case("v_forward.json", scheduler_with(BackwardRankUnit))

    def test_admission_window_case(self):
        got, expected = run_case("admission_window.json")
        self.assertEqual(got, expected)

    def test_admission_window_case_catches_unbounded_admission(self):
        with self.assertRaises(AssertionError):
            run_case("admission_window.json", scheduler_with(UnboundedRankUnit))

    def test_interleaved_flows(self):
        got, expected = run_case("interleaved_flows.json")
        self.assertEqual(got, expected)

    def test_stale_tag_after_wrap(self):
        got, expected = run_case("stale_tag.json")
        self.assertEqual(got, expected)

    def test_stale_tag_needs_scrub(self):
        case = load_case("stale_tag.json")
        events = [event for event in case["events"] if event["op"] != "scrub"]
        results = Scheduler().run(events)
        self.assertNotEqual([list(result) for result in results], case["results"])

    def test_r3_sequence_span(self):
        # The tree holds D, B is stamped from V = 0, D leaves before B lands and C is
        # stamped from the new V; live ranks must stay within 2^17 of each other.
        scheduler = Scheduler()
        scheduler.set_shift(0)
        for flow in (1, 2, 3):
            scheduler.set_weight(flow, 10)
        scheduler.enqueue(1, 6000)
        scheduler.enqueue(2, 5, land=False)
        scheduler.dequeue(land=False)
        scheduler.land()
        scheduler.enqueue(3, 6553)
        ranks = [entry[0] for entry in scheduler.tree.entries]
        for first in ranks:
            for second in ranks:
                self.assertLess(abs(serial_difference(first, second)), 1 << 17)
        self.assertEqual(scheduler.dequeue(), (2, 50))
        self.assertEqual(scheduler.dequeue(), (3, 60000 + 65530))

    def test_zero_increment_does_not_starve(self):
        scheduler = Scheduler()
        scheduler.set_shift(10)
        scheduler.set_weight(30, 14)
        scheduler.set_weight(31, 14)
        for _ in range(60):
            scheduler.enqueue(30, 72)
        for _ in range(3):
            scheduler.enqueue(31, 1500)
        order = [scheduler.dequeue()[0] for _ in range(63)]
        positions = [index for index, flow in enumerate(order) if flow == 31]
        self.assertEqual(len(positions), 3)
        for count, position in enumerate(positions):
            self.assertLessEqual(position, 21 * (count + 1))

    def test_zero_increment_starves_without_clamp(self):
        scheduler = scheduler_with(UnclampedRankUnit)
        scheduler.set_shift(10)
        scheduler.set_weight(30, 14)
        scheduler.set_weight(31, 14)
        for _ in range(60):
            scheduler.enqueue(30, 72)
        for _ in range(3):
            scheduler.enqueue(31, 1500)
        order = [scheduler.dequeue()[0] for _ in range(60)]
        self.assertNotIn(31, order)

    def test_random_traffic_keeps_flow_order(self):
        generator = random.Random(11)
        scheduler = Scheduler()
        sent = {}
        for step in range(3000):
            if generator.random() < 0.55 or len(scheduler.tree) == 0:
                flow = generator.randrange(64)
                scheduler.enqueue(flow, generator.randrange(64, 1519))
                sent[flow] = sent.get(flow, 0) + 1
            else:
                before = list(scheduler.tree.entries)
                flow, rank = scheduler.dequeue()
                self.assertTrue(all(not rank_before(entry[0], rank) for entry in before))
        self.assertFalse(scheduler.waiting)


if __name__ == "__main__":
    unittest.main()
