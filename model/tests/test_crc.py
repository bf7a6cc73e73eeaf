import random
import unittest

from model import crc
from model.tests import reference as ref


class CrcTest(unittest.TestCase):

    def test_reference_check_value(self):
        # Published check value of this CRC (CRC-32/MPEG-2) over the ASCII digits 1 to 9
        self.assertEqual(ref.crc32(b"123456789", width=8), 0x0376E6E7)

    def test_all_zero_frame(self):
        words = [0] * 37
        expected = ref.crc32(words)
        self.assertNotEqual(expected, 0xFFFFFFFF)
        self.assertEqual(crc.crc_words(words), expected)

    def test_all_ones_word(self):
        self.assertEqual(crc.crc_words([ref.WORD_MASK]), ref.crc32([ref.WORD_MASK]))

    def test_single_bit_changes(self):
        base = [0] * 37
        seen = set()
        for word, bit in ((0, 127), (0, 0), (18, 64), (36, 0), (36, 127)):
            changed = list(base)
            changed[word] ^= 1 << bit
            value = crc.crc_words(changed)
            self.assertEqual(value, ref.crc32(changed), (word, bit))
            self.assertNotEqual(value, ref.crc32(base), (word, bit))
            seen.add(value)
        self.assertEqual(len(seen), 5)

    def test_bit_127_goes_first(self):
        # From a zero register, a one as the very last bit leaves the polynomial, and one
        # bit earlier leaves it shifted once (its bit 31 is clear).
        self.assertEqual(crc.crc_words([1], state=0), 0x04C11DB7)
        self.assertEqual(crc.crc_words([2], state=0), 0x09823B6E)
        self.assertEqual(crc.crc_words([1 << 127, 0], state=0), ref.crc32([1 << 127, 0], state=0))

    def test_linearity(self):
        rng = random.Random(5)
        a = [rng.getrandbits(128) for _ in range(37)]
        b = [rng.getrandbits(128) for _ in range(37)]
        difference = [x ^ y for x, y in zip(a, b)]
        self.assertEqual(crc.crc_words(a) ^ crc.crc_words(b), ref.crc32(difference, state=0))

    def test_random_frames(self):
        rng = random.Random(11)
        for _ in range(20):
            words = [rng.getrandbits(128) for _ in range(37)]
            self.assertEqual(crc.crc_words(words), ref.crc32(words))


if __name__ == "__main__":
    unittest.main()
