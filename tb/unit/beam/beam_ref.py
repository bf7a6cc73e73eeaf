import math
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[3] / "rtl/narni_pkg.sv"
READ_DELAY = int(re.search(r"READ_DELAY\s*=\s*(\d+)", PACKAGE.read_text()).group(1))
OUTSTANDING = 16


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def load_coeffs(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    body = text[text.index("=") + 1:]
    values = [int(sign + digits) for sign, digits in
              re.findall(r"(-?)\s*(?:\d+'s?d)?(\d+)(?![\d']|'s?[dhb])", body)]
    if len(values) != 24:
        raise ValueError(f"{path}: expected 24 coefficients, found {len(values)}")
    return [values[4 * k:4 * k + 4] for k in range(6)]


SINE = [round(131071 * math.sin(2 * math.pi * (q + 0.5) / 4096)) for q in range(1024)]


def farrow(mu, taps_i, taps_q, coeffs):
    t1 = mu - 32768
    t2 = rnd(t1 * t1, 16)
    t3 = rnd(t2 * t1, 16)
    h = [c[0] + rnd(c[1] * t1, 16) + rnd(c[2] * t2, 16) + rnd(c[3] * t3, 16) for c in coeffs]
    acc_i = sum(hk * x for hk, x in zip(h, taps_i))
    acc_q = sum(hk * x for hk, x in zip(h, taps_q))
    return saturate(rnd(acc_i, 11), 16), saturate(rnd(acc_q, 11), 16)


def sin_cos(phase):
    quadrant, q = phase >> 10, phase & 1023
    near, far = SINE[q], SINE[1023 - q]
    return {0: (near, far), 1: (far, -near), 2: (-near, -far), 3: (-far, near)}[quadrant]


def mix(y_i, y_q, phase):
    sine, cosine = sin_cos(phase)
    z_i = saturate(rnd(y_i * cosine + y_q * sine, 21), 12)
    z_q = saturate(rnd(y_q * cosine - y_i * sine, 21), 12)
    return z_i, z_q


# READ STAGING AND MUTING
# Cycle offsets from the ev_valid cycle of a sample.
DECISION_CYCLE = 3            # stream decision and retry choice, in phase 0
CHECK_CYCLE = 3 * READ_DELAY + 5    # latest rd_rsp_valid that counts
LATE_CYCLE = 3 * READ_DELAY + 9     # read_late
OUTPUT_CYCLE = 3 * READ_DELAY + 27  # out_valid


def sample_data(slot, word, position):
    x = (slot * 40503 + word * 3 + position) & 0xFFFFFFFF
    x = (x * 2654435761) & 0xFFFFFFFF
    x ^= x >> 15
    return ((x >> 4) & 0x7FF) - 1024, ((x >> 17) & 0x7FF) - 1024


class Timeline:
    def __init__(self, slot_samples):
        self.slot_samples = slot_samples
        self.words = slot_samples // 3

    def sample(self, slot, index, offset):
        total = slot * self.slot_samples + index + offset
        return (total // self.slot_samples) % (1 << 24), total % self.slot_samples

    def word(self, slot, word, offset):
        total = slot * self.words + word + offset
        return (total // self.words) % (1 << 24), total % self.words

    def step(self, previous, current):
        (slot0, index0), (slot1, index1) = previous, current
        if slot1 == slot0:
            return index1 - index0
        if slot1 == (slot0 + 1) % (1 << 24):
            return index1 + self.slot_samples - index0
        return None


def lane(events, slot_samples, words, default_latency, low_cycles, coeffs, refused_cycles=(), default_ok=1):
    """events: dicts with cycle, time, read, mu, phase, start, run, range_ok, one every three cycles.
    words: {(slot, word): (ok, latency, written)}; a request taken at or after cycle
    written (when not None) reads the word as valid, and a word not listed reads
    as default_ok. low_cycles: cycles with sram_ready low. refused_cycles: cycles
    with rd_req_ready low and sram_ready high.
    Returns the expected requests, outputs, read_late cycles, response cycles, and
    the kind of each request ("word", "held" or "retry")."""
    line = Timeline(slot_samples)

    # Stream, request limit and retry state, as the lane section states them
    active = False
    previous = None
    previous_run = False
    previous_word = None
    epoch = 0
    pending = 0
    following = None          # (slot, word) of the next new word to request
    held = False
    used = [False, False]     # request slots t - 1 and t - 2
    marked = [False, False]   # that slot carried a retry or a held word
    stale = [False] * 4       # words next - 1 to next - 3 hold no valid verdict and no read
    retry = None              # (slot, word, entry) for the coming slot

    # Tap store entries and the outstanding list
    count = [0] * 16
    present = [False] * 16
    valid = [False] * 16
    waiting = [False] * 16
    outstanding = []          # (entry, count) in the order taken
    on_port = None            # (slot, word, entry, count, kind) with rd_req_valid in this cycle
    claimed = None            # entry claimed in the cycle before
    rsp = None                # (entry, count, ok): rsp_valid in this cycle

    # Read port model
    answers = []              # (ready, key, ok)
    last = 0
    rd_rsp = None             # (key, ok) with rd_rsp_valid in this cycle

    requests = []             # (cycle of rd_req_valid, slot, word)
    kinds = []
    responses = []            # cycles with rd_rsp_valid
    late = []
    samples = []
    decisions = {e["cycle"] + DECISION_CYCLE: n for n, e in enumerate(events)}
    checks = {e["cycle"] + CHECK_CYCLE + 2: n for n, e in enumerate(events)}
    base = events[0]["cycle"] if events else 0     # phase 0; request slots in phase 1
    first = base + 1
    final = (events[-1]["cycle"] if events else 0) + 20 * default_latency + 400

    for cycle in range(first, final):
        low = cycle in low_cycles
        ready = not low and cycle not in refused_cycles

        # TAP CHECK, on the flags that this cycle shows
        if cycle in checks:
            sample = samples[checks[cycle]]
            entries = [w % 16 for _, w in sample["window"]]
            sample["present"] = all(present[e] for e in entries)
            sample["valid"] = all(valid[e] for e in entries)
            sample["current"] = sample["epoch"] == epoch

        # RETRY LOOKUP, in phase 2
        if (cycle - base) % 3 == 2 and following is not None:
            for back in (1, 2, 3):
                entry = (following[1] - back) % 16
                stale[back] = not waiting[entry] and not (present[entry] and valid[entry])

        # STREAM DECISION AND RETRY CHOICE, in phase 0
        next_retry = None
        if cycle in decisions:
            number = decisions[cycle]
            event = events[number]
            slot, index = event["read"]
            step = line.step(previous, event["read"]) if previous is not None else None
            step_ok = step is not None and 0 <= step <= 2
            boundary = event["time"][1] == 0
            restart = event["run"] and (event["start"] or
                                        (not active and boundary and (step_ok or not previous_run)))
            carry_on = event["run"] and active and step_ok
            word, position = index // 3, index % 3
            if not all(used) and (stale[1] or stale[2] or (stale[3] and position != 2)):
                back = 1 if stale[1] else 2 if stale[2] else 3
                next_retry = (*line.word(*following, -back), (following[1] - back) % 16)
            oldest = line.sample(slot, index, -2)
            window = sorted({(line.sample(*oldest, j)[0], line.sample(*oldest, j)[1] // 3)
                             for j in range(6)})
            samples.append(dict(event, number=number, stream_ok=bool(restart or carry_on),
                                epoch=epoch + int(bool(restart)), window=window))
            if restart:
                epoch += 1
                pending = 2 if position == 2 else 3
                following = line.word(slot, word, 0 if position == 2 else -1)
                held = False
                marked = [False, False]
            elif carry_on:
                pending += int(word != previous_word)
            else:
                pending = 0
                held = False
            active = bool(restart or carry_on)
            previous = event["read"]
            previous_run = event["run"]
            previous_word = word

        # REQUEST SLOT, in phase 1
        claim = None
        if samples and (cycle - base) % 3 == 1:
            limited = all(used) and any(marked)
            issue = pending > 0 and not limited
            retry_now = retry is not None and active and pending == 0
            if issue:
                address = following
                entry = following[1] % 16
            elif retry_now:
                address = retry[:2]
                entry = retry[2]
            if issue or retry_now:
                count[entry] += 1
                send = not low and len(outstanding) != OUTSTANDING
                claim = (entry, issue)
                kind = "retry" if not issue else "held" if held else "word"
                next_on_port = (*address, entry, count[entry], kind) if send else None
            else:
                next_on_port = None
            used = [issue or retry_now, used[0]]
            marked = [retry_now or (issue and held), marked[0]]
            if issue:
                pending -= 1
                held = False
                following = line.word(*following, 1)
            elif pending > 0:
                held = True
        else:
            next_on_port = None
        if (cycle - base) % 3 == 0:
            retry = next_retry

        # PORT AND RESPONSES, this cycle
        taken = on_port is not None and ready
        if on_port is not None:
            requests.append((cycle, on_port[0], on_port[1]))
            kinds.append(on_port[4])
        response_now = rd_rsp is not None and not low and len(outstanding) != 0
        if rd_rsp is not None:
            responses.append(cycle)
            if not low and len(outstanding) == 0:
                late.append(cycle + 1)
        next_rsp = None
        if response_now:
            head = outstanding[0]
            next_rsp = (head[0], head[1], rd_rsp[1])

        # Entry flags at the end of the cycle, in the lane's order
        if rsp is not None and count[rsp[0]] == rsp[1]:
            present[rsp[0]] = True
            valid[rsp[0]] = rsp[2]
            waiting[rsp[0]] = False
        if claimed is not None and not taken:
            waiting[claimed] = False
        if claim is not None:
            if claim[1]:
                present[claim[0]] = False
            waiting[claim[0]] = True
        if low:
            waiting = [False] * 16

        # Outstanding list
        if low:
            outstanding = []
        else:
            if response_now:
                outstanding.pop(0)
            if taken:
                outstanding.append((on_port[2], on_port[3]))

        # Port model at the edge: take, lose on a low cycle, answer in order
        if taken:
            key = (on_port[0], on_port[1])
            ok, latency, written = words.get(key, (default_ok, default_latency, None))
            good = bool(ok) or (written is not None and cycle >= written)
            when = max(cycle + latency, last + 1)
            last = when
            answers.append((when, key, good))
        if low:
            answers = []
            last = cycle
        rd_rsp = None
        if answers and answers[0][0] == cycle + 1:
            _, key, good = answers.pop(0)
            rd_rsp = (key, good)

        rsp = next_rsp
        on_port = next_on_port
        claimed = claim[0] if claim is not None else None

    muted = True
    outputs = []
    for sample in samples:
        c0 = sample["cycle"]
        taps_ok = sample["present"] and sample["valid"] and sample["current"]
        if sample["stream_ok"] and not sample["present"]:
            late.append(c0 + LATE_CYCLE)
        boundary = sample["time"][1] == 0
        if muted:
            muted = not (boundary and taps_ok and sample["stream_ok"] and sample["run"]
                         and sample["range_ok"])
        else:
            muted = not (taps_ok and sample["stream_ok"] and sample["run"]
                         and (sample["range_ok"] or not boundary))
        if muted:
            value = 0
        else:
            slot, index = sample["read"]
            oldest = line.sample(slot, index, -2)
            taps = [sample_data(s, i // 3, i % 3)
                    for s, i in (line.sample(*oldest, j) for j in range(6))]
            y = farrow(sample["mu"], [t[0] for t in taps], [t[1] for t in taps], coeffs)
            z = mix(*y, sample["phase"])
            value = ((z[0] & 0xFFF) << 12) | (z[1] & 0xFFF)
        outputs.append((c0 + OUTPUT_CYCLE, *sample["time"], value, int(muted)))
    return requests, outputs, sorted(late), responses, kinds
