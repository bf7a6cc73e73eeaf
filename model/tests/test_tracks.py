import random
import unittest

from model import tracks
from model.tests import reference as ref


def model_track(terms):
    track = tracks.Track()
    track.terms = dict(terms)
    return track


def random_terms(rng):
    terms = {name: rng.randrange(-(1 << 63), 1 << 63) >> rng.randrange(0, 40) for name in ref.TERMS}
    terms["Phi"] = rng.randrange(1 << 48)
    return terms


class ForwardDifferenceTest(unittest.TestCase):

    def test_single_step_by_hand(self):
        terms = {"D": 10 << 32, "dD": 3 << 16, "d2D": -(1 << 16), "d3D": 5,
                 "Phi": 100, "F": 7 << 16, "G": -(3 << 16), "H": 65535}
        track = model_track(terms)
        track.step()
        self.assertEqual(track.terms, {"D": (10 << 32) + 3, "dD": (3 << 16) - 1, "d2D": -(1 << 16),
                                       "d3D": 5, "Phi": 107, "F": (7 << 16) - 3, "G": -(3 << 16),
                                       "H": 65535})

    def test_floor_shift(self):
        # -1 >>> 16 is -1 and 65535 >>> 16 is 0, so negative slopes creep and positive ones wait
        track = model_track({"D": 0, "dD": -1, "d2D": 0, "d3D": 0, "Phi": 0, "F": -1, "G": 0, "H": 0})
        track.step()
        self.assertEqual(track.terms["D"], -1)
        self.assertEqual(track.terms["Phi"], (1 << 48) - 1)
        track = model_track({"D": 0, "dD": 65535, "d2D": 0, "d3D": 0, "Phi": 0, "F": 65535, "G": 0, "H": 0})
        track.step()
        self.assertEqual((track.terms["D"], track.terms["Phi"]), (0, 0))

    def test_simultaneous_update(self):
        # Every update uses the values before the step, so d3D reaches D only on the third step.
        terms = dict.fromkeys(ref.TERMS, 0)
        terms["d3D"] = 1 << 48
        terms["H"] = 1 << 48
        track = model_track(terms)
        history = []
        for _ in range(4):
            track.step()
            history.append((track.terms["D"], track.terms["dD"], track.terms["d2D"],
                            track.terms["Phi"], track.terms["F"], track.terms["G"]))
        self.assertEqual(history, [(0, 0, 1 << 32, 0, 0, 1 << 32),
                                   (0, 1 << 16, 2 << 32, 0, 1 << 16, 2 << 32),
                                   (1, 3 << 16, 3 << 32, 1, 3 << 16, 3 << 32),
                                   (4, 6 << 16, 4 << 32, 4, 6 << 16, 4 << 32)])

    def test_phase_wraps(self):
        track = model_track({"D": 0, "dD": 0, "d2D": 0, "d3D": 0, "Phi": (1 << 48) - 5,
                             "F": 9 << 16, "G": 0, "H": 0})
        track.step()
        self.assertEqual(track.terms["Phi"], 4)
        track.terms["F"] = -(10 << 16)
        track.step()
        self.assertEqual(track.terms["Phi"], (1 << 48) - 6)

    def test_random_against_reference(self):
        rng = random.Random(21)
        for _ in range(200):
            terms = random_terms(rng)
            terms["D"] >>= 8
            terms["F"] >>= 2
            track = model_track(terms)
            expected = dict(terms)
            for _ in range(20):
                track.step()
                expected = ref.step(expected)
            self.assertEqual(track.terms, expected)

    def test_terms_wrap_at_64_bits(self):
        top = (1 << 63) - 1
        track = model_track({"D": top, "dD": 1 << 16, "d2D": top, "d3D": 1 << 16,
                             "Phi": 0, "F": top, "G": 1 << 16, "H": 0})
        track.step()
        self.assertEqual(track.terms["D"], -(1 << 63))
        self.assertEqual(track.terms["d2D"], -(1 << 63))
        self.assertEqual(track.terms["F"], -(1 << 63))

    def test_copy_is_independent(self):
        track = model_track(random_terms(random.Random(2)))
        other = track.copy()
        other.step()
        self.assertNotEqual(other.terms, track.terms)


class CoefficientLoadTest(unittest.TestCase):

    def test_swap_replaces_only_difference_terms(self):
        running = {"D": 5 << 32, "dD": 1, "d2D": 2, "d3D": 3, "Phi": 6, "F": 7, "G": 8, "H": 9}
        incoming = {"D": 50, "dD": 10, "d2D": 20, "d3D": 30, "Phi": 60, "F": 70, "G": 80, "H": 90}
        track = model_track(running)
        track.load(incoming, starting=False)
        self.assertEqual(track.terms, {"D": 5 << 32, "dD": 10, "d2D": 20, "d3D": 30,
                                       "Phi": 6, "F": 7, "G": 80, "H": 90})

    def test_start_loads_every_term(self):
        incoming = {"D": 50, "dD": 10, "d2D": 20, "d3D": 30, "Phi": 60, "F": 70, "G": 80, "H": 90}
        track = model_track({name: 1 for name in ref.TERMS})
        track.load(incoming, starting=True)
        self.assertEqual(track.terms, incoming)


class ReadPointTest(unittest.TestCase):

    def check(self, delay, sample, n_int, mu):
        self.assertEqual(tracks.read_point(delay, sample, 192), (n_int, mu))
        self.assertEqual(ref.read_point(delay, sample), (n_int, mu))

    def test_whole_delay(self):
        self.check(0, 1000, 808, 0)
        self.check(7 << 32, 1000, 801, 0)

    def test_small_fraction(self):
        # 2^-32 sample of delay reads one sample further back, almost at its successor
        self.check(1, 1000, 807, 65535)
        self.check((7 << 32) + (1 << 16), 1000, 800, 65535)

    def test_half_sample(self):
        self.check((7 << 32) + (1 << 31), 1000, 800, 32768)

    def test_fraction_near_one(self):
        self.check((7 << 32) + (1 << 32) - 1, 1000, 800, 0)
        self.check((7 << 32) + (1 << 32) - (1 << 16), 1000, 800, 1)

    def test_negative_delay(self):
        self.check(-1, 1000, 808, 0)
        self.check(-(1 << 32), 1000, 809, 0)
        self.check(-(1 << 32) - (1 << 31), 1000, 809, 32768)
        self.check(-(3 << 30), 1000, 808, 49152)

    def test_steps_of_the_read_index(self):
        # Delay falling by 0.75 sample a sample reads 1.75 samples further each sample.
        steps = set()
        for rate, allowed in ((-(3 << 30), {1, 2}), (3 << 30, {0, 1}), (0, {1})):
            previous = None
            delay = 100 << 32
            seen = set()
            for sample in range(1000, 1100):
                n_int, mu = tracks.read_point(delay, sample, 192)
                if previous is not None:
                    seen.add(n_int - previous)
                previous = n_int
                delay += rate
            self.assertEqual(seen, allowed, rate)
            steps |= seen
        self.assertEqual(steps, {0, 1, 2})


if __name__ == "__main__":
    unittest.main()
