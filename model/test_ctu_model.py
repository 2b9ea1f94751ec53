#!/usr/bin/env python3
# ============================================================================
# test_ctu_model.py
# Self-test of the reference model and its vectors
# ============================================================================

import os
import random
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import ctu_model as model  # noqa: E402

TWO_40 = 1 << 40


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


class Servo(unittest.TestCase):

    def test_negative_stamp_sum(self):
        result = model.servo_result(1000, 900, 950, 1250, 16384)
        self.assertEqual(result.path_delay, 100)
        self.assertEqual(model.signed(result.offset_term), -200)
        self.assertEqual(result.target, 16584)

    def test_far_end_ahead_behind_and_across_the_wrap(self):
        for t1 in (0, 1000, TWO_40 - 300, 0x55_0000_0000):
            for far_ahead in (0, 5000, -5000, 1 << 38, -(1 << 38), (1 << 39) - 4096, -(1 << 39) + 4096):
                t2 = model.wrap(t1 + 900 + far_ahead)
                t3 = model.wrap(t2 + 400)
                t4 = model.wrap(t3 - far_ahead + 900)
                result = model.servo_result(t1, t2, t3, t4, 0)
                self.assertEqual(result.path_delay, 900)
                self.assertEqual(model.signed(result.offset_term), far_ahead)

    def test_halving_rounds_down(self):
        self.assertEqual(model.signed(model.path_delay(0, 0, 3, 0)), -2)
        self.assertEqual(model.path_delay(0, 1000, 1000, 2001), 1000)

    def test_slew(self):
        self.assertEqual(model.slew(100, 10_000, 16), 116)
        self.assertEqual(model.slew(100, 0, 16), 84)
        self.assertEqual(model.slew(100, 116, 16), 116)
        self.assertEqual(model.slew(100, 84, 16), 84)
        self.assertEqual(model.slew(100, 5000, 0), 100)
        self.assertEqual(model.slew(TWO_40 - 5, 20, 16), 11)
        self.assertEqual(model.slew(0, 1 << 39, 16), TWO_40 - 16)

    def test_servo_locks_then_slews(self):
        servo = model.Servo(latency=16384, slew_step=16)
        self.assertEqual(servo.response(1000, 900, 950, 1250), 16384)
        servo.enable(True)
        self.assertEqual(servo.response(1000, 900, 950, 1250), 16584)
        self.assertEqual(servo.response(1000, 1000, 1050, 1250), 16584 - 16)
        servo.enable(False)
        self.assertEqual(servo.offset, 16384)


class Cells(unittest.TestCase):

    def test_header_layout(self):
        blocks = [(0b01 << 64) | 0x11] + [(0b10 << 64) | index for index in range(1, 7)]
        beats = model.pack_cell(blocks, 5, 0x12_3456_789A)
        header = beats[0] >> 64
        self.assertEqual(header >> 63, 0)
        self.assertEqual((header >> 54) & 0x3F, 5)
        self.assertEqual((header >> 40) & 0b11, 0b01)
        self.assertEqual((header >> 52) & 0b11, 0b10)
        self.assertEqual(header & (TWO_40 - 1), 0x12_3456_789A)
        self.assertEqual(beats[0] & model.PAYLOAD_MASK, 0x11)
        self.assertEqual(beats[1], (2 << 64) | 1)
        self.assertEqual(beats[3], (6 << 64) | 5)

    def test_round_trip(self):
        rng = random.Random(7)
        for _ in range(200):
            blocks = [rng.getrandbits(66) for _ in range(7)]
            sequence = rng.randrange(64)
            tag = rng.getrandbits(40)
            lane = rng.randrange(8)
            cell = model.unpack_cell(model.pack_cell(blocks, sequence, tag, lane))
            self.assertEqual(cell, model.Cell(False, lane, sequence, tag, blocks))

    def test_lane_field_written_by_the_top(self):
        beats = model.pack_cell([model.FILLER_BLOCK] * 7, 9, 77)
        cell = model.unpack_cell([model.set_lane(beats[0], 6)] + beats[1:])
        self.assertEqual((cell.lane, cell.sequence, cell.tag), (6, 9, 77))

    def test_filler_block(self):
        self.assertEqual(model.FILLER_BLOCK, 0x2_0000_0000_0000_001E)

    def test_probe_round_trip(self):
        beats = model.pack_probe(model.KIND_PROBE_RESPONSE, 3, 0xA5, 1, 2, 3, TWO_40 - 1)
        self.assertEqual(model.unpack_probe(beats),
                         model.Probe(model.KIND_PROBE_RESPONSE, 3, 0xA5, 1, 2, 3, TWO_40 - 1))
        self.assertEqual(model.pack_probe(model.KIND_PROBE_REQUEST, 1, 2, 3, 4)[2], 0)

    def test_tag(self):
        self.assertEqual(model.ingress_tag(1000), 904)
        self.assertEqual(model.ingress_tag(10), TWO_40 - 86)


class Time(unittest.TestCase):

    def test_increment(self):
        times = model.tod_sequence(0, 19)
        self.assertEqual(times[9], 128)
        self.assertEqual(times[18], 256)
        steps = [later - earlier for earlier, later in zip(times, times[1:])]
        self.assertEqual(steps[:9], [14, 14, 14, 14, 15, 14, 14, 14, 15])

    def test_load_takes_effect_four_cycles_later(self):
        clock = model.TimeOfDay()
        times = [clock.cycle(load=(cycle == 10), value=TWO_40 - 20) for cycle in range(20)]
        self.assertEqual(times[13], model.tod_sequence(0, 14)[13])
        self.assertEqual(times[14:], model.tod_sequence(TWO_40 - 20, 6))
        self.assertEqual(times[16], 8)

    def test_release_compare(self):
        self.assertTrue(model.is_released(1000, 900, 100))
        self.assertFalse(model.is_released(999, 900, 100))
        self.assertTrue(model.is_released(5, TWO_40 - 10, 10))
        self.assertFalse(model.is_released(TWO_40 - 1, TWO_40 - 10, 10))
        self.assertFalse(model.is_released(0, 1 << 39, 0))
        self.assertTrue(model.is_released(0, (1 << 39) + 1, 0))


class Gaps(unittest.TestCase):

    def test_gap_cells(self):
        check = model.SequenceCheck()
        check.cell(62)
        check.cell(63)
        check.cell(2)
        check.cell(5)
        check.cell(6)
        self.assertEqual(check.gap_cells, 2)
        check.reset()
        check.cell(40)
        self.assertEqual(check.gap_cells, 0)


class TransmitOutput(unittest.TestCase):

    def test_start_depth(self):
        self.assertIsNone(model.start_depth(0))
        self.assertEqual(model.start_depth(7), 0)
        self.assertEqual(model.start_depth(8), 7)
        self.assertEqual(model.start_depth(16), 14)
        self.assertEqual(model.start_depth(22), 21)
        self.assertEqual(model.start_depth(28), 21)
        self.assertIsNone(model.start_depth(29))

    def test_late(self):
        self.assertTrue(model.is_late(100, None))
        self.assertFalse(model.is_late(108, 100))
        self.assertFalse(model.is_late(109, 100))
        self.assertTrue(model.is_late(110, 100))

    def test_old(self):
        self.assertFalse(model.is_old(255))
        self.assertTrue(model.is_old(256))

    def test_sequence_gap(self):
        check = model.SequenceCheck()
        self.assertEqual(check.cell(40), 0)
        self.assertEqual(check.cell(42), 1)
        self.assertEqual(check.cell(43), 0)
        self.assertEqual(check.cell(1), 21)

    def test_gap_slot(self):
        # One cell lost: 14 slots after the block 0 before it, within 3
        for arrival_gap in (11, 14, 17):
            self.assertFalse(model.gap_slot(7, arrival_gap))
            self.assertFalse(model.gap_slot(13, arrival_gap))
            self.assertTrue(model.gap_slot(14, arrival_gap))
        # The window's edges
        self.assertTrue(model.gap_slot(7, 10))
        self.assertFalse(model.gap_slot(14, 18))
        self.assertTrue(model.gap_slot(21, 18))
        # A slot that has passed sends block 0 at once
        self.assertFalse(model.gap_slot(17, 14))
        self.assertTrue(model.gap_slot(18, 14))

    def test_hold(self):
        # None sent yet in the run, and the first cell after a drop
        self.assertFalse(model.block0_held(None, 0, 14, 14, True, True))
        self.assertFalse(model.block0_held(7, 0, 14, 14, True, True, True))
        # Sequence gap with a known arrival gap: the multiple of seven slots
        self.assertTrue(model.block0_held(7, 0, 14, 14, True, True))
        self.assertTrue(model.block0_held(13, 6, 14, 14, True, True))
        self.assertFalse(model.block0_held(14, 7, 14, 14, True, True))
        self.assertFalse(model.block0_held(14, 7, 14, 30, True, True))
        # Sequence gap without time lost
        self.assertFalse(model.block0_held(7, 14, 7, 14, False, True))
        # Sequence gap with an unknown arrival gap: the run's first wait
        self.assertTrue(model.block0_held(20, 13, None, 14, True, True))
        self.assertFalse(model.block0_held(20, 14, None, 14, True, True))
        # Late without a gap: the run's first wait, never when old
        self.assertTrue(model.block0_held(7, 13, 25, 14, True))
        self.assertFalse(model.block0_held(7, 14, 25, 14, True))
        self.assertTrue(model.block0_held(7, 255, 300, 300, True))
        self.assertFalse(model.block0_held(7, 256, 300, 300, True))
        # On time
        self.assertFalse(model.block0_held(7, 5, 7, 14, False))

    def test_block0_time(self):
        # One cell lost, whatever the arrival rounds to
        for arrival in (203, 204, 205):
            self.assertEqual(model.block0_time(207, arrival, 200, 190, 14, True, True), 214)
        # The slot has passed
        self.assertEqual(model.block0_time(219, 204, 200, 190, 14, True, True), 219)
        # Late without a gap: held to the run's first wait, so an arrival
        # that rounds a cycle later leaves a cycle later
        self.assertEqual(model.block0_time(215, 215, 200, 190, 14, True), 229)
        self.assertEqual(model.block0_time(216, 216, 200, 190, 14, True), 230)
        # A gap whose arrival gap is not known, the cell before it old
        self.assertEqual(model.block0_time(264, 260, 250, 0, 14, True, True), 274)
        # After a drop, on time and the first of the run
        self.assertEqual(model.block0_time(207, 204, 200, 190, 14, True, True, True), 207)
        self.assertEqual(model.block0_time(207, 197, 200, 190, 14, False), 207)
        self.assertEqual(model.block0_time(207, 200, None, None, 14, True, True), 207)
        # An old cell is never held
        self.assertEqual(model.block0_time(400, 100, 390, 90, 300, True), 400)


class Vectors(unittest.TestCase):

    def test_files_match_the_generator(self):
        cases = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(cases, "gen_cases.py"), directory], check=True)
            for name in ("servo_cases.hex", "tod_cases.hex", "cell_cases.hex"):
                with open(os.path.join(directory, name)) as fresh, open(os.path.join(cases, name)) as kept:
                    self.assertEqual(fresh.read(), kept.read(), name + " is stale")

    def test_servo_vectors(self):
        words = read_words(os.path.join(ROOT, "tests", "cases", "servo_cases.hex"))
        self.assertEqual(len(words) % 11, 0)
        self.assertGreaterEqual(len(words) // 11, 24)
        self.assertEqual(words[:4], [1000, 900, 950, 1250])
        for start in range(0, len(words), 11):
            t1, t2, t3, t4, latency, before, step, delay, theta, target, after = words[start:start + 11]
            self.assertEqual(model.servo_result(t1, t2, t3, t4, latency), (delay, theta, target))
            self.assertEqual(model.slew(before, target, step), after)

    def test_cell_vectors(self):
        words = read_words(os.path.join(ROOT, "tests", "cases", "cell_cases.hex"))
        self.assertEqual(len(words) % 12, 0)
        self.assertGreaterEqual(len(words) // 12, 16)
        for start in range(0, len(words), 12):
            blocks = words[start:start + 7]
            sequence = words[start + 7] >> 40
            tag = words[start + 7] & (TWO_40 - 1)
            cell = model.unpack_cell(words[start + 8:start + 12])
            self.assertEqual(cell, model.Cell(False, 0, sequence, tag, blocks))


if __name__ == "__main__":
    unittest.main()
