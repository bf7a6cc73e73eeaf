"""Cycle reference of the ephemeris evaluator: commits, decisions, loads and track results."""
import re
from dataclasses import dataclass, field
from pathlib import Path


def package_value(name):
    text = (Path(__file__).resolve().parents[3] / "rtl/narni_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in narni_pkg.sv")
    return int(match.group(1))


def evaluator_value(name):
    text = (Path(__file__).resolve().parents[3] / "rtl/ephemeris.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in ephemeris.sv")
    return int(match.group(1))


SLOT = 480                 # short configuration
LEAD = package_value("EVAL_LEAD")
EARLY = evaluator_value("DECIDE_EARLY")
LATENCY = package_value("LATENCY")
LIMIT = package_value("DELAY_SLOTS") * SLOT
RING = package_value("RING_PLACES")
BEAMS = 8
WRAP = 1 << 24
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

OP_WRITE, OP_SHADOW, OP_STATE, OP_COMMIT = range(4)
ACCEPTED, LATE, CANCELLED = 1, 2, 3
TERMS = ("D", "dD", "d2D", "d3D", "Phi", "F", "G", "H")


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def step(terms):
    d, dd, d2, d3, phi, f, g, h = terms
    return (signed64(d + (dd >> 16)), signed64(dd + (d2 >> 16)), signed64(d2 + (d3 >> 16)), d3,
            (phi + (f >> 16)) & MASK48, signed64(f + (g >> 16)), signed64(g + (h >> 16)), h)


def evaluate(linear, terms):
    """Expected (range_ok, read slot, read index, mu, phase) for output sample `linear`."""
    delay = terms[0]
    whole = delay >> 32
    fraction = delay & 0xFFFF_FFFF
    range_ok = 0 <= delay <= LIMIT << 32
    # D_int is limited to -S .. 64 S for the read index only
    reach = min(max(whole, -SLOT), RING * SLOT)
    n = linear - LATENCY - reach - (1 if fraction else 0)
    mu = ((1 << 32) - fraction) % (1 << 32) >> 16
    return range_ok, (n // SLOT) % WRAP, n % SLOT, mu, terms[4] >> 36


def word_of(value, word):
    return (value & MASK64) >> (16 * word) & 0xFFFF


def normalize(page):
    """Page words as written, read back as the track's signed terms."""
    return tuple(value & MASK48 if term == 4 else signed64(value) for term, value in enumerate(page))


@dataclass
class Load:
    linear: int            # sample (s, 0)
    start: bool
    page: tuple


@dataclass
class Track:
    loads: list = field(default_factory=list)
    linear: int = None
    terms: tuple = None

    def at(self, linear):
        """Terms for sample `linear`, stepping on from the last start."""
        if self.linear is None or linear < self.linear:
            starts = [load for load in self.loads if load.start and load.linear <= linear]
            if not starts:
                return None
            first = starts[-1]
            self.linear, self.terms = first.linear, normalize(first.page)
        while self.linear < linear:
            self.terms = step(self.terms)
            self.linear += 1
            for load in self.loads:
                if load.linear == self.linear:
                    page = normalize(load.page)
                    if load.start:
                        self.terms = page
                    else:
                        d, _, _, _, phi, f, _, _ = self.terms
                        self.terms = (d, page[1], page[2], page[3], phi, f, page[6], page[7])
        return self.terms


class TimeBase:
    """Time base of the testbench: phase and linear sample by cycle, with jumps at realignments."""

    def __init__(self, start_slot, realigns, end):
        self.phase, self.linear = {-1: 2}, {-1: start_slot * SLOT - 1}
        phase, linear = 0, start_slot * SLOT
        jumps = dict(realigns)
        for cycle in range(0, end + 2):
            if cycle in jumps:
                ahead = (jumps[cycle] - (linear // SLOT)) % WRAP
                phase, linear = 0, (linear // SLOT + ahead) * SLOT
            self.phase[cycle], self.linear[cycle] = phase, linear
            if phase == 2:
                linear += 1
            phase = (phase + 1) % 3


def parse_log(path):
    records = {"Q": [], "A": [], "S": [], "P": [], "D": [], "E": [], "X": [], "ERROR": []}
    end = None
    for line in open(path):
        parts = line.split()
        if not parts:
            continue
        kind = parts[0]
        if kind == "END":
            end = int(parts[1])
        elif kind == "ERROR":
            records["ERROR"].append(line.strip())
        elif kind == "Q":
            records["Q"].append((int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4], 16)))
        elif kind == "A":
            records["A"].append((int(parts[1]), int(parts[2], 16)))
        elif kind == "S":
            records["S"].append((int(parts[1]), int(parts[2])))
        elif kind == "P":
            records["P"].append((int(parts[1]), int(parts[2], 16)))
        elif kind == "D":
            records["D"].append((int(parts[1]), int(parts[2]), int(parts[3]), int(parts[4], 16)))
        elif kind == "X":
            records["X"].append(int(parts[1]))
        elif kind == "E":
            values = parts[1:]
            records["E"].append((int(values[0]), int(values[1], 16), int(values[2]), int(values[3]),
                                 int(values[4]), int(values[5]), int(values[6]), int(values[7], 16),
                                 int(values[8]), int(values[9], 16), int(values[10], 16)))
        else:
            raise ValueError(f"unparsed log line: {line.strip()}")
    if end is None:
        raise ValueError("log has no END line")
    return records, end


def simulate(records, end, start_slot, reset_cycles=3):
    """Replay the logged inputs through the cycle reference.

    Returns the expected responses, reports per beam, results keyed by
    (cycle, beam), range events and latched-state captures.
    """
    # a request is logged in the interval in which it reaches the evaluator,
    # which takes it into its own register for the next interval
    requests = {q[0] + 1: q for q in records["Q"]}
    realigns = {cycle for cycle, _ in records["A"]}
    sram_levels = {cycle: level for cycle, level in records["S"]}
    clock = TimeBase(start_slot, records["A"], end)

    pend = [False] * BEAMS
    pend_slot = [0] * BEAMS
    run = [False] * BEAMS
    starting = [False] * BEAMS
    accepted = [False] * BEAMS
    accept_pre = [False] * BEAMS
    late_pre = [False] * BEAMS
    start_now = [False] * BEAMS
    swap_now = [False] * BEAMS
    load_step = capture_step = False
    flag_run = [[False] * 10 for _ in range(BEAMS)]
    flag_start = [[False] * 10 for _ in range(BEAMS)]
    sram_ready = sram_last = 1
    restart_next = False
    commit_taken = [False] * BEAMS
    taken_slot = 0
    shadow = [[0] * 8 for _ in range(BEAMS)]
    tracks = [Track() for _ in range(BEAMS)]
    run_history = {}

    responses, reports = [], [[] for _ in range(BEAMS)]
    captures = []          # (cycle after capture, slot, terms per beam or None)
    captured_time = {}     # sample U taken from the rings, by cycle
    load_boundary = None

    for cycle in range(reset_cycles, end + 1):
        # the evaluator's phase and times are registered from the time base
        phase = (clock.phase[cycle - 1] + 1) % 3
        previous_linear = clock.linear[cycle - 1]
        decide_target = previous_linear + LEAD + 5 + EARLY
        decide_slot, decide = (decide_target // SLOT) % WRAP, decide_target % SLOT == 0
        load_target = previous_linear + LEAD + 5
        load_ahead = load_target % SLOT == 0

        if cycle in sram_levels:
            sram_ready = sram_levels[cycle]
        # the evaluator registers its restart condition
        restart = restart_next
        restart_next = cycle in realigns or (sram_last == 1 and sram_ready == 0)

        # results leave with the flags of nine cycles earlier
        for b in range(BEAMS):
            run_history[(cycle, b)] = (flag_run[b][9], flag_start[b][9])

        # request in this cycle
        commit_mask = [False] * BEAMS
        request = requests.get(cycle)
        if request is not None:
            _, op, address, value = request
            beam, term, word = address >> 5 & 7, address >> 2 & 7, address & 3
            if op == OP_WRITE:
                responses.append(int(pend[beam]) << 16)
                if not pend[beam] and not (term == 4 and word == 3):
                    old = shadow[beam][term]
                    shadow[beam][term] = (old & ~(0xFFFF << 16 * word) | (value & 0xFFFF) << 16 * word)
            elif op == OP_SHADOW:
                responses.append(0 if term == 4 and word == 3 else word_of(shadow[beam][term], word))
            elif op == OP_STATE:
                responses.append(("state", cycle, address))
            else:
                mask = value >> 24
                busy = [pend[b] or commit_taken[b] for b in range(BEAMS)]
                responses.append((mask & sum(1 << b for b in range(BEAMS) if busy[b])) << 16)
                commit_mask = [bool(mask >> b & 1) and not busy[b] for b in range(BEAMS)]

        # a commit is pending a cycle after it is taken
        new_pend = list(pend)
        new_pend_slot = list(pend_slot)
        for b in range(BEAMS):
            if commit_taken[b]:
                new_pend[b] = True
                new_pend_slot[b] = taken_slot

        new_accept, new_late = list(accept_pre), list(late_pre)
        if phase == 1:
            for b in range(BEAMS):
                ahead = (pend_slot[b] - decide_slot) % WRAP
                new_accept[b] = decide and pend[b] and not accepted[b] and ahead == 0
                new_late[b] = decide and pend[b] and not accepted[b] and ahead >= WRAP // 2

        new_start, new_swap = list(start_now), list(swap_now)
        new_accepted = list(accepted)
        new_load_step, new_capture_step = load_step, capture_step
        if phase == 2:
            for b in range(BEAMS):
                if late_pre[b]:
                    new_pend[b] = False
                    reports[b].append((LATE, pend_slot[b], cycle))
            new_accept = [False] * BEAMS
            new_late = [False] * BEAMS
            new_accepted = [(accepted[b] and not load_ahead) or accept_pre[b] for b in range(BEAMS)]
            new_load_step = load_ahead
            new_capture_step = load_step
            if load_ahead:
                new_start = [accepted[b] and not run[b] for b in range(BEAMS)]
                new_swap = [accepted[b] and run[b] for b in range(BEAMS)]
                load_boundary = load_target      # sample (s, 0)

        new_run, new_starting = list(run), list(starting)
        if phase == 0:
            new_run = [run[b] or start_now[b] for b in range(BEAMS)]
            new_starting = list(start_now)

        if phase == 2 and load_step:
            new_start = [False] * BEAMS
            new_swap = [False] * BEAMS
            for b in range(BEAMS):
                if start_now[b] or swap_now[b]:
                    new_pend[b] = False
                    reports[b].append((ACCEPTED, pend_slot[b], cycle))
                    if not restart:
                        tracks[b].loads.append(Load(load_boundary, start_now[b], tuple(shadow[b])))
                        tracks[b].linear = None

        if phase == 0:
            captured_time[cycle] = previous_linear + LEAD + 4
        if capture_step and phase == 2:
            captured_linear = previous_linear + LEAD + 3
            state = [tracks[b].at(captured_linear) if run[b] else None for b in range(BEAMS)]
            captures.append((cycle, (captured_linear // SLOT) % WRAP, state))

        for b in range(BEAMS):
            flag_run[b] = [False, run[b]] + flag_run[b][1:9]
            flag_start[b] = [False, starting[b]] + flag_start[b][1:9]

        if restart:
            new_run = [False] * BEAMS
            new_starting = [False] * BEAMS
            new_start = [False] * BEAMS
            new_swap = [False] * BEAMS
            new_accepted = [False] * BEAMS
            new_accept = [False] * BEAMS
            new_late = [False] * BEAMS
            for b in range(BEAMS):
                if pend[b] or commit_taken[b]:
                    slot = taken_slot if commit_taken[b] else pend_slot[b]
                    reports[b].append((CANCELLED, slot, cycle))
                    # an accepted report of this same edge is replaced
                    if len(reports[b]) >= 2 and reports[b][-2][2] == cycle:
                        del reports[b][-2]
                new_pend[b] = False
                flag_run[b] = [False] * 10
                flag_start[b] = [False] * 10

        pend, pend_slot = new_pend, new_pend_slot
        commit_taken = commit_mask
        if request is not None and request[1] == OP_COMMIT:
            taken_slot = request[3] & 0xFFFFFF
        accept_pre, late_pre = new_accept, new_late
        accepted = new_accepted
        start_now, swap_now = new_start, new_swap
        load_step, capture_step = new_load_step, new_capture_step
        run, starting = new_run, new_starting
        sram_last = sram_ready

    return responses, reports, run_history, tracks, captures, captured_time


def check(records, end, start_slot):
    """Compare the DUT log with the reference. Returns a list of error strings."""
    errors = list(records["ERROR"])
    responses, reports, run_history, tracks, captures, captured_time = simulate(records, end, start_slot)

    # responses in order
    seen = records["P"]
    if len(seen) != len(responses):
        errors.append(f"{len(seen)} responses for {len(responses)} requests")
    for (cycle, data), expected in zip(seen, responses):
        if isinstance(expected, tuple):
            _, asked, address = expected
            got = state_read(captures, cycle, address)
            if got is None:
                continue
            expected = got
        if data != expected:
            errors.append(f"response at cycle {cycle}: {data:06x}, expected {expected:06x}")

    # decision reports per beam, in order
    for b in range(BEAMS):
        got = [(outcome, slot) for cycle, beam, outcome, slot in records["D"] if beam == b]
        want = [(outcome, slot) for outcome, slot, _ in reports[b]]
        if got != want:
            errors.append(f"beam {b} reports {got}, expected {want}")

    # results
    results = 0
    range_events = set()
    for cycle, slot, index, b, run, start, range_ok, read_slot, read_index, mu, phase in records["E"]:
        linear = captured_time.get(cycle - 9)
        if linear is None or (slot, index) != ((linear // SLOT) % WRAP, linear % SLOT):
            errors.append(f"cycle {cycle}: ev_time {slot:06x}:{index}, expected sample {linear}")
            continue
        want_run, want_start = run_history.get((cycle, b), (False, False))
        if (run, start) != (int(want_run), int(want_start)):
            errors.append(f"cycle {cycle} beam {b}: run {run} start {start}, expected "
                          f"{int(want_run)} {int(want_start)}")
            continue
        if index == 0 and run and not range_ok:
            range_events.add(cycle + 1)
        if not run:
            continue
        terms = tracks[b].at(linear)
        if terms is None:
            errors.append(f"cycle {cycle} beam {b}: running with no start in the reference")
            continue
        want_range, want_slot, want_index, want_mu, want_phase = evaluate(linear, terms)
        got = (bool(range_ok), mu, phase)
        if got != (want_range, want_mu, want_phase):
            errors.append(f"cycle {cycle} beam {b}: range {range_ok} mu {mu:04x} phase {phase:03x}, "
                          f"expected {int(want_range)} {want_mu:04x} {want_phase:03x}")
        elif (read_slot, read_index) != (want_slot, want_index):
            errors.append(f"cycle {cycle} beam {b}: read {read_slot:06x}:{read_index}, "
                          f"expected {want_slot:06x}:{want_index}")
        results += 1
    if set(records["X"]) != range_events:
        errors.append(f"range events at {sorted(records['X'])}, expected {sorted(range_events)}")
    return errors, results


def state_read(captures, cycle, address):
    """Latched word answered at `cycle`, or None for a beam that was not running."""
    done = [c for c in captures if c[0] < cycle]
    if not done:
        return 0
    _, slot, state = done[-1]
    if address >> 8:
        return slot & 0xFFFF if address & 1 == 0 else slot >> 16
    beam, term, word = address >> 5 & 7, address >> 2 & 7, address & 3
    if state[beam] is None:
        return None
    if term == 4 and word == 3:
        return 0
    return word_of(state[beam][term], word)
