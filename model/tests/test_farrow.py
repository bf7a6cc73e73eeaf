import random
import unittest

from model import farrow
from model.farrow_coeffs import FARROW_COEFF
from model.tests import reference as ref

COEFF = ref.farrow_coefficients()


class CoefficientTest(unittest.TestCase):

    def test_model_copy_matches_rtl(self):
        self.assertEqual([list(c) for c in FARROW_COEFF], COEFF)

    def test_symmetric(self):
        for k in range(6):
            for m in range(4):
                self.assertEqual(COEFF[5 - k][m], (-1) ** m * COEFF[k][m], (k, m))

    def test_signed_18_bits(self):
        for row in COEFF:
            for value in row:
                self.assertTrue(-(1 << 17) <= value < (1 << 17), value)


class StepTest(unittest.TestCase):

    def test_powers_by_hand(self):
        # mu = 49152 is t = +1/4: t16 = 16384, t2 = 4096, t3 = 1024
        self.assertEqual(farrow.powers_of_t(49152), (16384, 4096, 1024))
        # mu = 0 is t = -1/2: t16 = -32768, t2 = 16384, t3 = -8192
        self.assertEqual(farrow.powers_of_t(0), (-32768, 16384, -8192))
        # mu = 1: t2 = rnd(32767^2, 16) = 16383, t3 = rnd(-16383 * 32767, 16) = -8191
        self.assertEqual(farrow.powers_of_t(32769), (1, 0, 0))
        self.assertEqual(farrow.powers_of_t(1), (-32767, 16383, -8191))

    def test_rounding_ties_go_up(self):
        self.assertEqual(farrow.rnd(-32768, 16), 0)
        self.assertEqual(farrow.rnd(32768, 16), 1)
        self.assertEqual(farrow.rnd(-32769, 16), -1)
        self.assertEqual(farrow.rnd(-1024, 11), 0)
        self.assertEqual(farrow.rnd(-1025, 11), -1)

    def test_weights_against_reference(self):
        for mu in list(range(0, 65536, 97)) + [0, 1, 32767, 32768, 32769, 65535]:
            self.assertEqual(farrow.tap_weights(mu, FARROW_COEFF), ref.farrow_weights(mu, COEFF), mu)

    def test_weights_at_half(self):
        # t = 0 leaves only the constant terms
        self.assertEqual(farrow.tap_weights(32768, FARROW_COEFF), [c[0] for c in COEFF])


class InterpolationTest(unittest.TestCase):

    def test_mu_zero_copies_the_input(self):
        self.assertEqual(farrow.tap_weights(0, FARROW_COEFF), [0, 0, 32768, 0, 0, 0])
        rng = random.Random(4)
        for _ in range(200):
            taps_i = [rng.randrange(-2048, 2048) for _ in range(6)]
            taps_q = [rng.randrange(-2048, 2048) for _ in range(6)]
            self.assertEqual(farrow.interpolate(taps_i, taps_q, 0, FARROW_COEFF), (16 * taps_i[2], 16 * taps_q[2]))

    def test_wrap_is_continuous(self):
        # mu running from 65535 to 0 with n_int stepping by one must not jump more than any
        # ordinary step of mu does.
        weights = [farrow.tap_weights(mu, FARROW_COEFF) for mu in range(65536)]
        largest = max(abs(a - b) for mu in range(65535) for a, b in zip(weights[mu], weights[mu + 1]))
        wrapped = [0, 0, 0, 32768, 0, 0]
        jump = max(abs(a - b) for a, b in zip(weights[65535], wrapped))
        self.assertLessEqual(jump, largest)

    def test_mirror_symmetry(self):
        # h_5-k at -t equals h_k at t, but for a tie of the odd power's rounding
        for mu in range(1, 65536, 61):
            forward = farrow.tap_weights(mu, FARROW_COEFF)
            mirrored = farrow.tap_weights(65536 - mu, FARROW_COEFF)
            for k in range(6):
                self.assertLessEqual(abs(forward[k] - mirrored[5 - k]), 1, (mu, k))

    def test_random_against_reference(self):
        rng = random.Random(8)
        for _ in range(2000):
            mu = rng.randrange(65536)
            taps_i = [rng.randrange(-2048, 2048) for _ in range(6)]
            taps_q = [rng.randrange(-2048, 2048) for _ in range(6)]
            expected = (ref.farrow(taps_i, mu, COEFF), ref.farrow(taps_q, mu, COEFF))
            self.assertEqual(farrow.interpolate(taps_i, taps_q, mu, FARROW_COEFF), expected)

    def test_one_case_by_hand(self):
        # At mu = 32768 the weights are c[k][0], so taps (1, 0, 0, 0, 0, 0) give rnd(1038, 11) = 1
        self.assertEqual(farrow.interpolate([1, 0, 0, 0, 0, 0], [0, 0, 100, 0, 0, 0], 32768, FARROW_COEFF),
                         (1, ref.rnd(19891 * 100, 11)))
        self.assertEqual(ref.rnd(19891 * 100, 11), 971)

    def test_default_coefficients(self):
        self.assertEqual(farrow.tap_weights(12345), ref.farrow_weights(12345, COEFF))

    def test_saturation(self):
        mu = 32768
        weights = ref.farrow_weights(mu, COEFF)
        high = [2047 if w > 0 else -2048 for w in weights]
        low = [-2048 if w > 0 else 2047 for w in weights]
        self.assertGreater(sum(w * x for w, x in zip(weights, high)) >> 11, 32767)
        self.assertEqual(farrow.interpolate(high, low, mu, FARROW_COEFF), (32767, -32768))


if __name__ == "__main__":
    unittest.main()
