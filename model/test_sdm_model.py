"""Reference model self-tests"""

import copy
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdm_model import (ALIGN_MIN_DELAY, DITHER, WORDS_BEHIND, Block, egress_overruns, egress_schedule,
                       loop_pass, lfsr_step, pack_word, spacing_ok)


def coefficient_row(**fields):
    names = ["r0", "r1", "r2", "r3", "b", "f1", "f2", "f3", "k0", "k1", "k2", "k3", "g", "limit"]
    return [fields.get(name, 0) & 0x3FFFF for name in names]


def constant_source(value):
    return lambda stream, epoch, index: value


class Dither(unittest.TestCase):

    def test_first_values(self):
        register = 1
        seen = []
        for _ in range(20):
            seen.append(register)
            register = lfsr_step(register)
        self.assertEqual(seen[17], 0x20000)
        self.assertEqual(seen[18], 0x40001)
        self.assertEqual(seen[19], 0x80002)

    def test_signed_low_half(self):
        self.assertEqual(DITHER(0), 1)
        self.assertEqual(DITHER(15), -32768)
        self.assertEqual(DITHER(16), 0)
        self.assertEqual(DITHER(18), 1)


class LoopArithmetic(unittest.TestCase):
    """Values worked by hand from the loop equations."""

    state = ([100000, 0, 0, 3 << 20], [7, 0, 0, 0])

    def test_update(self):
        row = coefficient_row(r0=32768, b=65536, f1=65536, k3=4096, limit=131071)
        v, state, overload = loop_pass(row, self.state, 1000, 0)
        self.assertEqual(v, 3)
        self.assertFalse(overload)
        self.assertEqual(state[0], [305993, 100000, 0, 0])
        self.assertEqual(state[1], [100000, 0, 0, (3 << 20) - 196608])

    def test_specification_example(self):
        row = coefficient_row(r0=100000, r1=-90000, r2=80000, r3=-70000, b=65536, f1=65536, f2=60000,
                              f3=50000, k0=4096, k1=2048, k2=1024, k3=512, g=8192, limit=131071)
        state = ([1000000, -500000, 250000, 3000000], [900000, -400000, 200000, 2900000])
        v, new_state, overload = loop_pass(row, state, 12345, -3000)
        self.assertEqual(v, 2)
        self.assertFalse(overload)
        self.assertEqual(new_state[0], [3786198, 2086645, -352589, -5913612])
        self.assertEqual(new_state[1], [868928, -565536, 217232, 2983616])

    def test_floor_shift(self):
        row = coefficient_row(r0=-1, limit=131071)
        _, state, _ = loop_pass(row, ([100000, 0, 0, 0], [0] * 4), 0, 0)
        self.assertEqual(state[0][0], -2)
        row = coefficient_row(g=16384, limit=131071)
        v, _, _ = loop_pass(row, None, 0, -1)
        self.assertEqual(v, -1)

    def test_overload_limit(self):
        row = coefficient_row(r0=32768, b=65536, f1=65536, k3=4096, limit=4000)
        v, state, overload = loop_pass(row, self.state, 1000, 0)
        self.assertTrue(overload)
        self.assertEqual(v, 3)
        self.assertEqual(state, ([0] * 4, [0] * 4))

    def test_overload_range(self):
        row = coefficient_row(b=65536, limit=262143)
        _, _, overload = loop_pass(row, None, 32767, 0)
        self.assertFalse(overload)
        _, _, overload = loop_pass(row, ([0] * 4, [-200000, 0, 0, 0]), 32767, 0)
        self.assertTrue(overload)

    def test_clamp_and_dither(self):
        row = coefficient_row(limit=131071)
        self.assertEqual(loop_pass(row, ([0, 0, 0, 9 << 20], [0] * 4), 0, 0)[0], 7)
        self.assertEqual(loop_pass(row, ([0, 0, 0, -(9 << 20)], [0] * 4), 0, 0)[0], -8)
        row = coefficient_row(g=131071, limit=131071)
        self.assertEqual(loop_pass(row, ([0, 0, 0, 262142], [0] * 4), 0, -32768)[0], 0)
        self.assertEqual(loop_pass(row, ([0, 0, 0, 262141], [0] * 4), 0, -32768)[0], -1)


class SwapSpacing(unittest.TestCase):

    def table(self, entries):
        table = [None] * 64
        for index, stream in entries.items():
            table[index] = stream
        return table

    def test_inside_shadow(self):
        empty = [None] * 64
        self.assertTrue(spacing_ok(empty, self.table({0: 5, 8: 5})))
        self.assertFalse(spacing_ok(empty, self.table({0: 5, 7: 5})))
        self.assertFalse(spacing_ok(empty, self.table({60: 5, 3: 5})))
        self.assertTrue(spacing_ok(empty, self.table({60: 5, 4: 5})))

    def test_across_boundary(self):
        shadow = self.table({0: 3})
        self.assertTrue(spacing_ok(self.table({56: 3}), shadow))
        self.assertFalse(spacing_ok(self.table({57: 3}), shadow))
        self.assertTrue(spacing_ok(self.table({57: 4}), shadow))


class Running(unittest.TestCase):
    """A block after sync, with a flip at frame 2 and a swap at frame 3."""

    def setUp(self):
        self.block = Block(source=constant_source(1000))
        self.row = coefficient_row(r0=32768, b=65536, f1=65536, f2=65536, f3=65536, k3=4096,
                                   g=8192, limit=131071)

    def start(self, table, trim=0):
        block = self.block
        block.reset_core(0)
        block.sync(10)
        for stream in set(s for s in table.values()):
            block.write_trim(stream, trim)
            for index, value in enumerate(self.row):
                block.write_coefficient(stream, index, value)
        block.write_mask("flip", 0, 0xFFFFFFFF)
        self.assertTrue(block.request("flip", 2, 40))
        for index, stream in table.items():
            block.write_shadow(index, True, stream)
        self.assertTrue(block.request("swap", 3, 60, 120))
        return block


class PassLevel(Running):

    def test_fill_and_words(self):
        block = self.start({i * 8: 0 for i in range(8)}, trim=5)
        block.run_until(block.frame_start_edge(10))
        epoch = block.current(0)
        self.assertEqual(epoch.start_edge, block.frame_start_edge(3))
        self.assertEqual(epoch.passes, 7 * 8)
        self.assertEqual(len(epoch.words), 3)
        self.assertEqual(epoch.samples[:2], [1000, 1000])

        # replay the epoch by hand
        state = None
        outputs = []
        for p in range(16):
            sample = 1000 if p >= 5 + ALIGN_MIN_DELAY else 0
            offset = 3 * 64 + (p // 8) * 64 + (p % 8) * 8
            v, state, _ = loop_pass(self.row, state, sample, DITHER(offset))
            outputs.append(v)
        self.assertEqual(epoch.words[0], pack_word(outputs))

    def test_restart_discards_partial_word(self):
        block = self.start({i * 8: 0 for i in range(8)})
        block.write_mask("restart", 0, 1)
        self.assertTrue(block.request("restart", 6, block.frame_start_edge(4) + 20))
        block.run_until(block.frame_start_edge(9))
        first, second = block.epochs[0][-2:]
        self.assertEqual(first.end, "restart")
        self.assertEqual(first.passes, 24)
        self.assertEqual(len(first.words), 1)
        self.assertEqual(len(first.nibbles), 8)
        self.assertEqual(second.passes, 24)
        self.assertEqual(len(second.words), 1)

    def test_restart_in_consecutive_frames(self):
        self.block = Block(source=lambda stream, epoch, index: 1000 + 100 * epoch + index)
        block = self.start({i * 8: 0 for i in range(8)})
        block.write_mask("restart", 0, 1)
        self.assertTrue(block.request("restart", 6, block.frame_start_edge(4) + 20))
        self.assertFalse(block.request("restart", 7, block.frame_start_edge(6) - 2))
        self.assertTrue(block.request("restart", 7, block.frame_start_edge(6) - 1))
        block.run_until(block.frame_start_edge(10))
        middle, last = block.epochs[0][-2:]

        # word 0 of the middle numbering is complete before the second restart
        second = block.frame_start_edge(7)
        self.assertEqual((middle.start_edge, middle.end_edge), (block.frame_start_edge(6), second))
        self.assertEqual(middle.passes, 8)
        self.assertLess(max(middle.captures[:2]), second)

        # passes 12 to 15 of the last numbering take its own samples
        state = None
        outputs = []
        for p in range(16):
            sample = 1000 + 100 * last.number + p - ALIGN_MIN_DELAY if p >= ALIGN_MIN_DELAY else 0
            v, state, _ = loop_pass(self.row, state, sample, DITHER((7 + p // 8) * 64 + (p % 8) * 8))
            outputs.append(v)
        self.assertEqual(last.words[0], pack_word(outputs))
        self.assertEqual(last.underruns, [])

    def test_refused_requests(self):
        block = self.start({0: 1})
        edge = block.frame_start_edge(5) + 10
        self.assertFalse(block.request("restart", 5, edge))
        self.assertFalse(block.request("restart", 5 + 32768, edge))
        self.assertTrue(block.request("restart", 5 + 32767, edge))
        self.assertFalse(block.request("restart", 9, edge + 40))
        block.write_shadow(4, True, 1)
        self.assertFalse(block.request("swap", 9, edge + 40))

    def test_sync_drops_armed(self):
        block = self.start({0: 1})
        self.assertTrue(block.request("restart", 20, block.frame_start_edge(5)))
        block.sync(block.frame_start_edge(6) + 7)
        self.assertTrue(block.dropped["restart"])
        self.assertIsNone(block.armed["restart"])
        self.assertEqual(block.epochs[1][-2].end, "sync")


class RequestTiming(Running):
    """Edges around I, the edge that issues slot 0 of the target frame."""

    def test_last_edge_to_accept(self):
        block = self.start({0: 1})
        start = block.frame_start_edge(8)
        self.assertTrue(block.request("restart", 8, start - 3))
        self.block = Block(source=constant_source(1000))
        block = self.start({0: 1})
        self.assertFalse(block.request("restart", 8, start - 2))

    def test_flip_stays_armed(self):
        block = self.start({0: 1})
        block.write_mask("flip", 0, 1)
        start = block.frame_start_edge(6)
        self.assertTrue(block.request("flip", 6, start - 100))
        self.assertEqual(block.armed_window("flip", start + 30, start + 30), (6, True))
        self.assertEqual(block.armed_window("flip", start + 31, start + 40), (None, True))
        self.assertEqual(block.armed_window("flip", start + 20, start + 40), (None, False))
        self.assertTrue(block.flip_blocked(0, start + 30))
        self.assertFalse(block.request("flip", 9, start + 30))
        self.assertTrue(block.request("flip", 9, start + 31))

    def test_swap_ends_before_slot_zero(self):
        block = self.start({0: 1})
        block.write_shadow(32, True, 1)
        start = block.frame_start_edge(7)
        self.assertTrue(block.request("swap", 7, start - 150))
        self.assertEqual(block.armed_window("swap", start - 2, start - 2), (7, True))
        self.assertEqual(block.armed_window("swap", start - 1, start - 1), (None, True))

    def test_sync_before_frame(self):
        for lead, dropped in ((4, True), (3, False)):
            self.block = Block(source=constant_source(1000))
            block = self.start({0: 1})
            block.write_shadow(32, True, 1)
            start = block.frame_start_edge(7)
            self.assertTrue(block.request("swap", 7, start - 150))
            block.sync(start - lead)
            self.assertEqual(block.dropped["swap"], dropped)
            self.assertEqual(block.slots_register(1), 1 if dropped else 2)


class IngressOrder(Running):
    """A beat of a 1-slot stream falls due one edge before a beat of an 8-slot stream."""

    table = {9: 1, **{2 + 8 * k: 0 for k in range(8)}}

    def waiting_pair(self):
        block = self.start(self.table)
        start = block.frame_start_edge(4)
        block.run_until(start + 16)
        single, wide = block.current(1), block.current(0)
        self.assertEqual(single.due_edges[0], start + 9)
        self.assertEqual(wide.due_edges[4], start + 10)
        return start, single, wide

    def test_earliest_due_first(self):
        start, single, wide = self.waiting_pair()
        self.assertEqual(single.captures[0], start + 12)
        self.assertEqual(wide.captures[4], start + 14)

    def test_former_order(self):
        self.block = Block(source=constant_source(1000), slots_first=True)
        start, single, wide = self.waiting_pair()
        self.assertEqual(wide.captures[4], start + 12)
        self.assertEqual(single.captures[0], start + 14)

    def test_stream_without_slots(self):
        block = self.start(self.table)

        # hold the 1-slot stream's beats past the swap that takes its slot
        block.hold[1] = block.frame_start_edge(8)
        block.write_shadow(9, False, 0)
        self.assertTrue(block.request("swap", 7, block.frame_start_edge(6)))
        block.run_until(block.frame_start_edge(10))
        self.assertEqual(block.slots_register(1), 0)
        self.assertEqual(block.current(1).due, 2)
        self.assertEqual(block.current(1).captures, [])


class FallingBehind(Running):
    """An 8-slot stream at trim 0 whose beats are held from word 4 on, one pass every 8 edges."""

    first_held = 4

    def held_stream(self, last_missing_word):
        block = self.start({i * 8: 0 for i in range(8)})
        start = block.frame_start_edge(3)

        def pass_edge(number):
            return start + 8 * number

        def read_edge(word):
            return pass_edge(4 * word + ALIGN_MIN_DELAY)

        # hold from the due edge of the word's even beat until just after a read
        block.run_until(pass_edge(4 * self.first_held + 1))
        epoch = block.current(0)
        self.assertEqual(len(epoch.captures), 2 * self.first_held)
        release = read_edge(last_missing_word) + 2
        block.hold[0] = release
        return block, epoch, read_edge, release

    def test_past_limit_stays_behind(self):
        word = self.first_held + WORDS_BEHIND
        block, epoch, read_edge, release = self.held_stream(word)
        block.run_until(release + 64 * 20)
        self.assertEqual(epoch.words_missing, WORDS_BEHIND + 1)
        self.assertEqual(epoch.behind, read_edge(word))

        # every pass from that read on takes 0, although the held beats have all arrived since
        self.assertGreater(len(epoch.captures), 2 * (word + 8))
        later = list(range(read_edge(word), block.edge, 8))
        self.assertEqual([edge for edge in epoch.underruns if edge >= read_edge(word)], later)

        # a restart clears it
        block.write_mask("restart", 0, 1)
        target = block.frame_at(block.edge) + 2
        self.assertTrue(block.request("restart", target, block.edge))
        block.run_until(block.frame_start_edge(target + 20))
        self.assertEqual(epoch.end, "restart")
        restarted = block.current(0)
        self.assertIsNone(restarted.behind)
        self.assertEqual(restarted.underruns, [])

    def test_at_limit_recovers(self):
        word = self.first_held + WORDS_BEHIND - 1
        block, epoch, read_edge, release = self.held_stream(word)
        block.run_until(release + 64 * 20)
        self.assertEqual(epoch.words_missing, WORDS_BEHIND)
        self.assertIsNone(epoch.behind)

        # the reads miss their words until the 128 released beats have been sent, two edges apart
        self.assertIn(read_edge(word + 1), epoch.underruns)
        self.assertLess(max(epoch.underruns), release + 64 * 6)


class EgressTiming(Running):

    def test_single_stream(self):
        block = self.start({i * 8: 0 for i in range(8)})
        stop = block.frame_start_edge(12)
        block.run_until(stop)
        grants, overruns = egress_schedule(block, stop)
        self.assertEqual(overruns, set())
        epoch = block.current(0)
        self.assertEqual(len(epoch.word_edges), 4)
        for number, edge in enumerate(epoch.word_edges):
            grant = grants[(0, epoch.number, number)]
            self.assertEqual((grant - block.sync_edge) % 4, 0)
            self.assertTrue(edge + 16 <= grant < edge + 20)

    def test_sync_discards_words_in_flight(self):
        # A sync four edges after a word's last pass discards that word; one 40 edges after keeps it
        for lead, lost in ((4, 1), (40, 0)):
            self.setUp()
            block = self.start({i * 8: 0 for i in range(8)})
            block.run_until(block.frame_start_edge(12))
            trial = copy.deepcopy(block)
            trial.run_until(block.edge + 256)
            last = min(edge for edge in trial.current(0).word_edges if edge >= block.edge)
            block.sync(last + lead)
            epoch = block.epochs[0][-2]
            self.assertEqual(epoch.end, "sync")
            self.assertEqual(epoch.word_edges[-1], last)
            self.assertEqual(len(epoch.words) - epoch.maximum_words(), lost)
            self.assertEqual(epoch.minimum_words(0, 0), max(0, epoch.maximum_words() - 2))


class EgressOrder(unittest.TestCase):
    """56 single-slot streams complete together beside an 8-slot stream."""

    def test_burst(self):
        block = Block(source=constant_source(0))
        row = coefficient_row(g=65536, limit=131071)
        block.sync(10)
        table = {}
        for i in range(8):
            table[i * 8] = 63
        stream = 0
        for index in range(64):
            if index not in table:
                table[index] = stream
                stream += 1
        for s in set(table.values()):
            for index, value in enumerate(row):
                block.write_coefficient(s, index, value)
        block.write_mask("flip", 0, 0xFFFFFFFF)
        block.write_mask("flip", 1, 0xFFFFFFFF)
        self.assertTrue(block.request("flip", 1, 20))
        for index, s in table.items():
            block.write_shadow(index, True, s)
        self.assertTrue(block.request("swap", 2, 40, 100))
        stop = block.frame_start_edge(40)
        block.run_until(stop)
        self.assertEqual(egress_overruns(block, stop), set())
        self.assertIn(63, egress_overruns(block, stop, first_come=True))


if __name__ == "__main__":
    unittest.main(verbosity=1)
