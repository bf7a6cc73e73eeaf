import random
import unittest

from model import constants, frame
from model.tests import reference as ref


def random_beams(rng):
    return [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(48)] for _ in range(4)]


def packed(beams):
    return [[frame.pack_sample(i, q) for i, q in samples] for samples in beams]


class LaneTest(unittest.TestCase):

    def test_idle_word(self):
        for lane in range(ref.LANES):
            self.assertEqual(ref.lane_word(constants.IDLE_WORD, lane), 0xFF00)
            self.assertEqual(ref.lane_bits(constants.IDLE_WORD, lane), [1] * 8 + [0] * 8)
        self.assertEqual(frame.idle_words(3), [constants.IDLE_WORD] * 3)

    def test_lane_order(self):
        # Lane 2 of this word is 0x8001: its first bit is word bit 47, its last word bit 32.
        word = (1 << 47) | (1 << 32)
        self.assertEqual(ref.lane_bits(word, 2), [1] + [0] * 14 + [1])
        self.assertEqual([ref.lane_word(word, lane) for lane in range(8)], [0, 0, 0x8001, 0, 0, 0, 0, 0])


class HeaderTest(unittest.TestCase):

    def test_fields(self):
        word = frame.header_word(0xABCDEF, 0x3BF4, 0b1011)
        lanes = [ref.lane_word(word, lane) for lane in range(8)]
        self.assertEqual(lanes, [0xA5AB, 0xA5CD, 0xA5EF, 0xA53B, 0xA5F4, 0xA50B, 0xA500, 0xA500])

    def test_against_reference(self):
        rng = random.Random(3)
        for _ in range(50):
            slot, index, flags = rng.randrange(1 << 24), rng.randrange(15360), rng.randrange(16)
            self.assertEqual(frame.header_word(slot, index, flags), ref.header(slot, index, flags))

    def test_zero_bytes(self):
        word = frame.header_word(0xFFFFFF, 0xFFFF, 0xF)
        self.assertEqual(word >> 96, 0xA500A500)
        self.assertEqual(ref.lane_word(word, 5), 0xA50F)


class PayloadTest(unittest.TestCase):

    def test_sample_placement(self):
        beams = [[(0, 0)] * 48 for _ in range(4)]
        beams[2][5] = (-1, 0x123)
        words = frame.payload_words(packed(beams))
        # beam 2, sample 5 starts at bit 1152 * 2 + 24 * 5 = 2424, word 18 bit 120
        position = 1152 * 2 + 24 * 5
        self.assertEqual(position, 2424)
        expected = [0] * 36
        expected[18] = 0xFFF123 << 120 & ref.WORD_MASK
        expected[19] = 0xFFF123 >> 8
        self.assertEqual(words, expected)

    def test_i_upper_q_lower(self):
        self.assertEqual(frame.pack_sample(-2048, 2047), 0x8007FF)
        self.assertEqual(frame.pack_sample(1, -1), 0x001FFF)
        self.assertEqual(frame.unpack_sample(0x8007FF), (-2048, 2047))

    def test_against_reference(self):
        rng = random.Random(7)
        for _ in range(10):
            beams = random_beams(rng)
            self.assertEqual(frame.payload_words(packed(beams)), ref.payload(beams))


class FrameTest(unittest.TestCase):

    def test_whole_frame(self):
        rng = random.Random(9)
        beams = random_beams(rng)
        words = frame.frame_words(1234567, 480 * 3 + 96, 0b0111, packed(beams))
        self.assertEqual(words, ref.frame(1234567, 480 * 3 + 96, 0b0111, beams))
        parsed, errors = ref.parse_frame(words)
        self.assertEqual(errors, [])
        self.assertEqual((parsed["slot"], parsed["index"], parsed["flags"]), (1234567, 1536, 7))
        self.assertEqual(parsed["beams"], beams)

    def test_crc_word(self):
        words = frame.frame_words(5, 48, 0, frame.zero_samples())
        self.assertEqual(len(words), 38)
        self.assertEqual(words[37] >> 32, 0)
        self.assertEqual(words[37], ref.crc32(words[:37]))

    def test_zero_frame(self):
        words = frame.frame_words(0, 0, 0, frame.zero_samples())
        self.assertEqual(words[1:37], [0] * 36)
        self.assertEqual(words[37], ref.crc32([ref.header(0, 0, 0)] + [0] * 36))


if __name__ == "__main__":
    unittest.main()
