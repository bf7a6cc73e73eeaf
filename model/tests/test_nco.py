import math
import random
import unittest

from model import nco
from model.tests import reference as ref


class TableTest(unittest.TestCase):

    def test_quarter_wave_formula(self):
        self.assertEqual(len(nco.QUARTER_TABLE), 1024)
        for q, value in enumerate(nco.QUARTER_TABLE):
            self.assertEqual(value, math.floor(131071 * math.sin(2 * math.pi * (q + 0.5) / 4096) + 0.5), q)

    def test_table_ends(self):
        # sin(pi / 4096) and sin(pi / 2 - pi / 4096), by hand
        self.assertEqual(nco.QUARTER_TABLE[0], 101)
        self.assertEqual(nco.QUARTER_TABLE[1023], 131071)

    def test_quadrants(self):
        table = nco.QUARTER_TABLE
        for p in range(4096):
            a, q = p >> 10, p & 0x3FF
            expected = [(table[q], table[1023 - q]), (table[1023 - q], -table[q]),
                        (-table[q], -table[1023 - q]), (-table[1023 - q], table[q])][a]
            self.assertEqual(nco.sin_cos(p), expected, p)

    def test_quadrants_follow_the_sine(self):
        for p in range(0, 4096, 37):
            sin, cos = nco.sin_cos(p)
            angle = 2 * math.pi * (p + 0.5) / 4096
            self.assertLessEqual(abs(sin - 131071 * math.sin(angle)), 0.5 + 1e-9, p)
            self.assertLessEqual(abs(cos - 131071 * math.cos(angle)), 0.5 + 1e-9, p)

    def test_phase_index_is_the_top_12_bits(self):
        self.assertEqual(nco.phase_index(0xABC000000000), 0xABC)
        self.assertEqual(nco.phase_index(0xABCFFFFFFFFF), 0xABC)
        self.assertEqual(nco.phase_index((1 << 48) - 1), 0xFFF)
        self.assertEqual(nco.phase_index((1 << 36) - 1), 0)


class MixerTest(unittest.TestCase):

    def test_zero_phase_by_hand(self):
        # index 0: sin = 101, cos = 131071
        self.assertEqual(nco.mix(16000, 0, 0), (ref.rnd(16000 * 131071, 21), ref.rnd(-16000 * 101, 21)))
        self.assertEqual(nco.mix(16000, 0, 0), (1000, -1))

    def test_removes_the_phase(self):
        # z = y exp(-j 2 pi phi): at a quarter cycle (sin 131071, cos -101) a unit I input
        # comes out on -Q
        z_i, z_q = nco.mix(16000, 0, 1024)
        self.assertEqual((z_i, z_q), (ref.rnd(-16000 * 101, 21), ref.rnd(-16000 * 131071, 21)))
        self.assertEqual((z_i, z_q), (-1, -1000))

    def test_rounding_tie(self):
        # -32747 x 131071 + 3569 x 101 is -2046.5 output LSBs, which rounds up to -2046
        self.assertEqual(-32747 * 131071 + 3569 * 101, -4093 << 20)
        self.assertEqual(nco.mix(-32747, 3569, 0)[0], -2046)

    def test_saturation(self):
        # Near 45 degrees (sin 92752, cos 92610) full-scale inputs need 2896 of a 2047 range
        self.assertEqual(nco.sin_cos(512), (92752, 92610))
        self.assertEqual(nco.mix(32767, 32767, 512), (2047, ref.rnd(32767 * (92610 - 92752), 21)))
        self.assertEqual(nco.mix(-32768, -32768, 512), (-2048, 2))
        self.assertEqual(nco.mix(-32768, 32767, 512), (2, 2047))
        self.assertEqual(nco.mix(32767, -32768, 512), (-2, -2048))

    def test_random_against_reference(self):
        rng = random.Random(13)
        for _ in range(3000):
            y_i, y_q = rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
            p = rng.randrange(4096)
            self.assertEqual(nco.mix(y_i, y_q, p), ref.mix(y_i, y_q, p))

    def test_phase_wrap_through_the_index(self):
        phi = (1 << 48) - (1 << 35)
        self.assertEqual(nco.phase_index(phi), 0xFFF)
        self.assertEqual(nco.phase_index((phi + (1 << 36)) % (1 << 48)), 0)
        self.assertEqual(nco.sin_cos(0xFFF), (-ref.QUARTER[0], ref.QUARTER[1023]))


if __name__ == "__main__":
    unittest.main()
