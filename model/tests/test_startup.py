import unittest

from model import scenario as scenarios
from model.constants import FRAME_SAMPLES
from model.generate import Model
from model.tests import replay
from model.timeline import samples_fs, us_fs

SCENARIO = """
slot_samples = {slot}
slots = {slots}

[commits]
every = 1
lead_us = {lead}

[beam_default]
signal = "qpsk"
delay_samples = [{delay}]
{extra}
"""

REALIGN = """
[[event]]
kind = "realign"
slot = 5
jump = 100
"""

DATAPATH_RESET = """
[[event]]
kind = "reset"
domain = "datapath"
at_us = {at_us}
"""

EXT_RESET = """
[[event]]
kind = "ext_reset"
at_us = {at_us}
duration_us = 1.0
"""

EXPLICIT = """
[[commit]]
slot = {slot}
lead_us = 3.0
"""


def load(name, slot=3840, slots=6, lead=3.0, delay=0.0, extra=""):
    path = replay.scratch() / f"startup_{name}.toml"
    path.write_text(SCENARIO.format(slot=slot, slots=slots, lead=lead, delay=delay, extra=extra))
    return scenarios.load(path)


_runs = {}


def run(name, **options):
    if name not in _runs:
        model = Model(load(name, **options))
        with replay.model_stops():
            model.run()
        _runs[name] = model
    return _runs[name]


def commit_times(model):
    return [(slot, commit_fs) for slot, _, _, outcome, commit_fs in model.commit_log if outcome == "accepted"]


def reload_fs(model, after_fs):
    """Latest load of the time base copy, by its definition in the scenarios section."""
    return model.boundary_fs(model.boundary_after(after_fs)) + samples_fs(FRAME_SAMPLES)


class CopyLoadTest(unittest.TestCase):

    def test_copy_slot_follows_the_lock(self):
        for slot in (480, 960, 15360):
            model = Model(load(f"copy_{slot}", slot=slot, slots=6))
            model.build_events()
            self.assertEqual(model.boundary_after(model.lock_fs), 2)
            self.assertLess(model.boundary_fs(2) - model.lock_fs, samples_fs(slot))

    def test_first_commit_after_the_copy_load(self):
        # At 3,840 samples the controller is ready before the copy's slot.
        model = run("first", lead=20.0)
        copy_fs = reload_fs(model, model.lock_fs)
        first_slot, first_fs = commit_times(model)[0]
        self.assertGreater(first_slot, 2)
        self.assertGreaterEqual(first_fs, copy_fs + us_fs(1.0))

    def test_explicit_commit_before_the_copy_load_is_refused(self):
        for slot in (1, 2):
            model = Model(load(f"explicit_{slot}", extra=EXPLICIT.format(slot=slot)))
            with self.assertRaises(SystemExit) as stop:
                model.run()
            self.assertIn(f"explicit commit for slot {slot}", str(stop.exception))
            self.assertIn("datapath copy", str(stop.exception))

    def test_explicit_commit_after_the_copy_slot_is_made(self):
        model = run("explicit_3", extra=EXPLICIT.format(slot=3))
        self.assertEqual(commit_times(model)[0][0], 3)

    def test_frames_before_the_load_are_invalid(self):
        # Frames after the start-up frame lock but before the load are dropped
        # by the frame store, and the load's realign invalidates every place.
        model = run("first", lead=20.0)
        link = model.links[0]
        beam = model.beams[0]
        late_read = 5 * model.slot
        states = set()
        for frame in link.frames:
            done = link.word_time(frame.end_word)
            if model.lock_fs + samples_fs(8 * FRAME_SAMPLES) < done and \
                    frame.sample + 4 * FRAME_SAMPLES < 2 * model.slot:
                states.add(model.tap_state(beam, frame.sample, late_read)[0])
        self.assertEqual(states, {"invalid"})

    def test_outbound_frames_of_the_copy_slot_are_not_predicted(self):
        model = run("first", lead=20.0)
        self.assertTrue(model.unpredicted(2 * model.slot + FRAME_SAMPLES))
        self.assertTrue(model.unpredicted(3 * model.slot - FRAME_SAMPLES))
        self.assertFalse(model.unpredicted(3 * model.slot))


class ReloadTest(unittest.TestCase):

    def test_realign_settles_at_the_reload(self):
        model = run("realign", slots=12, extra=REALIGN)
        lock_fs = model.boundary_fs(7) + us_fs(3.0)
        realign = [d for d in model.disturbances if d.kind == "realign" and d.gap_from][0]
        self.assertEqual(realign.end_fs, reload_fs(model, lock_fs))
        later = [(slot, fs) for slot, fs in commit_times(model) if slot >= 5]
        self.assertGreater(later[0][0], 8)
        self.assertGreater(later[0][1], realign.end_fs + us_fs(1.0))

    def test_datapath_reset_settles_at_the_reload(self):
        at_us = 534.0
        model = run("datapath", slots=8, extra=DATAPATH_RESET.format(at_us=at_us))
        reset = [d for d in model.disturbances if d.kind == "datapath"][0]
        reload = reload_fs(model, us_fs(at_us + 1.5))
        self.assertEqual(reset.end_fs, reload)
        later = [(slot, fs) for slot, fs in commit_times(model) if fs > us_fs(at_us)]
        self.assertGreater(later[0][1], reload + us_fs(1.0))

    def test_datapath_reset_before_a_boundary_keeps_its_settling_time(self):
        # Released 1.5 us before the boundary, the copy reloads 1.56 us after
        # it, before the 5 us of settling from the write are over.
        at_us = 24.0 + 4 * 125.0 - 3.0
        model = run("datapath_late", extra=DATAPATH_RESET.format(at_us=at_us))
        reset = [d for d in model.disturbances if d.kind == "datapath"][0]
        self.assertEqual(reset.end_fs, max(us_fs(at_us + 5.0), reload_fs(model, us_fs(at_us + 1.5))))

    def test_hard_reset_settles_at_the_reload(self):
        at_us = 400.0
        model = run("ext", slots=9, extra=EXT_RESET.format(at_us=at_us))
        reset = [d for d in model.disturbances if d.kind == "ext"][0]
        lock_fs = model.time_base_locked_fs(us_fs(at_us + 1.0 + 20.0))
        self.assertEqual(reset.end_fs, reload_fs(model, lock_fs))
        later = [(slot, fs) for slot, fs in commit_times(model) if fs > us_fs(at_us)]
        self.assertGreater(later[0][1], reset.end_fs + us_fs(1.0))


class SlotLengthTest(unittest.TestCase):

    def test_a_scenario_keeps_its_own_slot_length(self):
        data = load("fixed", slot=960)
        scenarios.set_slot_samples(data, 960)
        with self.assertRaises(SystemExit):
            scenarios.set_slot_samples(data, 480)

    def test_a_scenario_without_one_takes_the_option(self):
        path = replay.scratch() / "startup_free.toml"
        path.write_text("slots = 10\n")
        data = scenarios.load(path)
        scenarios.set_slot_samples(data, 960)
        self.assertEqual(data["slot_samples"], 960)


if __name__ == "__main__":
    unittest.main()
