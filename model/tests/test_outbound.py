import unittest

from model.tests import replay
from model.tests import reference as ref

DELAY_LEAVES_RANGE = """
slots = 14

[commits]
every = 3

[beam_default]
signal = "qpsk"
amplitude = 400
delay_samples = [250.0, -0.05]

[[beam]]
beams = [1, 6]
delay_samples = [30.0, 0.0]
"""

READ_STREAM_BREAKS = """
slots = 11

[commits]
every = 3

[beam_default]
signal = "qpsk"
amplitude = 400
delay_samples = [100.0, 1.5]

[[beam]]
beams = [0, 5]
delay_samples = [12.25, 0.001]
"""

LATE_COMMIT = """
slots = 14

[commits]
every = 3

[beam_default]
signal = "qam16"
amplitude = 400
delay_us = [2.0, 300.0, 4.0e6]
doppler_hz = [30e3, 2.0e8]

[[beam]]
beams = [2, 7]
signal = "tone"
tone_hz = 2.0e6
delay_us = [5.0, -200.0]
doppler_hz = [-40e3, -1.0e8]

[[commit]]
slot = 12
lead_us = 0.5
rewrite = false
"""


class OutboundCase:
    """Every outbound sample against the specification's datapath, fed from the model's own stimulus."""

    name = None
    toml = None

    @classmethod
    def setUpClass(cls):
        cls.folder = replay.generated(cls.name, cls.toml)
        cls.prediction = replay.Prediction(cls.folder)
        cls.errors, cls.counts = replay.compare_outbound(cls.prediction, cls.folder)

    def test_outbound_samples(self):
        self.assertEqual(self.errors[:10], [], f"{len(self.errors)} differences, compared {self.counts}")
        self.assertGreater(self.counts["values"], 3000)
        self.assertGreater(self.counts["flags"], 80)

    def test_decisions(self):
        codes = {"accepted": 0x8001, "late": 0x8002}
        wrong = [check for check in self.prediction.commits.decision_checks
                 if check[2] is None or (codes.get(check[2][1], 0) ^ check[3]) & check[4]]
        self.assertEqual(wrong, [])
        self.assertGreaterEqual(len(self.prediction.commits.decision_checks), 8)

    def test_first_frames_muted(self):
        # The checked frames start one slot before the first commit, with every beam muted.
        first = self.prediction.check_from
        slot = self.prediction.timeline.slot
        self.assertEqual(first % slot, 0)
        loads = [min(self.prediction.commits.loads[beam]) for beam in range(ref.BEAMS)]
        self.assertEqual(set(loads), {first + slot})
        records = replay.read_tx_frames(self.folder / "tx0_frames.txt")[:slot // ref.FRAME_SAMPLES]
        for kind, slot_number, index, words in records:
            self.assertEqual(kind, "F")
            fields, errors = ref.parse_frame(words)
            self.assertEqual((errors, fields["flags"]), ([], 0))
            self.assertEqual(fields["beams"], [[(0, 0)] * 48] * 4)


class ZeroDelayTest(OutboundCase, unittest.TestCase):
    name = "zero_delay"

    def test_passthrough(self):
        # At D = 0 and phase 0 the output is the input L samples earlier through the mixer.
        frames = [record for record in replay.read_tx_frames(self.folder / "tx0_frames.txt") if record[0] == "F"]
        inbound = self.prediction.inbound[0]
        checked = 0
        for kind, slot, index, words in frames:
            fields, _ = ref.parse_frame(words)
            if not fields["flags"] & 1:
                continue
            first = self.prediction.timeline.sample_of(slot, index)
            for k in range(48):
                source = inbound.frames[(first + k - ref.LATENCY) // 48]
                x_i, x_q = source.fields["beams"][0][(first + k - ref.LATENCY) % 48]
                expected = (ref.rnd(16 * x_i * 131071 + 16 * x_q * 101, 21),
                            ref.rnd(16 * x_q * 131071 - 16 * x_i * 101, 21))
                self.assertEqual(fields["beams"][0][k], expected)
                checked += 1
        self.assertGreater(checked, 1000)


class DelayRampsTest(OutboundCase, unittest.TestCase):
    name = "delay_ramps"

    def test_whole_samples_crossed(self):
        steps = set()
        for beam in range(ref.BEAMS):
            reads = [ref.read_point(d, s)[0] for s, (state, _, d) in sorted(self.prediction.outputs[beam].items())
                     if state == "running"]
            steps |= {b - a for a, b in zip(reads, reads[1:])}
        self.assertEqual(steps, {0, 1, 2})


class CrcErrorsTest(OutboundCase, unittest.TestCase):
    name = "crc_errors"

    def test_zero_frames_were_used(self):
        zeros = [frame for link in self.prediction.inbound for frame in link.order if frame.status == "zeros"]
        self.assertGreater(len(zeros), 20)


class ClockStopTest(OutboundCase, unittest.TestCase):
    name = "clock_stop"

    def test_link_zero_mutes_and_rejoins(self):
        for beam in range(ref.BEAMS):
            states = [state for _, (state, _, _) in sorted(self.prediction.outputs[beam].items())]
            started = states.index("running")
            if beam < 4:
                self.assertIn("muted", states[started:], beam)
                self.assertEqual(states[-1], "running", beam)
            else:
                self.assertEqual(set(states[started:]), {"running"}, beam)


class CoefficientSwapsTest(OutboundCase, unittest.TestCase):
    name = "coefficient_swaps"

    def test_outbound_samples(self):
        super().test_outbound_samples()

    def test_refused_shadow_write(self):
        commits = self.prediction.commits
        self.assertEqual(len(commits.refused_shadow_writes), 1)
        time_fs, beam, address = commits.refused_shadow_writes[0]
        self.assertEqual((beam, address), (0, 0x100))
        after = [record for record in self.prediction.bus if record[0] > time_fs][:2]
        self.assertEqual(after[0][1:], ("R", 0x033, 0x0001, 0x0001))
        self.assertEqual(after[1][1:], ("W", 0x033, 0x0001))

    def test_late_commit(self):
        late = [entry for entry in self.prediction.commits.log if entry[3] == "late"]
        self.assertEqual({entry[1] for entry in late}, set(range(8)))
        self.assertEqual({entry[2] for entry in late}, {1012})


class DelayLeavesRangeTest(OutboundCase, unittest.TestCase):
    name = "delay_leaves_range"
    toml = DELAY_LEAVES_RANGE

    def test_mutes_from_the_next_boundary(self):
        slot = self.prediction.timeline.slot
        outputs = self.prediction.outputs[0]
        negative = [s for s, (state, _, d) in sorted(outputs.items()) if d is not None and d < 0]
        self.assertTrue(negative)
        crossing = negative[0]
        self.assertNotEqual(crossing % slot, 0)
        boundary = crossing - crossing % slot + slot
        self.assertEqual({outputs[s][0] for s in range(crossing, boundary)}, {"running"})
        self.assertEqual({outputs[s][0] for s in range(boundary, self.prediction.timeline.end)}, {"muted"})
        self.assertEqual({state for state, _, _ in self.prediction.outputs[1].values()} - {"muted"}, {"running"})


class ReadStreamBreaksTest(OutboundCase, unittest.TestCase):
    name = "read_stream_breaks"
    toml = READ_STREAM_BREAKS

    def test_breaking_beams_stay_muted(self):
        for beam in range(ref.BEAMS):
            flags = [ref.parse_frame(words)[0]["flags"] >> (beam % 4) & 1
                     for kind, _, _, words in replay.read_tx_frames(self.folder / f"tx{beam // 4}_frames.txt")
                     if kind == "F"]
            self.assertEqual(any(flags), beam in (0, 5), beam)


class LateCommitTest(OutboundCase, unittest.TestCase):
    name = "late_commit"
    toml = LATE_COMMIT

    def test_late_set_not_loaded(self):
        commits = self.prediction.commits
        late = [entry for entry in commits.log if entry[3] == "late"]
        self.assertEqual(len(late), 8)
        boundary = self.prediction.timeline.sample_of(late[0][2], 0)
        self.assertTrue(all(boundary not in loads for loads in commits.loads))

if __name__ == "__main__":
    unittest.main()
