#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
import beam_ref  # noqa: E402


def verilate(top, sources, include, work, jobs, parameters=None):
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Werror-USERFATAL", f"-I{include}", f"-I{ROOT / 'rtl'}",
               "--top-module", top, "-Mdir", str(work / "obj")]
    command += [f"-G{name}={value}" for name, value in (parameters or {}).items()]
    command += [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"verilator failed on {top}")
    # the precompiled headers, about 150 MB a build, serve only the compile
    for header in (work / "obj").glob("*.gch"):
        header.unlink()
    return work / "obj" / f"V{top}"


def simulate(binary, *plusargs):
    result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"{binary.name} failed")
    return result.stdout


# DATAPATH
def datapath_stimulus(seed, count):
    rng = random.Random(seed)
    mus = [0, 1, 2, 16384, 32767, 32768, 32769, 49152, 65534, 65535]
    phases = [0, 1, 1023, 1024, 1025, 2047, 2048, 3071, 3072, 4094, 4095]
    rows = []
    for n in range(count):
        mu = mus[n] if n < len(mus) else rng.randrange(65536)
        phase = phases[n] if n < len(phases) else rng.randrange(4096)
        if n % 7 == 3:
            taps = [rng.choice([2047, -2048]) for _ in range(12)]
        elif n % 7 == 5:
            taps = [2047 * (1 if (j % 6) in (2, 3) else -1) for j in range(12)]
        else:
            taps = [rng.randrange(-2048, 2048) >> rng.randrange(3) for _ in range(12)]
        rows.append((mu, phase, taps[:6], taps[6:]))
    return rows


def run_datapath(args, coeffs, include, gate=False):
    work = args.work / ("datapath_gate" if gate else "datapath")
    if gate:
        sources = gate_sources(args, include, work)
    else:
        sources = [ROOT / "rtl/farrow.sv", ROOT / "rtl/nco_mixer.sv", HERE / "datapath_top.sv"]
    binary = verilate("tb_datapath", sources + [HERE / "tb_datapath.sv"], include, work, args.jobs)
    rows = datapath_stimulus(args.seed, args.samples)
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join(
        f"{mu} {phase} {' '.join(map(str, xi))} {' '.join(map(str, xq))}\n"
        for mu, phase, xi, xq in rows))
    result = work / "result.txt"
    simulate(binary, f"+stimulus={stimulus}", f"+result={result}")
    lines = result.read_text().split("\n")
    got = [tuple(map(int, line.split())) for line in lines if line.strip()]
    if len(got) != len(rows):
        print(f"datapath: {len(got)} results for {len(rows)} samples")
        return 1
    errors = 0
    saturated = 0
    for n, ((mu, phase, xi, xq), seen) in enumerate(zip(rows, got)):
        y = beam_ref.farrow(mu, xi, xq, coeffs)
        z = beam_ref.mix(*y, phase)
        saturated += any(abs(v) >= 32767 for v in y) + any(v in (2047, -2048) for v in z)
        if seen != y + z:
            errors += 1
            if errors <= 10:
                print(f"datapath sample {n}: mu {mu} phase {phase} expected {y + z} got {seen}")
    print(f"datapath{' netlist' if gate else ''}: {len(rows)} samples, {errors} mismatches, {saturated} saturating")
    return errors


# NETLIST OF THE DATAPATH
# The Farrow and mixer are synthesized as in the lane and simulated with the
# yosys cell library and the project's DSP and block RAM models, so that the
# registers of every MULT18X18D are checked against the RTL's own.
def gate_sources(args, include, work):
    sys.path.insert(0, str(ROOT / "scripts"))
    import run_tb  # noqa: E402
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "datapath_top.v"
    farrow = args.farrow or ROOT / "rtl/farrow.sv"
    script = work / "synth.ys"
    script.write_text(
        "read_verilog -lib -specify +/ecp5/cells_sim.v\n"
        "read_slang -Wno-undefined-param-override --dir-prefix /usr/local/share/yosys/ "
        f"--dir-prefix /usr/share/yosys/ -v ecp5/cells_bb.v -I {include} -I {ROOT / 'rtl'} "
        f"{farrow} {ROOT / 'rtl/nco_mixer.sv'} {HERE / 'datapath_top.sv'} --top datapath_top\n"
        "synth_ecp5 -top datapath_top -nowidelut\n"
        f"tee -q -o {work / 'stat.txt'} stat\n"
        f"write_verilog -noattr {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)],
                            capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("yosys failed on the datapath")
    text = netlist.read_text()
    blocks = re.findall(r"(?ms)^\s*MULT18X18D\s+#\((.*?)\)\s*\S+\s*\(", text)
    registered = [b for b in blocks if all(re.search(rf'\.{r}\("CLK0"\)', b)
                                           for r in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK"))]
    if len(blocks) != 10 or len(registered) != 10:
        raise SystemExit(f"datapath netlist: {len(blocks)} MULT18X18D, {len(registered)} with every register "
                         "on CLK0, expected 10")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    library = run_tb.gate_library(Path(datdir), work)
    return [library, ROOT / "tb/ecp5/mult18x18d.sv", ROOT / "tb/ecp5/dp16kd.sv", netlist]


# LANE
FIRST_CYCLE = 20


def lane_scenario(name, slot_samples, seed):
    """A scripted evaluator stream with the read faults that the lane must handle."""
    rng = random.Random(seed)
    line = beam_ref.Timeline(slot_samples)
    slots = 15
    start_slot = 1000 if name != "wrap" else (1 << 24) - 4
    time = (start_slot, slot_samples - 40)
    read = line.sample(start_slot - 2, slot_samples - 50, 0)
    phase = 1234
    frequency = 37
    events, words, low = [], {}, set()
    total = slots * slot_samples
    boundary = [n for n in range(total) if line.sample(*time, n)[1] == 0]

    def at(slot_number, fraction):
        return boundary[slot_number] + int(fraction * slot_samples)

    # sample numbers of the scripted events
    start = boundary[0]
    missing = at(2, 0.3)
    wrong = at(3, 0.5)
    range_slot = 4
    jump = at(5, 0.4)
    sram_low = at(6, 0.25)
    idle_first, idle_last = at(7, 0.2), at(7, 0.2) + 15
    late_break = boundary[9] - 6
    mid_start = at(9, 0.5)
    frozen = range(boundary[10] - 40, boundary[10] + 6)
    steps = {}
    for n in range(total):
        segment = (n // 37) % 6
        steps[n] = [1, 2, 0, 1, rng.choice([0, 1, 2]), 2 if n % 2 else 0][segment]
    for n in frozen:
        steps[n] = 0

    for n in range(total):
        if n > 0:
            read = line.sample(*read, steps[n])
        if n in (jump, late_break, boundary[11], at(12, 0.5), boundary[13]):
            read = line.sample(*read, 9)
        t = line.sample(*time, n)
        phase = (phase + frequency) % 4096
        if n % 500 == 250:
            frequency = rng.randrange(4096)
        kind = (n // 11) % 8
        mu = {0: 0, 1: 65535, 2: 1, 3: 32768}.get(kind, rng.randrange(65536))
        run = n >= start and not (idle_first <= n <= idle_last)
        range_ok = not (t[1] == 0 and n == boundary[range_slot])
        events.append(dict(cycle=FIRST_CYCLE + 3 * n, time=t, read=read, mu=mu, phase=phase,
                           start=int(n in (start, mid_start)), run=int(run), range_ok=int(range_ok)))

    def word_of(n, offset):
        slot, index = line.sample(*events[n]["read"], offset)
        return slot, index // 3

    words[word_of(missing, 3)] = (1, 3 * beam_ref.READ_DELAY + 40, None)
    words[word_of(wrong, 3)] = (0, 20, None)
    # read before its frame is written, and still in the window at the boundary
    words[word_of(frozen[0], 3)] = (0, 20, events[frozen[0] + 10]["cycle"])
    first_low = events[sram_low]["cycle"] + 7
    low = set(range(first_low, first_low + 12))

    # request crossing still closed for three cycles after sram_ready returns,
    # and closed for twelve cycles in a running stream
    refused = set(range(first_low + 12, first_low + 15))
    first_refused = events[at(8, 0.3)]["cycle"]
    refused |= set(range(first_refused, first_refused + 12))

    # datapath reset for ten cycles after sample cut, then an evaluator
    # sample in the first cycle out of reset and a restart at the next boundary
    reset = None
    if name == "reset":
        cut = at(4, 0.5)
        reset = (events[cut]["cycle"] + 1, events[cut]["cycle"] + 10)
        del events[cut + 1:cut + 4]
        for n, event in enumerate(events[cut + 1:], cut + 4):
            event["cycle"] -= 1
            if n < boundary[5]:
                event["run"] = 0
            event["start"] = int(n in (boundary[5], mid_start))
    return events, words, low, refused, reset


def run_lane(args, coeffs, include, name, slot_samples):
    work = args.work / f"lane_{name}"
    binary = verilate("tb_beam_lane", [ROOT / "rtl/narni_pkg.sv", ROOT / "rtl/farrow.sv",
                                       ROOT / "rtl/nco_mixer.sv", args.beam_lane,
                                       HERE / "tb_beam_lane.sv"],
                      include, work, args.jobs, parameters={"SLOT_SAMPLES": slot_samples})
    events, words, low, refused, reset = lane_scenario(name, slot_samples, args.seed)
    (work / "events.txt").write_text("".join(
        f"{e['cycle']} {e['time'][0]} {e['time'][1]} {e['read'][0]} {e['read'][1]} "
        f"{e['mu']} {e['phase']} {e['start']} {e['run']} {e['range_ok']}\n" for e in events))
    (work / "words.txt").write_text("".join(
        f"{slot} {word} {ok} {latency} {-1 if written is None else written}\n"
        for (slot, word), (ok, latency, written) in words.items()))
    for file, cycles in (("ready.txt", low), ("refused.txt", refused)):
        ranges = []
        for cycle in sorted(cycles):
            if ranges and ranges[-1][1] == cycle - 1:
                ranges[-1][1] = cycle
            else:
                ranges.append([cycle, cycle])
        (work / file).write_text("".join(f"{a} {b}\n" for a, b in ranges))
    plusargs = [f"+folder={work}", f"+latency={args.latency}"]
    # every word not listed answers invalid, so the lane retries wherever its limit allows
    default_ok = 0 if name == "invalid" else 1
    if not default_ok:
        plusargs.append("+invalid")
    if reset:
        plusargs += [f"+reset_first={reset[0]}", f"+reset_last={reset[1]}"]
    simulate(binary, *plusargs)

    if args.plant == "word":
        words = {key: (1, args.latency, None) for key in words}
    if reset:
        before = [e for e in events if e["cycle"] < reset[0]]
        after = [e for e in events if e["cycle"] > reset[1]]
        requests, outputs, late, responses, kinds = beam_ref.lane(before, slot_samples, words, args.latency,
                                                                  low, coeffs, refused, default_ok)
        kinds = [k for r, k in zip(requests, kinds) if r[0] <= reset[0]]
        requests = [r for r in requests if r[0] <= reset[0]]
        outputs = [o for o in outputs if o[0] <= reset[0]]
        late = [c for c in late if c <= reset[0]]
        late += [c + 1 for c in responses if c > reset[1]]
        more = beam_ref.lane(after, slot_samples, words, args.latency, low, coeffs, refused, default_ok)
        requests += more[0]
        outputs += more[1]
        late += more[2]
        kinds += more[4]
    else:
        requests, outputs, late, _, kinds = beam_ref.lane(events, slot_samples, words, args.latency,
                                                          low, coeffs, refused, default_ok)
    seen_requests = [tuple(map(int, line.split()))
                     for line in (work / "requests.txt").read_text().splitlines() if line]
    seen_outputs = []
    for line in (work / "outputs.txt").read_text().splitlines():
        cycle, slot, index, value, muted = line.split()
        seen_outputs.append((int(cycle), int(slot), int(index), int(value, 16), int(muted)))
    seen_late = [int(line) for line in (work / "late.txt").read_text().splitlines() if line]

    errors = 0
    for what, expected, seen in (("request", requests, seen_requests),
                                 ("output", outputs, seen_outputs),
                                 ("read_late", late, seen_late)):
        bad = [(n, e, s) for n, (e, s) in enumerate(zip(expected, seen)) if e != s]
        if len(expected) != len(seen):
            print(f"lane {name}: {len(seen)} {what}s, expected {len(expected)}")
            errors += 1
        for n, e, s in bad[:8]:
            print(f"lane {name}: {what} {n} expected {e} got {s}")
        errors += len(bad)
    # a run in which no request met a closed port has not tested the ready
    refusals = sum(r[0] in refused for r in seen_requests)
    if refusals == 0:
        print(f"lane {name}: no request was refused")
        errors += 1

    # Request limit: three requests in three consecutive slots only from new
    # words, never with a retry or a held word among them
    retries = kinds.count("retry")
    crowded = 0
    if len(seen_requests) == len(kinds):
        for n in range(len(seen_requests) - 2):
            if (seen_requests[n + 2][0] - seen_requests[n][0] == 6 and
                    any(k != "word" for k in kinds[n:n + 3])):
                crowded += 1
                if crowded <= 4:
                    print(f"lane {name}: requests {n} to {n + 2} in three slots from cycle "
                          f"{seen_requests[n][0]}: {kinds[n:n + 3]}")
    errors += crowded
    if name == "invalid" and retries < 100:
        print(f"lane {name}: only {retries} retries")
        errors += 1
    muted = sum(o[4] for o in outputs)
    print(f"lane {name}: {len(outputs)} samples ({muted} muted), {len(requests)} requests "
          f"({retries} retries, {kinds.count('held')} held), {refusals} refused, {len(late)} late, "
          f"{crowded} over the limit, {errors} mismatches")
    return errors


# WORD READ BEFORE ITS FRAME WAS WRITTEN
# The stream starts at a boundary whose delay is out of range, on words whose
# frames are written 50 samples later, and its read index then stands still
# or steps by one every 100 samples. Two of the start words stay in the window
# up to the next boundary, long after they were written, so every tap of that
# boundary is valid and the beam must run from it. Only the mute state and
# the output samples are judged, whatever words the lane requests.
def refresh_scenario(slot_samples, seed):
    rng = random.Random(seed)
    line = beam_ref.Timeline(slot_samples)
    lead, slots = 10, 3
    written_after = 50
    read = (999, 300)
    events = []
    for n in range(lead + slots * slot_samples):
        if n > lead and (n - lead) % 100 == 0:
            read = line.sample(*read, 1)
        events.append(dict(cycle=FIRST_CYCLE + 3 * n, time=line.sample(1000, slot_samples - lead, n),
                           read=read, mu=rng.randrange(65536), phase=rng.randrange(4096),
                           start=int(n == lead), run=int(n >= lead), range_ok=int(n != lead)))
    last_word = events[-1]["read"][1] // 3 + 1
    written = {(999, word): events[lead + written_after]["cycle"] for word in range(99, last_word + 1)}
    return events, written, lead


def run_refresh(args, coeffs, include, slot_samples=480):
    work = args.work / "lane_refresh"
    binary = verilate("tb_beam_lane", [ROOT / "rtl/narni_pkg.sv", ROOT / "rtl/farrow.sv",
                                       ROOT / "rtl/nco_mixer.sv", args.beam_lane,
                                       HERE / "tb_beam_lane.sv"],
                      include, work, args.jobs, parameters={"SLOT_SAMPLES": slot_samples})
    events, written, start = refresh_scenario(slot_samples, args.seed)
    (work / "events.txt").write_text("".join(
        f"{e['cycle']} {e['time'][0]} {e['time'][1]} {e['read'][0]} {e['read'][1]} "
        f"{e['mu']} {e['phase']} {e['start']} {e['run']} {e['range_ok']}\n" for e in events))
    (work / "written.txt").write_text("".join(f"{slot} {word} {cycle}\n"
                                              for (slot, word), cycle in written.items()))
    for name in ("words.txt", "ready.txt", "refused.txt"):
        (work / name).write_text("")
    simulate(binary, f"+folder={work}", f"+latency={args.latency}", f"+written={work / 'written.txt'}")

    line = beam_ref.Timeline(slot_samples)
    rejoin = start + slot_samples
    expected = []
    for n, e in enumerate(events):
        muted = n < rejoin
        value = 0
        if not muted:
            first = line.sample(*e["read"], -2)
            taps = [beam_ref.sample_data(s, i // 3, i % 3) for s, i in (line.sample(*first, j) for j in range(6))]
            y = beam_ref.farrow(e["mu"], [x[0] for x in taps], [x[1] for x in taps], coeffs)
            z = beam_ref.mix(*y, e["phase"])
            value = ((z[0] & 0xFFF) << 12) | (z[1] & 0xFFF)
        expected.append((e["cycle"] + beam_ref.OUTPUT_CYCLE, *e["time"], value, int(muted)))
    seen = []
    for text in (work / "outputs.txt").read_text().splitlines():
        cycle, slot, index, value, muted = text.split()
        seen.append((int(cycle), int(slot), int(index), int(value, 16), int(muted)))

    errors = 0
    if len(seen) != len(expected):
        print(f"lane refresh: {len(seen)} outputs, expected {len(expected)}")
        errors += 1
    boundary = expected[rejoin]
    got = dict((o[1:3], o) for o in seen).get(boundary[1:3])
    if got is None or got[4]:
        print(f"lane refresh: sample {boundary[1]}/{boundary[2]} at the boundary "
              f"{'missing' if got is None else 'muted'}, although every word of its window was "
              f"written {(events[rejoin]['cycle'] - max(written.values())) // 3} samples before")
        errors += 1
    bad = [(n, e, s) for n, (e, s) in enumerate(zip(expected, seen)) if e != s]
    for n, e, s in bad[:8]:
        print(f"lane refresh: output {n} expected {e} got {s}")
    errors += len(bad)
    print(f"lane refresh: {len(seen)} samples, {sum(o[4] for o in seen)} muted, expected "
          f"{sum(o[4] for o in expected)}, {errors} mismatches")
    return errors


def main():
    parser = argparse.ArgumentParser(
        description="Run the beam lane unit testbenches against the integer reference.")
    parser.add_argument("tests", nargs="*",
                        default=["datapath", "datapath_gate", "lane", "lane_full", "wrap", "reset", "invalid",
                                 "refresh"])
    parser.add_argument("--work", type=Path, default=ROOT / "build/beam/unit")
    parser.add_argument("--coeffs", type=Path, default=ROOT / "rtl/farrow_coeffs.svh")
    parser.add_argument("--beam-lane", type=Path, default=ROOT / "rtl/beam_lane.sv",
                        help="lane source to test in place of rtl/beam_lane.sv, for a planted fault")
    parser.add_argument("--farrow", type=Path,
                        help="Farrow source to synthesize in place of rtl/farrow.sv, for a planted fault")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--latency", type=int, default=20,
                        help="read response latency in cycles")
    parser.add_argument("--plant", choices=["coefficient", "word"],
                        help="give the reference a wrong coefficient or hide the faulty words "
                             "from it; the tests must then fail")
    args = parser.parse_args()

    coeffs = beam_ref.load_coeffs(args.coeffs)
    if args.plant == "coefficient":
        coeffs[1][2] += 1
    include = args.coeffs.resolve().parent
    failures = 0
    for test in args.tests:
        if test == "datapath":
            failures += run_datapath(args, coeffs, include) != 0
        elif test == "datapath_gate":
            failures += run_datapath(args, coeffs, include, gate=True) != 0
        elif test == "lane":
            failures += run_lane(args, coeffs, include, "lane", 480) != 0
        elif test == "lane_full":
            failures += run_lane(args, coeffs, include, "lane_full", 15360) != 0
        elif test == "wrap":
            failures += run_lane(args, coeffs, include, "wrap", 480) != 0
        elif test == "reset":
            failures += run_lane(args, coeffs, include, "reset", 480) != 0
        elif test == "invalid":
            failures += run_lane(args, coeffs, include, "invalid", 480) != 0
        elif test == "refresh":
            failures += run_refresh(args, coeffs, include) != 0
        else:
            raise SystemExit(f"unknown test {test}")
    passed = len(args.tests) - failures
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
