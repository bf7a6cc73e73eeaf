import atexit
import contextlib
import re
import shutil
import tempfile
from pathlib import Path

from model import scenario as scenarios
from model.generate import generate
from model.tests import reference as ref

FILES = ("params.txt", "rx0_words.txt", "rx1_words.txt", "rx0_events.txt", "rx1_events.txt",
         "timetag.txt", "bus.txt", "resets.txt", "tx0_frames.txt", "tx1_frames.txt")
HEX32 = re.compile(r"[0-9a-f]{32}")
RELOCK_FRAMES = 8

_folders = {}
_temporary = []


def scratch():
    if not _temporary:
        folder = tempfile.mkdtemp(prefix="modeltests-")
        atexit.register(shutil.rmtree, folder, True)
        _temporary.append(Path(folder))
    return _temporary[0]


@contextlib.contextmanager
def model_stops():
    """Turn the model's SystemExit into an error, so that unittest reports it and goes on."""
    try:
        yield
    except SystemExit as stop:
        raise RuntimeError(f"model stopped: {stop}") from None


def generated(name, toml_text=None):
    """Folder with the model files of a scenario, generated once a run."""
    if name not in _folders:
        if toml_text is None:
            path = ref.ROOT / "tests" / "cases" / f"{name}.toml"
        else:
            path = scratch() / f"{name}.toml"
            path.write_text(toml_text)
        folder = scratch() / name
        with model_stops():
            generate(scenarios.load(path), folder)
        _folders[name] = folder
    return _folders[name]


# PARSERS

def lines(path):
    text = Path(path).read_text()
    if text and not text.endswith("\n"):
        raise ValueError(f"{path}: last line has no newline")
    return text.splitlines()


def fail(path, number, line, why):
    raise ValueError(f"{path}:{number + 1}: {why}: {line!r}")


def read_params(folder):
    path = Path(folder) / "params.txt"
    values = {}
    for number, line in enumerate(lines(path)):
        fields = line.split(" ")
        if len(fields) != 2 or not re.fullmatch(r"[a-z0-9_]+", fields[0]) or not re.fullmatch(r"-?\d+", fields[1]):
            fail(path, number, line, "not 'name integer'")
        if fields[0] in values:
            fail(path, number, line, "repeated name")
        values[fields[0]] = int(fields[1])
    return values


def read_words(path):
    words = []
    for number, line in enumerate(lines(path)):
        if not HEX32.fullmatch(line):
            fail(path, number, line, "not 32 hex digits")
        words.append(int(line, 16))
    return words


def read_events(path):
    events = []
    for number, line in enumerate(lines(path)):
        fields = line.split(" ")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(path, number, line, "not '<word> <event> <argument>'")
        word, kind, argument = int(fields[0]), fields[1], int(fields[2])
        if kind not in ("clock_stop", "bit_flip") or (kind == "bit_flip" and argument > 127):
            fail(path, number, line, "unknown event or bit")
        events.append((word, kind, argument))
    return events


def read_timetag(path):
    changes = []
    for number, line in enumerate(lines(path)):
        fields = line.split(" ")
        if len(fields) != 2 or not fields[0].isdigit() or fields[1] not in ("0", "1"):
            fail(path, number, line, "not '<time> <level>'")
        changes.append((int(fields[0]), int(fields[1])))
    return changes


def read_bus(path):
    records = []
    for number, line in enumerate(lines(path)):
        fields = line.split(" ")
        hexes = fields[2:]
        if (len(fields) < 4 or not fields[0].isdigit() or fields[1] not in ("W", "R")
                or len(fields) != (4 if fields[1] == "W" else 5)
                or not all(re.fullmatch(r"[0-9a-f]{1,4}", value) for value in hexes)
                or int(fields[2], 16) >> 12):
            fail(path, number, line, "not a bus access")
        records.append((int(fields[0]), fields[1]) + tuple(int(value, 16) for value in hexes))
    return records


def read_resets(path):
    records = []
    for number, line in enumerate(lines(path)):
        fields = line.split(" ")
        if (len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("ext", "pll_main", "pll_sram")
                or not fields[2].isdigit()):
            fail(path, number, line, "not '<time> <event> <duration>'")
        records.append((int(fields[0]), fields[1], int(fields[2])))
    return records


def read_tx_frames(path):
    records = []
    text = lines(path)
    position = 0
    while position < len(text):
        fields = text[position].split(" ")
        if len(fields) != 3 or fields[0] not in ("F", "X") or not fields[1].isdigit() or not fields[2].isdigit():
            fail(path, position, text[position], "not an F or X record")
        words = None
        if fields[0] == "F":
            body = text[position + 1:position + 1 + ref.FRAME_WORDS]
            for offset, line in enumerate(body):
                if not HEX32.fullmatch(line):
                    fail(path, position + 1 + offset, line, "not 32 hex digits")
            if len(body) != ref.FRAME_WORDS:
                fail(path, position, text[position], "frame cut short")
            words = [int(line, 16) for line in body]
            position += ref.FRAME_WORDS
        records.append((fields[0], int(fields[1]), int(fields[2]), words))
        position += 1
    return records


# TIMELINE

class Timeline:
    def __init__(self, params):
        self.slot = params["slot_samples"]
        self.first_slot = params["first_slot"]
        self.marker0 = params["marker0_fs"]
        self.end = params["slots"] * self.slot

    def time_fs(self, sample):
        return self.marker0 + sample * ref.SAMPLE_NUM // ref.SAMPLE_DEN

    def sample_of(self, slot, index):
        return ((slot - self.first_slot) % ref.SLOT_MODULUS) * self.slot + index

    def label(self, sample):
        return (self.first_slot + sample // self.slot) % ref.SLOT_MODULUS, sample % self.slot

    def sample_at_instant(self, time_fs):
        sample = (time_fs - self.marker0) * ref.SAMPLE_DEN // ref.SAMPLE_NUM
        while self.time_fs(sample + 1) <= time_fs:
            sample += 1
        if self.time_fs(sample) != time_fs:
            raise ValueError(f"{time_fs} fs is not a sample instant")
        return sample


# INBOUND LINK

class InboundFrame:
    def __init__(self, header_word, fields, errors):
        self.header_word = header_word
        self.fields = fields
        self.errors = errors
        self.status = "data"


class Inbound:
    """Frames of one inbound word file and their fate under the specification's rules."""

    def __init__(self, folder, link, params, timeline):
        self.link = link
        self.timeline = timeline
        self.words = read_words(Path(folder) / f"rx{link}_words.txt")
        self.events = read_events(Path(folder) / f"rx{link}_events.txt")
        self.t0 = params[f"rx{link}_t0_fs"]
        self.word_fs = params[f"rx{link}_word_fs"]
        self.frames = {}
        self.order = []
        self.stray = []
        position = 0
        while position < len(self.words):
            if ref.is_header(self.words[position]):
                fields, errors = ref.parse_frame(self.words[position:position + ref.FRAME_WORDS])
                frame = InboundFrame(position, fields, errors)
                frame.sample = timeline.sample_of(fields["slot"], fields["index"]) if fields else None
                self.order.append(frame)
                if fields:
                    self.frames[frame.sample // ref.FRAME_SAMPLES] = frame
                position += ref.FRAME_WORDS
            else:
                if self.words[position] != int("FF00" * 8, 16):
                    self.stray.append(position)
                position += 1
        self.apply_events(params)

    def word_time(self, word):
        return self.t0 + word * self.word_fs

    def apply_events(self, params):
        settled = params["lock_fs"] + ref.samples_fs(RELOCK_FRAMES * ref.FRAME_SAMPLES)
        for frame in self.order:
            if self.word_time(frame.header_word) < settled:
                frame.status = "unknown"
        for word, kind, argument in self.events:
            if kind == "bit_flip":
                for frame in self.order:
                    if frame.header_word <= word < frame.header_word + ref.FRAME_WORDS:
                        code = word == frame.header_word and argument % 16 >= 8
                        if frame.status == "data":
                            frame.status = "unknown" if code else "zeros"
            else:
                hit = [n for n, frame in enumerate(self.order)
                       if frame.header_word < word + argument and word < frame.header_word + ref.FRAME_WORDS]
                if not hit:
                    continue
                for n in range(max(0, hit[0] - 2), min(len(self.order), hit[-1] + 1 + RELOCK_FRAMES)):
                    if self.order[n].status != "lost":
                        self.order[n].status = "unknown"
                for n in hit:
                    self.order[n].status = "lost"

    def tap(self, beam, sample, read_sample):
        """(state, (I, Q)) of one tap read at output time read_sample."""
        frame = self.frames.get(sample // ref.FRAME_SAMPLES) if sample >= 0 else None
        if frame is None or frame.status == "lost":
            return "invalid", None
        if frame.status == "unknown":
            return "unknown", None
        if read_sample + 2 < frame.sample + ref.CRC_ARRIVAL:
            return "invalid", None
        if read_sample < frame.sample + ref.WRITTEN:
            return "unknown", None
        if frame.status == "zeros" or not frame.fields["flags"] >> beam & 1:
            return "valid", (0, 0)
        return "valid", frame.fields["beams"][beam][sample % ref.FRAME_SAMPLES]


# CONTROLLER

def term_value(words, term):
    if term == "Phi":
        return words[0] | words[1] << 16 | words[2] << 32
    return ref.signed(words[0] | words[1] << 16 | words[2] << 32 | words[3] << 48, 64)


class Commits:
    """Shadow pages, commits and their outcomes from the bus script alone."""

    def __init__(self, bus, timeline):
        self.timeline = timeline
        pages = [[[0] * 4 for _ in ref.TERMS] for _ in range(ref.BEAMS)]
        pending = [None] * ref.BEAMS
        commit_slot = [0, 0]
        self.loads = [dict() for _ in range(ref.BEAMS)]       # boundary sample: set
        self.refused_shadow_writes = []
        self.decision_checks = []
        self.log = []
        for record in bus:
            time_fs, kind, address = record[:3]
            if kind == "W" and 0x100 <= address < 0x200:
                beam, term, word = (address - 0x100) // 32, (address % 32) // 4, address % 4
                if pending[beam] is not None:
                    self.refused_shadow_writes.append((time_fs, beam, address))
                else:
                    pages[beam][term][word] = record[3]
            elif kind == "W" and address in (0x030, 0x031):
                commit_slot[address - 0x030] = record[3]
            elif kind == "W" and address == 0x032:
                slot = commit_slot[1] << 16 | commit_slot[0]
                boundary = timeline.sample_of(slot, 0)
                lead = timeline.time_fs(boundary) - time_fs
                if lead >= ref.samples_fs(ref.EVAL_LEAD + 4):
                    outcome = "accepted"
                elif lead < ref.samples_fs(ref.EVAL_LEAD):
                    outcome = "late"
                else:
                    outcome = "undefined"
                for beam in range(ref.BEAMS):
                    if not record[3] >> beam & 1:
                        continue
                    if pending[beam] is not None:
                        self.log.append((time_fs, beam, slot, "refused pending"))
                        continue
                    pending[beam] = (slot, outcome)
                    self.log.append((time_fs, beam, slot, outcome))
                    if outcome == "accepted":
                        self.loads[beam][boundary] = {term: term_value(pages[beam][t], term)
                                                      for t, term in enumerate(ref.TERMS)}
            elif kind == "R" and 0x040 <= address < 0x060 and address % 4 == 0:
                beam = (address - 0x040) // 4
                self.decision_checks.append((time_fs, beam, pending[beam], record[3], record[4]))
                pending[beam] = None


# EXPECTED OUTPUT

class Prediction:
    """Expected state and value of every output sample of every beam."""

    def __init__(self, folder):
        folder = Path(folder)
        self.params = read_params(folder)
        self.timeline = Timeline(self.params)
        self.inbound = [Inbound(folder, link, self.params, self.timeline) for link in range(2)]
        self.bus = read_bus(folder / "bus.txt")
        self.commits = Commits(self.bus, self.timeline)
        self.coefficients = ref.farrow_coefficients()
        self.check_from = self.timeline.sample_at_instant(self.params["check_from_fs"])
        self.limit = ref.DELAY_SLOTS * self.timeline.slot << 32
        self.outputs = [self.run(beam) for beam in range(ref.BEAMS)]

    def run(self, beam):
        link = self.inbound[beam // 4]
        loads = self.commits.loads[beam]
        slot = self.timeline.slot
        terms = None
        state = "muted"
        previous = None
        outputs = {}
        start = min([self.check_from] + list(loads))
        for sample in range(start, self.timeline.end):
            if sample in loads:
                if terms is None:
                    terms = dict(loads[sample])
                    previous = None
                else:
                    terms.update({name: loads[sample][name] for name in ref.SLOPES})
            if terms is None:
                outputs[sample] = ("muted", None, None)
                continue

            n_int, mu = ref.read_point(terms["D"], sample)
            taps = [link.tap(beam % 4, n_int - 2 + k, sample - ref.EVAL_LEAD) for k in range(6)]
            kinds = {kind for kind, _ in taps}
            broken = previous is not None and not 0 <= n_int - previous <= 2
            previous = n_int
            if sample % slot == 0:
                if broken or "invalid" in kinds or not 0 <= terms["D"] <= self.limit:
                    state = "muted"
                else:
                    state = "unknown" if "unknown" in kinds else "running"
            elif state != "muted" and (broken or "invalid" in kinds):
                state = "muted"
            elif state == "running" and "unknown" in kinds:
                state = "unknown"

            value = None
            if state == "running" and "unknown" not in kinds:
                y_i = ref.farrow([tap[0] for _, tap in taps], mu, self.coefficients)
                y_q = ref.farrow([tap[1] for _, tap in taps], mu, self.coefficients)
                value = ref.mix(y_i, y_q, ref.phase_index(terms["Phi"]))
            outputs[sample] = (state, value, terms["D"])
            terms = ref.step(terms)
        return outputs


def compare_outbound(prediction, folder):
    """Differences between the tx frame files and the prediction, and what was compared."""
    errors = []
    counts = {"values": 0, "muted": 0, "flags": 0, "F": 0, "X": 0}
    timeline = prediction.timeline
    for link in range(2):
        records = read_tx_frames(Path(folder) / f"tx{link}_frames.txt")
        expected_count = (timeline.end - prediction.check_from) // ref.FRAME_SAMPLES
        if len(records) != expected_count:
            errors.append(f"tx{link}: {len(records)} records, expected {expected_count}")
        last_flags = [None] * 4
        for number, (kind, slot, index, words) in enumerate(records):
            first = prediction.check_from + number * ref.FRAME_SAMPLES
            if (slot, index) != timeline.label(first):
                errors.append(f"tx{link} record {number}: {(slot, index)}, expected {timeline.label(first)}")
                continue
            counts[kind] += 1
            if kind == "X":
                last_flags = [None] * 4
                continue
            fields, frame_errors = ref.parse_frame(words)
            if frame_errors or (fields["slot"], fields["index"]) != (slot, index):
                named = fields and (fields["slot"], fields["index"])
                errors.append(f"tx{link} {(slot, index)}: {frame_errors} header {named}")
                continue
            for j in range(4):
                beam = 4 * link + j
                flag = fields["flags"] >> j & 1
                if last_flags[j] == 0 and flag == 1 and index != 0:
                    errors.append(f"beam {beam} unmuted inside a slot at {(slot, index)}")
                last_flags[j] = flag
                states = []
                for k in range(ref.FRAME_SAMPLES):
                    state, value, _ = prediction.outputs[beam][first + k]
                    seen = fields["beams"][j][k]
                    states.append(state)
                    if state == "muted":
                        counts["muted"] += 1
                        if seen != (0, 0):
                            errors.append(f"beam {beam} {(slot, index + k)}: muted but {seen}")
                    elif value is not None:
                        counts["values"] += 1
                        if seen != value:
                            errors.append(f"beam {beam} {(slot, index + k)}: {seen}, expected {value}")
                if all(state == "running" for state in states):
                    counts["flags"] += 1
                    if not flag:
                        errors.append(f"beam {beam} {(slot, index)}: flag clear, expected set")
                elif "muted" in states:
                    counts["flags"] += 1
                    if flag:
                        errors.append(f"beam {beam} {(slot, index)}: flag set, expected clear")
    return errors, counts
