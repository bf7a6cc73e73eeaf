import unittest

from model import scenario as scenarios
from model.generate import Model
from model.tracks import Track
from model.tests import replay
from model.tests import reference as ref

LONG_OUTAGE = """
slots = 90

[commits]
every = 3

[beam_default]
signal = "qpsk"
delay_samples = [0.0]

[[event]]
kind = "clock_stop"
link = 0
at_us = 200.0
duration_us = 1100.0
"""

QUIET = """
slots = {slots}

[commits]
every = 3

[beam_default]
signal = "qpsk"
delay_samples = [0.0]
"""

_models = {}


def model_of(name, text):
    if name not in _models:
        path = replay.scratch() / f"{name}.toml"
        path.write_text(text)
        with replay.model_stops():
            model = Model(scenarios.load(path))
            model.build_events()
        _models[name] = model
    return _models[name]


def running_beam(model, delay, slope=0):
    beam = model.beams[0]
    beam.track = Track()
    beam.track.terms["D"] = delay
    beam.track.terms["dD"] = slope
    beam.mute = "muted"
    beam.previous_read = None
    return beam


def mutes(model, beam, first, last, change=None):
    """Muted flag of each output sample from first to last, stepping the track as the model does."""
    flags = {}
    for sample in range(first, last):
        if change:
            change(sample, beam.track.terms)
        value, muted = model.output_sample(beam, sample)
        flags[sample] = muted
        beam.track.step()
    return flags


def runs(flags):
    """(first, last, value) of every run of equal flags."""
    out = []
    for sample in sorted(flags):
        if out and out[-1][2] == flags[sample] and out[-1][1] == sample - 1:
            out[-1] = (out[-1][0], sample, flags[sample])
        else:
            out.append((sample, sample, flags[sample]))
    return out


class TapValidityTest(unittest.TestCase):

    def test_frame_invalid_until_written(self):
        model = model_of("quiet12", QUIET.format(slots=12))
        beam = model.beams[0]
        frame = 4800
        self.assertEqual(model.links[0].frame_by_sample(frame).status, "data")
        states = {read: model.tap_state(beam, frame + 7, read)[0] for read in range(frame + 80, frame + 141)}
        expected = {read: ("invalid" if read + 2 < frame + ref.CRC_ARRIVAL else
                           "unknown" if read < frame + ref.WRITTEN else "valid") for read in states}
        self.assertEqual(states, expected)
        self.assertEqual(states[frame + 83], "invalid")
        self.assertEqual(states[frame + 136], "valid")

    def test_never_sent_is_invalid(self):
        model = model_of("quiet12", QUIET.format(slots=12))
        beam = model.beams[0]
        self.assertEqual(model.tap_state(beam, -1, 5000)[0], "invalid")
        self.assertEqual(model.tap_state(beam, 10 ** 6, 2 * 10 ** 6)[0], "invalid")

    def test_outage_longer_than_the_ring(self):
        # Slot count 74 falls in the outage and shares its place with slot count 10, which
        # was written before it. Its taps must be invalid however long the link was down.
        model = model_of("long_outage", LONG_OUTAGE)
        beam = model.beams[0]
        slot = model.slot
        old, new = 10 * slot + 100, 74 * slot + 100
        self.assertEqual((model.timeline.slot_number(old) - model.timeline.slot_number(new)) % 64, 0)
        self.assertEqual(model.tap_state(beam, old, old + 200)[0], "valid")
        self.assertEqual(model.tap_state(beam, new, new + 200)[0], "invalid")
        self.assertEqual(model.tap_state(model.beams[4], new, new + 200)[0], "valid")


class MuteRuleTest(unittest.TestCase):

    def setUp(self):
        self.model = model_of("quiet12", QUIET.format(slots=12))
        for link in self.model.links:
            for frame in link.frames:
                if frame.sample >= 2000:
                    frame.status = "data"

    def tearDown(self):
        _models.pop("quiet12", None)

    def test_mute_at_first_invalid_tap(self):
        # D = 10.5 samples: taps n_int - 2 to n_int + 3 are T - 205 to T - 200, so the lost
        # frame 4464 to 4511 is first touched at T = 4664 and last at T = 4716.
        self.model.links[0].frame_by_sample(4464).status = "lost"
        beam = running_beam(self.model, (10 << 32) + (1 << 31))
        flags = mutes(self.model, beam, 3840, 5280)
        self.assertEqual(runs(flags), [(3840, 4663, False), (4664, 4799, True), (4800, 5279, False)])

    def test_start_stays_muted(self):
        beam = self.model.beams[0]
        beam.track = None
        beam.mute = "muted"
        self.assertEqual(self.model.output_sample(beam, 3840), (0, True))
        self.assertEqual(self.model.output_sample(beam, 3841), (0, True))

    def test_delay_out_of_range_mutes_from_next_boundary(self):
        # 3 samples falling by 0.01 a sample crosses zero at T = 4140 inside slot 8.
        beam = running_beam(self.model, 3 << 32, -round(0.01 * (1 << 48)))
        flags = mutes(self.model, beam, 3840, 5280)
        self.assertEqual(runs(flags), [(3840, 4319, False), (4320, 5279, True)])

    def test_read_stream_break(self):
        # The delay jumps by five samples at T = 4000, so n_int steps by -4.
        def jump(sample, terms):
            if sample == 4000:
                terms["D"] += 5 << 32
        beam = running_beam(self.model, 10 << 32)
        flags = mutes(self.model, beam, 3840, 4800, jump)
        self.assertEqual(runs(flags), [(3840, 3999, False), (4000, 4319, True), (4320, 4799, False)])


class DelayLimitTest(unittest.TestCase):

    def test_limit_is_inclusive(self):
        model = model_of("quiet45", QUIET.format(slots=45))
        limit = 40 * model.slot << 32
        boundary = 44 * model.slot
        for delay, muted in ((limit, False), (limit + 1, True), (0, False), (-1, True)):
            beam = running_beam(model, delay)
            self.assertEqual(model.output_sample(beam, boundary)[1], muted, delay)


class PlaceRuleTest(unittest.TestCase):
    """The SRAM queue's invalidation of place (t + 3) mod 64, on a reference place table."""

    def test_link_down_for_2_24_slots(self):
        valid = [False] * 64
        holder = [None] * 64

        def boundary(t):
            valid[(t + 3) % 64] = False

        def write(slot):
            place = slot % 64
            if not valid[place]:
                valid[place], holder[place] = True, slot

        def readable(slot):
            return valid[slot % 64] and holder[slot % 64] == slot

        for t in range(100):
            boundary(t)
            write(t)
        self.assertTrue(readable(90))

        # Down from slot 100: after 64 boundaries every place is invalid, and nothing
        # sets a place valid again without a write, so this holds for any longer outage.
        for t in range(100, 164):
            boundary(t)
        self.assertEqual(valid, [False] * 64)
        self.assertFalse(readable((90 + (1 << 24)) % (1 << 24)))

        for t in range(1 << 24, (1 << 24) + 5):
            boundary(t % (1 << 24))
            write(t % (1 << 24))
        self.assertTrue(readable(((1 << 24) + 4) % (1 << 24)))
        self.assertFalse(readable(90))


HEADER_FLIP = QUIET + """
[[event]]
kind = "bit_flip"
link = 1
slot = 6
frame = 4
word = 0
bit = {bits}
"""


class LostHeaderTest(unittest.TestCase):

    def frame_states(self, lanes):
        bits = [16 * lane + 9 for lane in lanes]
        model = model_of(f"header_{len(lanes)}", HEADER_FLIP.format(slots=12, bits=bits))
        link = model.links[1]
        flips = [e for e in link.events if e[1] == "bit_flip"]
        self.assertEqual(len(flips), len(lanes))
        lost = link.frame_by_sample(6 * model.slot + 4 * 48)
        return model, link, lost

    def test_header_lost_on_four_lanes_keeps_lock(self):
        model, link, lost = self.frame_states([0, 2, 5, 7])
        self.assertEqual(lost.status, "zeros")
        for n in (-3, -2, -1, 1, 2, 3, 8):
            self.assertEqual(link.frame_by_sample(lost.sample + 48 * n).status, "data")

    def test_header_on_three_lanes_fails_its_crc(self):
        model, link, lost = self.frame_states([1, 3, 6])
        self.assertEqual(lost.status, "zeros")
        self.assertEqual(link.frame_by_sample(lost.sample + 48).status, "data")


if __name__ == "__main__":
    unittest.main()
