import unittest

from model import bus
from model import scenario as scenarios
from model.generate import Model
from model.tests import replay
from model.tests import reference as ref

TERMS = ("D", "dD", "d2D", "d3D", "Phi", "F", "G", "H")

DEADLINE = """
slots = 10

[commits]
every = 3
last_slot = 7

[beam_default]
signal = "zero"
delay_samples = [20.0]

[[commit]]
slot = 9
lead_us = {lead}
"""


def run_with_commit_lead(lead_us):
    """The model's outcome for a commit written lead_us before the slot-9 boundary."""
    path = replay.scratch() / f"deadline_{lead_us}.toml"
    path.write_text(DEADLINE.format(lead=lead_us))
    model = Model(scenarios.load(path))
    with replay.model_stops():
        model.run()
    boundary = model.boundary_fs(9)
    writes = sorted(record for record in model.bus.lines if record[1] == "W")
    commit = [record for record in writes if record[2] == 0x032][-1]
    slot = [record[3] for record in writes if record[2] == 0x030 and record[0] < commit[0]][-1]
    if slot != (1000 + 9) & 0xFFFF:
        raise AssertionError(f"last commit names slot {slot}")
    decisions = [record for record in model.bus.lines
                 if record[1] == "R" and record[2] == 0x040 and record[0] > commit[0]]
    return boundary - commit[0], decisions[0][3] & 0x3


class AddressTest(unittest.TestCase):

    def test_shadow_addresses(self):
        for beam in range(8):
            for t, term in enumerate(TERMS):
                for word in range(4 if term != "Phi" else 3):
                    self.assertEqual(bus.shadow_address(beam, term, word), 0x100 + 32 * beam + 4 * t + word)
        self.assertEqual(bus.shadow_address(7, "H", 3), 0x1FF)

    def test_decision_addresses(self):
        self.assertEqual([bus.decision_address(b) for b in range(8)], [0x040 + 4 * b for b in range(8)])

    def test_commit_registers(self):
        self.assertEqual((bus.REG_COMMIT_SLOT, bus.REG_COMMIT, bus.REG_SHADOW_ERROR, bus.REG_COMMIT_LATE),
                         (0x030, 0x032, 0x033, 0x034))
        self.assertEqual(bus.SOFT_RESET_BITS,
                         {"rx0": 0, "rx1": 1, "datapath": 2, "sram": 3, "tx": 4, "control": 5})
        self.assertEqual((bus.REG_ID, bus.ID_VALUE, bus.REG_SOFT_RESET), (0x000, 0x4E54, 0x002))

    def test_term_words(self):
        self.assertEqual(bus.term_words(-2, "D"), [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF])
        self.assertEqual(bus.term_words(0x123456789ABC, "Phi"), [0x9ABC, 0x5678, 0x1234])
        self.assertEqual(bus.term_words(0x0102030405060708, "F"), [0x0708, 0x0506, 0x0304, 0x0102])


class CommitScriptTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = replay.generated("zero_delay")
        cls.params = replay.read_params(cls.folder)
        cls.bus = replay.read_bus(cls.folder / "bus.txt")

    def test_first_commit_writes_whole_page(self):
        first = next(n for n, record in enumerate(self.bus) if record[1:3] == ("W", 0x032))
        written = {record[2] for record in self.bus[:first] if record[1] == "W"}
        page = {0x100 + 32 * b + 4 * t + w for b in range(8) for t in range(8) for w in range(3 if t == 4 else 4)}
        self.assertEqual(written - {0x030, 0x031}, page)
        slot = self.params["first_commit_slot"]
        writes = [record for record in self.bus[:first] if record[2] in (0x030, 0x031)]
        self.assertEqual([record[2:] for record in writes], [(0x030, slot & 0xFFFF), (0x031, slot >> 16)])
        self.assertEqual(self.bus[first][3], 0xFF)

    def test_first_set_is_loaded(self):
        # A starting beam uses the set's own D and Phi for sample (s, 0).
        prediction = replay.Prediction(self.folder)
        for beam in range(8):
            boundary, loaded = min(prediction.commits.loads[beam].items())
            self.assertEqual(prediction.outputs[beam][boundary][2], loaded["D"])
            self.assertEqual(loaded["D"], 0)

    def test_decision_reads(self):
        boundary = replay.Timeline(self.params).time_fs(7 * 480)
        reads = [record for record in self.bus if record[1] == "R" and boundary < record[0] < boundary + 10 ** 10]
        self.assertEqual([record[2:] for record in reads[:8]], [(0x040 + 4 * b, 0x8001, 0x8003) for b in range(8)])
        self.assertEqual(reads[8][2:], (0x041, self.params["first_commit_slot"] & 0xFFFF, 0xFFFF))


class Recorder(Model):
    """The model with the track terms that it uses for every output sample."""

    def output_sample(self, beam, sample):
        if beam.track is not None:
            self.used.setdefault(beam.index, {})[sample] = dict(beam.track.terms)
        return super().output_sample(beam, sample)


class LoadedSetTest(unittest.TestCase):
    """The slopes that the model loads at each accepted boundary against the shadow page on the bus."""

    def differences(self, name):
        model = Recorder(scenarios.load(ref.ROOT / "tests" / "cases" / f"{name}.toml"))
        model.used = {}
        with replay.model_stops():
            model.run()
        folder = replay.scratch() / f"{name}_bus"
        folder.mkdir(exist_ok=True)
        (folder / "bus.txt").write_text(model.bus.text())
        params = {"slot_samples": model.slot, "first_slot": model.timeline.first_slot,
                  "marker0_fs": model.timeline.marker0_fs, "slots": model.slots}
        commits = replay.Commits(replay.read_bus(folder / "bus.txt"), replay.Timeline(params))
        differences = []
        checked = 0
        for beam in range(8):
            start = min(commits.loads[beam])
            for boundary, loaded in sorted(commits.loads[beam].items()):
                used = model.used[beam][boundary]
                for term in ref.TERMS if boundary == start else ref.SLOPES:
                    checked += 1
                    if used[term] != loaded[term]:
                        differences.append((beam, boundary, term, used[term], loaded[term]))
        self.assertGreater(checked, 50)
        return differences

    def test_delay_ramps(self):
        self.assertEqual(self.differences("delay_ramps"), [])

    def test_coefficient_swaps(self):
        self.assertEqual(self.differences("coefficient_swaps")[:3], [])


class DeadlineTest(unittest.TestCase):
    """Commits at leads around P = 32 and P + 4 = 36 samples (1.0417 and 1.1719 us)."""

    def test_well_before(self):
        lead, outcome = run_with_commit_lead(1.3)
        self.assertGreaterEqual(lead, ref.samples_fs(36))
        self.assertEqual(outcome, 1)

    def test_too_late(self):
        lead, outcome = run_with_commit_lead(0.9)
        self.assertLess(lead, ref.samples_fs(32))
        self.assertEqual(outcome, 2)

    def test_after_the_boundary(self):
        lead, outcome = run_with_commit_lead(-2.0)
        self.assertLess(lead, 0)
        self.assertEqual(outcome, 2)

    def test_exactly_p_plus_4(self):
        lead, outcome = run_with_commit_lead(1.171875)
        self.assertEqual(lead, ref.samples_fs(36))
        self.assertEqual(outcome, 1)

    def test_just_under_p(self):
        lead, outcome = run_with_commit_lead(1.0)
        self.assertLess(lead, ref.samples_fs(32))
        self.assertEqual(outcome, 2)


if __name__ == "__main__":
    unittest.main()
