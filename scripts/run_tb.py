#!/usr/bin/env python3
"""Build the top-level testbench and run scenarios through it.

  run_tb.py [--slot-samples N] [--jobs J] CASE...   Verilator runs against the model
  run_tb.py --coverage TARGET CASE...               the same with line coverage of rtl/
  run_tb.py --four-state                            short Icarus run, no unknown control output
  run_tb.py --gate                                  smoke run of the synthesized netlist
  run_tb.py --self-test                             planted faults in the stand-in top

The last line is 'N passed, M failed'. A scenario that cannot be generated,
built or run, or that ends without a result line, counts as failed.
"""
import argparse
import fcntl
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
SIM = ROOT / "build" / "sim"

TB_FILES = [
    "tb/ecp5/ecp5_sim_pkg.sv", "tb/top/tb_pkg.sv",
    "tb/ecp5/ehxplll.sv", "tb/ecp5/clocking.sv", "tb/ecp5/gearing.sv", "tb/ecp5/io_cells.sv",
    "tb/models/sram_zbt.sv",
    "tb/top/rx_driver.sv", "tb/top/bus_master.sv", "tb/top/tx_monitor.sv", "tb/top/tb_top.sv",
]
STANDIN = "tb/top/standin_top.sv"

VERILATOR_FLAGS = [
    "--binary", "--timing", "--no-sched-zero-delay", "--timescale", "1ns/1fs",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
    "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT",
]

RESULT = re.compile(r"^TB RESULT: (PASS|FAIL)")


def say(text, quiet=False):
    if not quiet:
        print(text, flush=True)


def rtl_files():
    package = ROOT / "rtl" / "narni_pkg.sv"
    others = sorted(p for p in (ROOT / "rtl").glob("*.sv") if p != package)
    return [package] + others


def digest(files, extra):
    h = hashlib.sha256()
    for f in files:
        h.update(str(f.relative_to(ROOT) if f.is_relative_to(ROOT) else f).encode())
        h.update(f.read_bytes())
    for f in sorted((ROOT / "rtl").glob("*.svh")):
        h.update(f.read_bytes())
    h.update(" ".join(extra).encode())
    return h.hexdigest()[:16]


# VERILATOR BUILD
def drop_headers(obj):
    """Delete a build's precompiled headers, about 150 MB each, which only
    its compile reads; a CI run builds some seventy benches."""
    for header in obj.glob("*.gch"):
        header.unlink()


def build(args, sources, top="tb_top", defines=(), name="tb", includes=(), optimize="-O2", extra_flags=()):
    files = [ROOT / f for f in TB_FILES] + sources
    for f in files:
        if not f.is_file():
            raise RuntimeError(f"missing source {f.relative_to(ROOT)}")
    flags = VERILATOR_FLAGS + ["-MAKEFLAGS", f"OPT_FAST={optimize}",
                               f"-GSLOT_SAMPLES={args.slot_samples}", "--top-module", top,
                               f"-I{ROOT / 'rtl'}"] + [f"-I{i}" for i in includes] + [f"-D{d}" for d in defines]
    flags += list(extra_flags)
    if args.threads > 1:
        flags += ["--threads", str(args.threads)]
    key = digest(files, flags)
    folder = BUILD / f"{name}_{args.slot_samples}_{key}"
    binary = folder / "obj" / "tb_sim"
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / f".lock_{key}", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.is_file():
            return binary
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        command = ["verilator"] + flags + ["-j", str(args.jobs), "--Mdir", str(folder / "obj"),
                                           "-o", "tb_sim"] + [str(f) for f in files]
        say(f"building {folder.name}", args.quiet)
        start = time.monotonic()
        with open(folder / "build.log", "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not binary.is_file():
            tail = (folder / "build.log").read_text(errors="replace").splitlines()[-20:]
            raise RuntimeError("verilator build failed:\n" + "\n".join(tail))
        drop_headers(folder / "obj")
        say(f"built in {time.monotonic() - start:.0f} s", args.quiet)
    return binary


# SCENARIOS
def generate(case, slot_samples, folder):
    source = ROOT / "tests" / "cases" / f"{case}.toml"
    if not source.is_file():
        raise RuntimeError(f"no scenario tests/cases/{case}.toml")
    folder.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([sys.executable, "-m", "model", "generate", str(source), str(folder),
                             "--slot-samples", str(slot_samples)],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model generate failed:\n" + (result.stdout + result.stderr)[-2000:])


def simulate(binary, folder, log, seed, timeout, extra=()):
    command = [str(binary), f"+sim_dir={folder}", f"+seed={seed}", f"+verilator+seed+{seed}"] + list(extra)
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    seconds = time.monotonic() - start
    verdict = None
    for line in log.read_text(errors="replace").splitlines():
        m = RESULT.match(line)
        if m:
            verdict = m.group(1)
    passed = verdict == "PASS" and code == 0
    if verdict is None:
        reason = f"no result line (exit {code})"
    else:
        reason = f"{verdict.lower()} (exit {code})"
    return passed, reason, seconds


def summary_lines(log):
    keep = ("tx0:", "tx1:", "sram:", "bus:", "links:", "ecp5:", "ERROR", "TB RESULT", "NOTE")
    lines = [l for l in log.read_text(errors="replace").splitlines() if l.startswith(keep)]
    return lines[:40]


def run_cases(args):
    sources = [ROOT / STANDIN] if args.standin else rtl_files()
    if args.coverage is not None:
        binary = build(args, sources, name="coverage", extra_flags=["--coverage-line"])
        (BUILD / "coverage").mkdir(parents=True, exist_ok=True)
    else:
        binary = build(args, sources, name="standin" if args.standin else "tb")
    passed = failed = 0
    for case in args.cases:
        folder = SIM / (f"{case}" if args.slot_samples == 480 else f"{case}_{args.slot_samples}")
        label = Path(args.sim_dir).name if args.sim_dir else case
        log = BUILD / "logs" / f"{label}_{args.slot_samples}_seed{args.seed}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        try:
            if args.sim_dir:
                folder = Path(args.sim_dir)
            else:
                generate(case, args.slot_samples, folder)
            extra = ["+standin"] if args.standin else bound_arguments(folder, case, args.slot_samples)
            if args.coverage is not None:
                data = coverage_file(case, args)
                data.unlink(missing_ok=True)
                extra.append(f"+verilator+coverage+file+{data}")
            ok, reason, seconds = simulate(binary, folder, log, args.seed, args.timeout, extra)
        except RuntimeError as error:
            ok, reason, seconds = False, str(error), 0.0
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{case:24s} {seconds:7.1f} s  {'pass' if ok else 'FAIL'}  {reason if not ok else ''}".rstrip())
        if not args.quiet and log.is_file():
            for line in summary_lines(log):
                print("    | " + line)
    return passed, failed


# FRAME BOUNDS
# The most X records and excused frames of each outbound link follow from
# the scenario's events by the rules of the scenario chapter, worked out here
# apart from the model so that a model that widens its windows is caught.
# The events are read from the stimulus as played (resets.txt, the SOFT_RESET
# and COMMIT writes of bus.txt, rx<l>_events.txt) and the realignment and
# the beams' delays from the scenario file. Times are in fs and samples count
# on the station timeline from the first marker.
US_FS = 1_000_000_000
READY_FS = 20 * US_FS           # hard reset ended to every domain out of reset
SOFT_RELEASE_FS = 3 * US_FS // 2
MARKER_LEAD_FS = 3 * US_FS      # release to the first marker taken, and marker to its tag read
FRAME = 48
LINE_EARLIEST, LINE_LATEST = 48, 90    # an inbound frame on the line, after t_f
WRITTEN_EARLIEST, WRITTEN_LATEST = 84, 136   # a frame's last write, after t_f
DELAY_SLOTS = 40
RELOCK_FRAMES = 8


class FrameBounds:
    def __init__(self, folder, case_file, slot_samples):
        sys.path.insert(0, str(ROOT))
        from model import bus as registers
        from model import scenario as scenario_file
        from model.ideal import Trajectory
        self.registers = registers
        self.folder = Path(folder)
        self.params = {name: int(value) for name, value in
                       (line.split() for line in (self.folder / "params.txt").read_text().splitlines())}
        self.slot = self.params["slot_samples"]
        self.marker0 = self.params["marker0_fs"]
        self.num, self.den = self.params["sample_num"], self.params["sample_den"]
        self.latency, self.lead, self.frame_lead = (self.params[n] for n in ("latency", "eval_lead", "frame_lead"))
        self.settle = self.params["settle_fs"]
        self.scenario = scenario_file.load(case_file)
        scenario_file.set_slot_samples(self.scenario, slot_samples)
        self.delays = [Trajectory(spec, self.slot).delay for spec in self.scenario["beams"]]
        self.end = self.params["slots"] * self.slot
        first = self.sample_before(self.params["check_from_fs"])
        self.first = first - first % FRAME

    # TIMELINE
    def instant(self, sample):
        return self.marker0 + sample * self.num // self.den

    def sample_before(self, t):
        return (t - self.marker0) * self.den // self.num

    def sample_after(self, t):
        return -((self.marker0 - t) * self.den // self.num)

    def samples_fs(self, samples):
        return samples * self.num // self.den

    def boundary_after(self, t):
        count = max(0, self.sample_before(t) // self.slot)
        while self.instant(count * self.slot) <= t:
            count += 1
        return count

    def lock(self, release):
        """Latest lock of the time base after a release: the first marker at least 3 us later, then the next."""
        count = max(0, self.sample_before(release + MARKER_LEAD_FS) // self.slot)
        while self.instant(count * self.slot) < release + MARKER_LEAD_FS:
            count += 1
        return self.instant((count + 1) * self.slot) + MARKER_LEAD_FS

    def reload(self, after):
        return self.instant(self.boundary_after(after) * self.slot + FRAME)

    def hit(self, t):
        """First frame that can still be queued or on the line at t."""
        return self.sample_before(t) - self.frame_lead - FRAME

    # EVENTS
    def events(self):
        found = []
        for line in (self.folder / "resets.txt").read_text().splitlines():
            time_fs, kind, duration = line.split()
            found.append((int(time_fs), "hard", int(duration)))
        registers = self.registers
        commit_slot = [0, 0]
        self.commits = []
        for line in (self.folder / "bus.txt").read_text().splitlines():
            fields = line.split()
            if fields[1] != "W":
                continue
            time_fs, address, data = int(fields[0]), int(fields[2], 16), int(fields[3], 16)
            if address == registers.REG_SOFT_RESET:
                found += [(time_fs, domain, 0) for domain, bit in registers.SOFT_RESET_BITS.items() if data >> bit & 1]
            elif address in (registers.REG_COMMIT_SLOT, registers.REG_COMMIT_SLOT + 1):
                commit_slot[address - registers.REG_COMMIT_SLOT] = data
            elif address == registers.REG_COMMIT:
                self.commits.append((time_fs, self.slot_count(commit_slot[0] | commit_slot[1] << 16)))
        for link in (0, 1):
            t0, word_fs = self.params[f"rx{link}_t0_fs"], self.params[f"rx{link}_word_fs"]
            flips = {}
            for line in (self.folder / f"rx{link}_events.txt").read_text().splitlines():
                word, kind, argument = line.split()
                if kind == "clock_stop":
                    found.append((t0 + int(word) * word_fs, f"clock_stop{link}", int(argument) * word_fs))
                elif kind == "bit_flip":
                    flips.setdefault(int(word), []).append(int(argument))
            if flips:
                words = (self.folder / f"rx{link}_words.txt").read_text().split()
                for word, bits in flips.items():
                    value = int(words[word], 16)
                    codes = sum((value >> (16 * lane + 8)) & 0xFF == 0xA5 for lane in range(8))
                    damaged = {bit // 16 for bit in bits if bit % 16 >= 8}
                    if codes == 8 and len(damaged) >= 4:
                        found.append((t0 + word * word_fs, f"start_code{link}", 0))
        for event in self.scenario["event"]:
            if event["kind"] == "realign":
                found.append((self.instant(int(event["slot"]) * self.slot), "realign",
                              max(2, int(event.get("agreeing", 3)))))
        return sorted(found)

    def slot_count(self, number):
        count = (number - self.params["first_slot"]) % (1 << 24)
        for event in self.scenario["event"]:
            if event["kind"] == "realign":
                shifted = (number - self.params["first_slot"] - int(event.get("jump", 100))) % (1 << 24)
                if int(event["slot"]) <= shifted <= self.params["slots"]:
                    count = shifted
        return count

    # WINDOWS
    def windows(self):
        """Outbound windows of both links, inbound spans of each link, invalidations and restarts."""
        outbound = []
        inbound = {0: [], 1: []}
        lost = {0: [], 1: []}
        invalidations = []
        restarts = []
        for time_fs, kind, argument in self.events():
            release = time_fs + SOFT_RELEASE_FS
            if kind == "tx":
                outbound.append((self.hit(time_fs), self.boundary_after(self.lock(release)) * self.slot))
                continue
            if kind == "control":
                continue
            if kind in ("rx0", "rx1"):
                inbound[int(kind[2])].append((time_fs, time_fs + self.settle))
                continue
            if kind.startswith("clock_stop"):
                link = int(kind[-1])
                inbound[link] += [(time_fs, time_fs), (time_fs + argument, time_fs + argument)]
                lost[link].append((time_fs, time_fs + argument))
                continue
            if kind.startswith("start_code"):
                inbound[int(kind[-1])].append((time_fs, time_fs))
                continue
            if kind == "hard" and time_fs == 0:
                # Start-up: frames up to the lock, and around the copy's first load, which invalidates.
                lock = self.lock(READY_FS)
                copy = self.boundary_after(lock)
                span = (self.instant(copy * self.slot), self.reload(lock))
                for link in (0, 1):
                    inbound[link] += [(0, lock), span]
                outbound.append((-FRAME, (copy + 1) * self.slot))
                invalidations.append((self.sample_before(span[0]), self.sample_after(span[1])))
                restarts.append((0, (copy + 1) * self.slot))
                continue
            if kind == "sram":
                span = (time_fs, time_fs + self.settle)
                gap = (self.sample_before(time_fs), self.sample_after(release) + self.lead + 1)
            elif kind == "datapath":
                span = (time_fs, max(time_fs + self.settle, self.reload(release)))
                gap = (self.hit(time_fs), (self.boundary_after(release) + 1) * self.slot)
            elif kind == "hard":
                lock = self.lock(time_fs + argument + READY_FS)
                span = (time_fs, self.reload(lock))
                gap = (self.hit(time_fs), (self.boundary_after(lock) + 1) * self.slot)
            elif kind == "realign":
                lock = self.instant((self.sample_before(time_fs) // self.slot + argument - 1) * self.slot) + MARKER_LEAD_FS
                span = (time_fs - US_FS, self.reload(lock))
                gap = (self.sample_before(time_fs), (self.boundary_after(lock) + 1) * self.slot)
            else:
                raise RuntimeError(f"frame bounds: no rule for event {kind}")
            outbound.append(gap)
            inbound[0].append(span)
            inbound[1].append(span)
            invalidations.append((self.sample_before(span[0]), self.sample_after(span[1])))
            restarts.append((time_fs, gap[1]))
        return outbound, inbound, lost, invalidations, restarts

    def frames_near(self, spans, before, after):
        """Inbound frames on the line from `before` frames ahead of a span to `after` frames past it."""
        frames = set()
        for start, end in spans:
            low = self.sample_before(start) - before * FRAME - LINE_LATEST
            high = self.sample_after(end) + after * FRAME - LINE_EARLIEST
            frames.update(range(max(0, -(-low // FRAME)), high // FRAME + 1))
        return frames

    def track_spans(self, restarts):
        """Samples at which the beams may have a track: from the slot of the first COMMIT written after
        a restart to the end of the next restart's window."""
        spans = []
        ends = sorted(restarts) + [(None, self.end)]
        for (since, _), (_, until) in zip(sorted(restarts), ends[1:]):
            slots = [count * self.slot for written, count in self.commits if written > since]
            if slots and min(slots) < until:
                spans.append((min(slots), until))
        return spans

    def tap_state(self, frame, read, lost, unknown, invalidations):
        first = frame * FRAME
        if frame < 0 or frame in lost or read < first + WRITTEN_EARLIEST:
            return "invalid"
        if frame in unknown or read < first + WRITTEN_LATEST:
            return "unknown"
        written = first + WRITTEN_LATEST
        for start, end in invalidations:
            if written < start - FRAME and read > end + FRAME:
                return "invalid"
            if written < end + FRAME and read > start - FRAME:
                return "unknown"
        return "valid"

    def allowed(self, link):
        """Output samples of the link at which an X record may stand, as intervals.

        Each beam follows the mute rules: an invalid tap mutes, an unknown tap
        makes a running beam unknown, and every slot boundary settles the state
        from its own taps and the delay range. The taps are taken one sample
        wider for an unknown and one narrower for an invalid tap, because the
        track's delay can round either way from the ideal one.
        """
        outbound, inbound, lost_spans, invalidations, restarts = self.windows()
        unknown = self.frames_near(inbound[link], 2, RELOCK_FRAMES)
        lost = self.frames_near(lost_spans[link], 0, 0) - unknown
        tracks = self.track_spans(restarts)
        limit = DELAY_SLOTS * self.slot
        intervals = list(outbound)
        for beam in range(4 * link, 4 * link + 4):
            delay = self.delays[beam]
            for low, high in tracks:
                state = "muted"
                marked = None
                for sample in range(max(low, self.first), min(high, self.end)):
                    read = sample - self.lead
                    delay_now = delay(sample)
                    newest = sample - self.latency - math.ceil(delay_now) + 3
                    states = {}
                    for n in range(newest - 6, newest + 2):
                        frame = n // FRAME
                        if frame not in states:
                            states[frame] = self.tap_state(frame, read, lost, unknown, invalidations)
                    kinds = {states[n // FRAME] for n in range(newest - 6, newest + 2)}
                    invalid = any(states[n // FRAME] == "invalid" for n in range(newest - 4, newest))
                    if sample % self.slot == 0:
                        if invalid or not -1 <= delay_now <= limit + 1:
                            state = "muted"
                        elif "unknown" in kinds:
                            state = "unknown"
                        else:
                            state = "running"
                    elif state != "muted" and invalid:
                        state = "muted"
                    elif state == "running" and "unknown" in kinds:
                        state = "unknown"
                    if state != "muted" and (state == "unknown" or "unknown" in kinds):
                        if marked is None:
                            marked = sample
                    elif marked is not None:
                        intervals.append((marked, sample))
                        marked = None
                if marked is not None:
                    intervals.append((marked, min(high, self.end)))
        return intervals

    def x_records(self, link):
        intervals = self.allowed(link)
        count = 0
        for first in range(self.first, self.end - FRAME + 1, FRAME):
            if any(low < first + FRAME and first < high for low, high in intervals):
                count += 1
        return count


def bound_arguments(folder, case, slot_samples):
    """+tx<l>_x_max and +tx<l>_excused_max for the testbench. No scenario excuses a frame."""
    try:
        bounds = FrameBounds(folder, ROOT / "tests" / "cases" / f"{case}.toml", slot_samples)
        arguments = []
        for link in (0, 1):
            arguments += [f"+tx{link}_x_max={bounds.x_records(link)}", f"+tx{link}_excused_max=0"]
    except (OSError, ValueError, KeyError, IndexError, SystemExit) as error:
        raise RuntimeError(f"frame bounds of {case} not derived: {error}")
    return arguments


# LINE COVERAGE
# Each case writes its own coverage file. verilator_coverage merges them and
# annotates the sources, and the figures are taken from the merged file
# itself. --coverage-line gives block and branch points, and both count. A
# line of a file under rtl/ counts when a point covers it, and it is covered
# when every point that covers it was reached in some instance, which is the
# rule of the annotation as well.
def coverage_file(case, args):
    return BUILD / "coverage" / f"{case}_{args.slot_samples}_seed{args.seed}.dat"


def coverage_points(path):
    points = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        found = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not found:
            raise RuntimeError(f"{path.name}:{number}: unparsed coverage line")
        fields = dict(item.split("\x02", 1) for item in found.group(1).split("\x01") if item)
        points.append((fields, int(found.group(2))))
    return points


def point_lines(fields):
    if "S" not in fields:
        return {int(fields["l"])}
    lines = set()
    for part in fields["S"].split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def coverage_report(args, cases):
    folder = BUILD / "coverage"
    files = [coverage_file(case, args) for case in cases]
    missing = [f.name for f in files if not f.is_file()]
    if missing:
        raise RuntimeError("coverage: no coverage file from " + ", ".join(missing))
    merged = folder / "merged.dat"
    annotated = folder / "annotated"
    shutil.rmtree(annotated, ignore_errors=True)
    for command in (["verilator_coverage", "--write", str(merged)] + [str(f) for f in files],
                    ["verilator_coverage", "--annotate", str(annotated), "--annotate-min", "1", str(merged)]):
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{command[0]} {command[1]} failed:\n" + (result.stdout + result.stderr)[-2000:])
    if not merged.is_file() or not any(annotated.glob("*.sv")):
        raise RuntimeError("coverage: verilator_coverage wrote no merged file or annotation")

    rtl = (ROOT / "rtl").resolve()
    reached = {}
    for fields, count in coverage_points(merged):
        if fields.get("t") not in ("line", "branch"):
            continue
        if "f" not in fields or "l" not in fields:
            raise RuntimeError("coverage: a line point without file or line")
        source = (ROOT / fields["f"]).resolve()
        if not source.is_relative_to(rtl):
            continue
        key = (source.name, fields["l"], fields.get("n", ""), fields.get("o", ""), fields.get("S", ""))
        point = reached.setdefault(key, [point_lines(fields), 0])
        point[1] += count
    if not reached:
        raise RuntimeError("coverage: no line point in any file under rtl/")

    lines = {}
    for (name, *_), (covered_lines, count) in reached.items():
        for line in covered_lines:
            lines.setdefault((name, line), []).append(count > 0)

    per_file = {}
    for (name, line), hits in lines.items():
        total, hit, missed = per_file.setdefault(name, [0, 0, []])
        per_file[name][0] += 1
        if all(hits):
            per_file[name][1] += 1
        else:
            missed.append(line)

    report = [f"Line coverage of rtl/ over {len(cases)} cases ({', '.join(cases)}), "
              f"{args.slot_samples} samples a slot, seed {args.seed}", "",
              f"{'file':24s} {'lines':>7s} {'covered':>8s} {'percent':>8s}"]
    all_lines = all_hit = 0
    for name in sorted(per_file):
        total, hit, missed = per_file[name]
        all_lines += total
        all_hit += hit
        report.append(f"{name:24s} {total:7d} {hit:8d} {100 * hit / total:7.1f}%")
    percent = 100 * all_hit / all_lines
    report.append(f"{'total':24s} {all_lines:7d} {all_hit:8d} {percent:7.1f}%")
    report += ["", "Lines not covered:"]
    for name in sorted(per_file):
        missed = sorted(per_file[name][2])
        if missed:
            report.append(f"{name}: " + " ".join(str(line) for line in missed))
    (folder / "coverage.txt").write_text("\n".join(report) + "\n")
    for line in report[2:3 + len(per_file) + 1]:
        print("    " + line)
    ok = percent >= args.coverage
    print(f"{'line coverage':24s} {percent:6.1f}%   {'pass' if ok else 'FAIL'}  target {args.coverage:g}%, "
          f"report in {(folder / 'coverage.txt').relative_to(ROOT) if folder.is_relative_to(ROOT) else folder}")
    return ok


# FOUR-STATE RUN
MODEL_FILES = ["tb/ecp5/ecp5_sim_pkg.sv", "tb/ecp5/ehxplll.sv", "tb/ecp5/clocking.sv",
               "tb/ecp5/gearing.sv", "tb/ecp5/io_cells.sv", "tb/ecp5/dp16kd.sv",
               "tb/ecp5/mult18x18d.sv", "tb/ecp5/lut4.sv", "tb/models/sram_zbt.sv"]


def icarus_run(args, sources, top, folder, defines=(), timeout=None):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(folder / "sim"), "-s", top, f"-I{ROOT / 'rtl'}"]
    command += [f"-D{d}" for d in defines] + [str(f) for f in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("iverilog failed:\n" + (result.stdout + result.stderr)[-3000:])
    log = folder / "run.log"
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run(["vvp", "-n", str(folder / "sim")], cwd=ROOT, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=timeout or args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    verdict = [l for l in log.read_text(errors="replace").splitlines() if RESULT.match(l)]
    ok = code == 0 and len(verdict) == 1 and "PASS" in verdict[0]
    print(f"{top:24s} {time.monotonic() - start:7.1f} s  {'pass' if ok else 'FAIL'}  "
          f"{verdict[0] if verdict else f'no result line (exit {code})'}")
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR"):
            print("    | " + line)
    return ok


def yosys_read_lines(slot_samples):
    synth = (ROOT / "scripts" / "synth.ys").read_text()
    read = [l for l in synth.splitlines() if l.startswith(("read_verilog", "read_slang"))]
    if len(read) != 2:
        raise RuntimeError("scripts/synth.ys: expected one read_verilog and one read_slang line")
    read[1] = read[1].replace("read_slang", f"read_slang -G SLOT_SAMPLES={slot_samples}", 1)
    return read


def run_yosys(commands, folder, name):
    script = folder / f"{name}.ys"
    script.write_text("\n".join(commands) + "\n")
    env = dict(os.environ, TMPDIR="/tmp")
    with open(folder / f"{name}.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = (folder / f"{name}.log").read_text(errors="replace").splitlines()[-20:]
        raise RuntimeError(f"yosys {name} failed:\n" + "\n".join(tail))


# Icarus cannot parse the project's SystemVerilog, so yosys elaborates it and
# writes it back as plain Verilog at RTL level: processes become flip-flops
# with their resets and no initial values, primitives stay instances.
def lower_rtl(args, folder):
    rtl = rtl_files()
    netlist = folder / f"narni_rtl_{args.slot_samples}_{digest(rtl, [str(args.slot_samples)])}.v"
    if not netlist.is_file():
        say("elaborating the RTL for Icarus", args.quiet)
        run_yosys(yosys_read_lines(args.slot_samples) + [
            "hierarchy -top narni_top", "proc", "bwmuxmap", "bmuxmap", "demuxmap", "opt_clean",
            f"write_verilog -noattr {netlist}"], folder, "lower")
    return netlist


def four_state(args):
    folder = BUILD / "four_state"
    folder.mkdir(parents=True, exist_ok=True)
    design = [ROOT / STANDIN] if args.standin else [lower_rtl(args, folder)]
    sources = [ROOT / f for f in MODEL_FILES] + design + [ROOT / "tb/top/tb_four_state.sv"]
    ok = icarus_run(args, sources, "tb_four_state", folder)
    return (1, 0) if ok else (0, 1)


# GATE-LEVEL SMOKE RUN
# The design is synthesized at the short slot and simulated with the yosys
# ECP5 cell library, these primitive models and the whole testbench, on the
# first slots of the zero-delay scenario.
SMOKE_CASE = "zero_delay"
SMOKE_SLOTS_CHECKED = 3


def synthesize(args, folder):
    rtl = rtl_files()
    key = digest(rtl, [str(args.slot_samples)])
    netlist = folder / f"narni_gate_{args.slot_samples}_{key}.v"
    if netlist.is_file():
        return netlist
    say("synthesizing the netlist", args.quiet)
    run_yosys(yosys_read_lines(args.slot_samples) + [
        "synth_ecp5 -top narni_top", f"tee -o {folder / 'stat.txt'} stat",
        f"write_verilog -noattr {netlist}"], folder, "gate")
    return netlist


# The yosys ECP5 library in one file, without the I/O cell wrappers the
# netlist no longer uses and without TRELLIS_IO, whose test of T against Z
# Verilator cannot take; tb/ecp5/trellis_io.sv stands in for it. The library
# holds DP16KD only as an empty black box, whose outputs Verilator ties to
# zero, so tb/ecp5/dp16kd.sv replaces it.
def gate_library(datdir, folder):
    parts = []
    for name in ("common_sim.vh", "ccu2c_sim.vh", "cells_sim.v"):
        path = datdir / "ecp5" / name
        if not path.is_file():
            raise RuntimeError(f"no yosys cell library file {path}")
        text = path.read_text()
        text = re.sub(r"(?m)^`include .*$", "", text)
        text = re.sub(r"\(\* keep \*\)\s*module TRELLIS_IO\(.*?endmodule", "", text, flags=re.S)
        text = re.sub(r"\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule", "", text, flags=re.S)
        parts.append(text)
    for module in ("TRELLIS_IO", "DP16KD"):
        if f"module {module}" in "".join(parts):
            raise RuntimeError(f"could not take {module} out of the yosys library")
    library = folder / "cells_gate.v"
    library.write_text("\n".join(parts))
    return library


# The queue instantiates DP16KD blocks under SYNTHESIS. Before the long
# build, both branches of its two RAM wrappers run side by side on random
# traffic, so a fault in the block model shows here and not as muted beams.
RAM_WRAPPERS = [("rtl/queue_fifo.sv", "queue_ram"), ("rtl/queue_manager.sv", "queue_bitmap")]


def ram_check(args, folder):
    folder.mkdir(parents=True, exist_ok=True)
    gate_text, rtl_text = ["`define SYNTHESIS\n"], ["`undef SYNTHESIS\n"]
    for path, module in RAM_WRAPPERS:
        found = re.search(rf"(?ms)^module {module}\b.*?^endmodule", (ROOT / path).read_text())
        if not found:
            raise RuntimeError(f"{path}: module {module} not found")
        gate_text.append(found.group(0).replace(f"module {module}", f"module {module}_gate", 1))
        rtl_text.append(found.group(0))
    (folder / "wrappers_gate.sv").write_text("\n".join(gate_text) + "\n`undef SYNTHESIS\n")
    (folder / "wrappers_rtl.sv").write_text("\n".join(rtl_text) + "\n")
    sources = [folder / "wrappers_gate.sv", folder / "wrappers_rtl.sv", ROOT / "tb/ecp5/dp16kd.sv",
               ROOT / "tb/ecp5/tb_dp16kd.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               "tb_dp16kd", "-j", str(args.jobs), "--Mdir", str(folder / "obj"), "-o", "tb_dp16kd"]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command + [str(f) for f in sources], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = (folder / "build.log").read_text(errors="replace").splitlines()[-20:]
        raise RuntimeError("DP16KD check build failed:\n" + "\n".join(tail))
    drop_headers(folder / "obj")
    ok, reason, seconds = simulate(folder / "obj" / "tb_dp16kd", folder, folder / "run.log", args.seed, 600)
    print(f"{'DP16KD model':24s} {seconds:7.1f} s  {'pass' if ok else 'FAIL'}  {reason if not ok else ''}".rstrip())
    for line in summary_lines(folder / "run.log"):
        print("    | " + line)
    return ok


# A block RAM written in the RTL must reach the netlist with its parameters.
# Without them it is a x18 block with no output register, in the netlist and
# in the bitstream alike, and the gate-level run would only show muted beams.
def netlist_check(netlist):
    bare = re.findall(r"(?m)^\s*DP16KD\s+([^#\s]\S*)\s*\(", netlist.read_text(errors="replace"))
    for name in bare[:4]:
        print(f"    | DP16KD without parameters in the netlist: {name}")
    if bare:
        print(f"netlist check             FAIL  {len(bare)} DP16KD instances lost their parameters in synthesis")
    return not bare


def gate(args):
    folder = BUILD / "gate"
    folder.mkdir(parents=True, exist_ok=True)
    if not ram_check(args, folder / "dp16kd"):
        return 0, 1
    netlist = synthesize(args, folder)
    if not netlist_check(netlist):
        return 0, 1
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    library = gate_library(Path(datdir), folder)
    generic = Path(datdir) / "simcells.v"
    if not generic.is_file():
        raise RuntimeError(f"no yosys cell library at {generic}")
    models = [ROOT / f for f in ("tb/ecp5/ehxplll.sv", "tb/ecp5/clocking.sv", "tb/ecp5/gearing.sv",
                                 "tb/ecp5/mult18x18d.sv", "tb/ecp5/trellis_io.sv", "tb/ecp5/dp16kd.sv")]
    saved = list(TB_FILES)
    TB_FILES[:] = [f for f in TB_FILES if f not in ("tb/ecp5/ehxplll.sv", "tb/ecp5/clocking.sv",
                                                    "tb/ecp5/gearing.sv", "tb/ecp5/io_cells.sv")]
    try:
        # The flat netlist compiles for hours at -O2 and the run is short.
        binary = build(args, models + [library, generic, netlist], defines=["GATE_NETLIST"], name="gate",
                       optimize="-O0")
    finally:
        TB_FILES[:] = saved
    case_folder = SIM / f"{SMOKE_CASE}_gate"
    generate(SMOKE_CASE, args.slot_samples, case_folder)
    params = dict(line.split() for line in (case_folder / "params.txt").read_text().splitlines())
    end = int(params["check_from_fs"]) + SMOKE_SLOTS_CHECKED * args.slot_samples * 97_656_250 // 3
    log = folder / "smoke.log"
    ok, reason, seconds = simulate(binary, case_folder, log, args.seed, args.timeout,
                                   [f"+end_fs={end}", "+no_drive_check"]
                                   + bound_arguments(case_folder, SMOKE_CASE, args.slot_samples))
    print(f"gate-level {SMOKE_CASE:13s} {seconds:7.1f} s  {'pass' if ok else 'FAIL'}  {reason if not ok else ''}".rstrip())
    for line in summary_lines(log):
        print("    | " + line)
    return (1, 0) if ok else (0, 1)


# SELF-TEST
# Each row plants one fault in a copy of the stand-in top, or in its
# scenario, and names the check that must catch it. The clean stand-in must
# pass the same scenarios.
FAULTS = [
    ("clean", None, None, [], 1),
    ("read capture one edge early", "read_pipe[4]) begin", "read_pipe[3]) begin", [], 1),
    ("SRAM clock at phase 0", ".CLKOS_CPHASE(5),  .CLKOS_FPHASE(2)", ".CLKOS_CPHASE(3),  .CLKOS_FPHASE(0)", [], 1),
    ("no idle cycle from read to write", "(step >= 6 && step < 10)", "(step >= 12)", [], 1),
    ("no idle cycle from write to read", "(step >= 6 && step < 10)", "(step >= 4 && step < 8)", [], 1),
    ("outbound gearbox not rotated", "groups[link][l]} >> rotate)", "groups[link][l]} >> 0)", ["--relock", "3:pll_main", "--relock", "7:ext", "--relock", "10:pll_sram"], 2),
    ("wrong samples on beams 1 to 3", "beam * 101", "beam * 103", [], 1),
    ("CRC initial value", "crc_word(32'hFFFF_FFFF, header_word(slot, index))", "crc_word(32'hFFFF_FFFE, header_word(slot, index))", [], 1),
    ("forwarded clock in phase with data", ".ECLK(eclk_tx90), .RST(gear_rst)", ".ECLK(eclk_tx), .RST(gear_rst)", [], 1),
    ("bus data held after RD_N", "(bus_drive && !bus_rd_n && !bus_cs_n)", "bus_drive", [], 1),
    ("wrong ID register", "12'h000: bus_value <= 16'h4E54", "12'h000: bus_value <= 16'h4E55", [], 1),
    ("frame 96 never sent", "if (k == 0) begin", "if (k == 0 && index != 96) begin", [], 1),
    ("marker on a capture edge", None, None, ["--marker-offset-fs", "0", "--relock", "3:pll_main", "--relock", "7:ext"], 2),
]


FOUR_STATE_FAULTS = [
    ("clean, four-state", None, None),
    ("gearbox rotation not reset, four-state", "      rotate <= '0;\n", ""),
]


def self_test(args):
    work = BUILD / "selftest"
    work.mkdir(parents=True, exist_ok=True)
    original = (ROOT / STANDIN).read_text()
    passed = failed = 0
    for name, old, new, case_options, seed in FAULTS:
        slug = re.sub(r"\W+", "_", name)
        source = work / slug / "standin_top.sv"
        source.parent.mkdir(parents=True, exist_ok=True)
        if old is not None:
            if original.count(old) != 1:
                raise RuntimeError(f"self-test '{name}': the planted text is not found once in {STANDIN}")
            source.write_text(original.replace(old, new))
        else:
            source.write_text(original)
        folder = work / slug / "case"
        result = subprocess.run([sys.executable, str(ROOT / "tb" / "top" / "standin_case.py"), str(folder),
                                 "--slot-samples", str(args.slot_samples), "--slots", "14"] + case_options,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"self-test '{name}': scenario not written\n{result.stderr}")
        log = work / slug / "run.log"
        try:
            binary = build(args, [source], name=f"selftest_{slug}")
            ok, reason, seconds = simulate(binary, folder, log, seed, args.timeout, ["+standin"])
        except RuntimeError as error:
            print(f"{name:36s} could not run: {error}")
            failed += 1
            continue
        caught = not ok if old is not None or case_options else ok
        if name == "clean":
            caught = ok
        passed += caught
        failed += not caught
        errors = [l for l in log.read_text(errors="replace").splitlines() if l.startswith("ERROR")][:2]
        print(f"{name:36s} {seconds:6.1f} s  {'as required' if caught else 'NOT AS REQUIRED'}  ({reason})")
        for line in errors:
            print("    | " + line)

    for name, old, new in FOUR_STATE_FAULTS:
        slug = re.sub(r"\W+", "_", name)
        source = work / slug / "standin_top.sv"
        source.parent.mkdir(parents=True, exist_ok=True)
        if old is not None and original.count(old) != 1:
            raise RuntimeError(f"self-test '{name}': the planted text is not found once in {STANDIN}")
        source.write_text(original if old is None else original.replace(old, new))
        sources = [ROOT / f for f in MODEL_FILES] + [source, ROOT / "tb/top/tb_four_state.sv"]
        try:
            ok = icarus_run(args, sources, "tb_four_state", work / slug)
        except RuntimeError as error:
            print(f"{name:36s} could not run: {error}")
            ok = old is not None
        caught = ok if old is None else not ok
        passed += caught
        failed += not caught
        print(f"{name:36s} {'as required' if caught else 'NOT AS REQUIRED'}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--slot-samples", type=int, default=480)
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--threads", type=int, default=1, help="Verilator simulation threads")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a scenario may run")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--standin", action="store_true", help="build against the stand-in top")
    parser.add_argument("--sim-dir", help="run one case on an existing scenario folder")
    parser.add_argument("--four-state", action="store_true")
    parser.add_argument("--gate", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--build-dir", help="build folder in place of build/tb")
    parser.add_argument("--coverage", type=float, metavar="TARGET",
                        help="build with line coverage and fail below TARGET percent of the rtl/ lines")
    args = parser.parse_args()

    global BUILD, SIM
    if args.build_dir:
        BUILD = Path(args.build_dir).resolve()
        SIM = BUILD / "sim"

    try:
        if args.four_state:
            passed, failed = four_state(args)
        elif args.gate:
            passed, failed = gate(args)
        elif args.self_test:
            passed, failed = self_test(args)
        elif not args.cases:
            print("no scenario named")
            passed, failed = 0, 1
        else:
            passed, failed = run_cases(args)
            if args.coverage is not None:
                try:
                    ok = coverage_report(args, args.cases)
                except RuntimeError as error:
                    print(error)
                    ok = False
                passed += ok
                failed += not ok
    except RuntimeError as error:
        print(error)
        passed, failed = 0, max(1, len(args.cases))
        if args.coverage is not None:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
