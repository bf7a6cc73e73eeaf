import unittest

from model import timetag
from model.timeline import Timeline
from model.tests import reference as ref


def level_at(changes, time_fs):
    level = None
    for when, value in changes:
        if when > time_fs:
            break
        level = value
    return level


class MarkerTest(unittest.TestCase):

    def test_waveform_by_hand(self):
        rise = 5_000_000_000
        changes = timetag.transitions([(rise, 0xC00001)])
        # high 200 ns, low 300 ns, tag 1100 0000 0000 0000 0000 0001 from 500 ns at 100 ns a bit
        self.assertEqual(changes, [(0, 0), (rise, 1), (rise + 200_000_000, 0),
                                   (rise + 500_000_000, 1), (rise + 700_000_000, 0),
                                   (rise + 2_800_000_000, 1), (rise + 2_900_000_000, 0)])

    def test_every_bit_position(self):
        rise = 1_000_000_000
        for bit in range(24):
            tag = 1 << (23 - bit)
            changes = timetag.transitions([(rise, tag)])
            start = rise + 500_000_000 + bit * 100_000_000
            self.assertEqual(changes[3:], [(start, 1), (start + 100_000_000, 0)], bit)

    def test_levels_against_reference(self):
        rise = 3_000_000_000
        for tag in (0, 0xFFFFFF, 0xA5A5A5, 0x5A5A5A, 0xC00000, 1000):
            changes = timetag.transitions([(rise, tag)])
            for start, end, level in ref.marker_segments(rise, tag):
                self.assertEqual(level_at(changes, start), level, (tag, start))
                self.assertEqual(level_at(changes, end - 1), level, (tag, end))
            self.assertEqual(level_at(changes, rise - 1), 0)
            self.assertEqual(level_at(changes, rise + ref.MARKER_SPAN_FS), 0)

    def test_all_ones_tag_has_one_pulse(self):
        rise = 0
        changes = timetag.transitions([(rise + 10, 0xFFFFFF)])
        self.assertEqual(changes[-2:], [(10 + 500_000_000, 1), (10 + 2_900_000_000, 0)])

    def test_tag_wraps(self):
        changes = timetag.transitions([(0, 1 << 24), (500_000_000_000, (1 << 24) + 3)])
        self.assertEqual(changes[1:3], [(0, 1), (200_000_000, 0)])
        self.assertEqual(len(changes), 3 + 4)


class SlotBoundaryTest(unittest.TestCase):

    def test_markers_rise_at_slot_boundaries(self):
        timeline = Timeline(480, 2 ** 24 - 2, 24_000_000_000)
        markers = timetag.scripted_markers(timeline, 5, [])
        for k, (rise, tag) in enumerate(markers):
            self.assertEqual(rise, 24_000_000_000 + k * 480 * 97_656_250 // 3)
            self.assertEqual(tag, (2 ** 24 - 2 + k) % 2 ** 24)
        self.assertEqual([tag for _, tag in markers], [16777214, 16777215, 0, 1, 2])
        self.assertEqual(markers[1][0] - markers[0][0], 15_625_000_000)

    def test_full_slot_boundary(self):
        timeline = Timeline(15360, 7, 24_000_000_000)
        markers = timetag.scripted_markers(timeline, 3, [])
        self.assertEqual([rise for rise, _ in markers],
                         [24_000_000_000, 524_000_000_000, 1_024_000_000_000])

    def test_sample_instants(self):
        timeline = Timeline(480, 0, 0)
        self.assertEqual([timeline.time_fs(a) for a in range(4)], [0, 32_552_083, 65_104_166, 97_656_250])

    def test_sample_at_an_instant(self):
        # Sample 1 is at floor(97,656,250 / 3) fs, so that instant belongs to sample 1.
        timeline = Timeline(480, 0, 0)
        self.assertEqual(timeline.sample_at(32_552_082), 0)
        self.assertEqual(timeline.sample_at(32_552_083), 1)
        self.assertEqual(timeline.sample_at(65_104_166), 2)


if __name__ == "__main__":
    unittest.main()
