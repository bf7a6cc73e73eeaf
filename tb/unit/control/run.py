#!/usr/bin/env python3
"""Build and run the control unit testbenches: time base, ephemeris and register bus."""
import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
import ephemeris_ref as ref  # noqa: E402

RTL = ROOT / "rtl"


def verilate(top, sources, work, jobs, defines=(), options=()):
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal",
               "-Wno-TIMESCALEMOD", f"-I{RTL}", "--top-module", top, "-Mdir", str(work / "obj"), *options]
    command += [f"+define+{d}" for d in defines]
    command += [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"verilator failed on {top}")
    # the precompiled headers, about 150 MB a build, serve only the compile
    for header in (work / "obj").glob("*.gch"):
        header.unlink()
    return work / "obj" / f"V{top}"


def simulate(binary, *plusargs, timeout=900):
    result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"{binary.name} failed")
    return result.stdout


def verdict(name, output):
    """A testbench passes only on its own PASS line and with no ERROR line."""
    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = any(line.startswith(f"PASS {name}") for line in lines)
    for line in errors[:10]:
        print(f"{name}: {line}")
    for line in lines:
        if not line.startswith("ERROR") and not line.startswith("-"):
            print(f"{name}: {line}")
    return 0 if passed and not errors else 1


# ELABORATION
# Synthesis reads the RTL with slang, which is stricter than Verilator about
# declaration order, so every unit is elaborated there first.
def run_elaborate(args):
    failures = 0
    for unit in ("time_base", "ephemeris", "reg_bus"):
        script = (f"read_slang -Wno-undefined-param-override -v {ROOT / 'scripts/synth_cells.v'} "
                  f"{RTL / 'narni_pkg.sv'} {RTL / 'cdc.sv'} {RTL / (unit + '.sv')} --top {unit}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env={**os.environ, "TMPDIR": "/tmp"})
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            print(f"elaborate: {unit} failed")
            failures += 1
        else:
            print(f"elaborate: {unit} elaborated by slang")
    return failures


# TIME BASE
def run_time_base(args):
    work = args.work / "time_base"
    binary = verilate("tb_time_base", [RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "time_base.sv",
                                       HERE / "tb_time_base.sv"], work, args.jobs)
    failures = verdict("tb_time_base", simulate(binary, f"+seed={args.seed}"))
    # The repeatability check must see a wrong board offset.
    planted = simulate(binary, f"+seed={args.seed}", "+bad_offset")
    if "FAIL tb_time_base" not in planted:
        print("time_base: a wrong marker offset was not caught")
        failures += 1
    else:
        print("time_base: a wrong marker offset fails the repeatability check, as it must")
    return failures


# EPHEMERIS
class Script:
    """Cycle-stamped stimulus. The log records the interval each line really took."""

    def __init__(self, start_slot):
        self.start_slot = start_slot
        self.lines = []
        self.cursor = 40

    def linear(self, slot):
        ahead = (slot - self.start_slot) % ref.WRAP
        return (self.start_slot + ahead) * ref.SLOT

    def deadline(self, slot):
        """Last interval in which a commit for `slot` is decided at its boundary.

        The evaluator registers the request and takes the commit a cycle
        later. The decision for the slot is taken on phase 1 of the sample
        that is P + 5 + DECIDE_EARLY samples ahead of it.
        """
        return 3 * (self.linear(slot) - self.start_slot * ref.SLOT - ref.LEAD - 5 - ref.EARLY) - 2

    def request(self, op, address, data, at=None):
        if at is None:
            at = self.cursor
            self.cursor += 14
        self.lines.append((at, f"R {op} {address:03x} {data:x}"))

    def write_set(self, beam, page):
        for term, value in enumerate(page):
            for word in range(4):
                self.request(ref.OP_WRITE, beam << 5 | term << 2 | word, ref.word_of(value, word))

    def commit(self, mask, slot, at=None):
        self.request(ref.OP_COMMIT, 0, mask << 24 | slot, at)

    def realign(self, at, jump=0):
        self.lines.append((at, f"A {jump}"))

    def sram(self, at, level):
        self.lines.append((at, f"S {level}"))

    def text(self):
        return "".join(f"{at} {body}\n" for at, body in sorted(self.lines, key=lambda x: x[0]))


def page(rng, delay, rate, frequency):
    return (int(delay * 2**32), int(rate * 2**48), rng.randrange(-2**37, 2**37), rng.randrange(-2**36, 2**36),
            rng.randrange(2**48), int(frequency * 2**64), rng.randrange(-2**50, 2**50),
            rng.randrange(-2**48, 2**48))


def ephemeris_script(seed):
    rng = random.Random(seed)
    start = 0xFFFFF7
    script = Script(start)
    slot = lambda i: (start + i) % ref.WRAP

    def after(i, fraction=0.0):
        script.cursor = max(script.cursor, int(3 * ref.SLOT * (i + fraction)))

    sets = [page(rng, 300 + 1537.37 * b + rng.random(), rng.uniform(-0.004, 0.004),
                 rng.uniform(-0.2, 0.2)) for b in range(8)]
    # beam 6 ramps through zero and below -S, beam 7 starts out of range and passes 64 S
    sets[6] = page(rng, 120.25, -0.25, 0.01)
    sets[7] = (int((ref.RING * ref.SLOT - 150.5) * 2**32), int(0.1 * 2**48)) + sets[7][2:]
    for b in range(8):
        script.write_set(b, sets[b])
    expect = {}

    # first starts, a commit refused at once and one for a slot already started
    after(2, 0.6)
    script.commit(0x08, slot(5))
    script.commit(0x40, slot(5))
    script.commit(0x80, slot(6))
    script.commit(0x80, slot(7))
    expect["commit while pending"] = ("response", 0x80 << 16)
    after(3, 0.5)
    script.commit(0x10, slot(3))
    expect["slot already started"] = (4, (ref.LATE, slot(3)))
    script.commit(0x20, slot(6))

    # commits one interval before, at and after the deadline
    script.commit(0x01, slot(4), script.deadline(slot(4)) - 1)
    script.commit(0x02, slot(5), script.deadline(slot(5)))
    script.commit(0x04, slot(6), script.deadline(slot(6)) + 1)
    expect["deadline - 1"] = (0, (ref.ACCEPTED, slot(4)))
    expect["at the deadline"] = (1, (ref.ACCEPTED, slot(5)))
    expect["deadline + 1"] = (2, (ref.LATE, slot(6)))

    # a swap of beam 3 with a shadow write straight after its commit, then reads
    after(6, 0.2)
    script.write_set(3, page(rng, 0, -0.002, 0.05))
    script.commit(0x08, slot(8))
    script.request(ref.OP_WRITE, 3 << 5, 0x1234)
    expect["write after commit"] = ("response", 0x10000)
    for address in range(32):
        script.request(ref.OP_STATE, 3 << 5 | address, 0)
    script.request(ref.OP_STATE, 0x100, 0)
    script.request(ref.OP_STATE, 0x101, 0)
    for address in (0, 5, 19, 31):
        script.request(ref.OP_SHADOW, 3 << 5 | address, 0)

    # recovery of beam 2 after its refusal, starting on slot 0x000000
    after(7, 0.2)
    script.write_set(2, page(rng, 4000.5, 0.001, -0.1))
    script.commit(0x04, slot(9))
    expect["recovery"] = (2, (ref.ACCEPTED, slot(9)))

    # swaps of beam 5 across the slot-number wrap
    after(7, 0.6)
    script.write_set(5, page(rng, 0, 0.003, 0.02))
    script.commit(0x20, slot(9))
    after(9, 0.2)
    script.write_set(5, page(rng, 0, -0.001, -0.03))
    script.commit(0x20, slot(10))
    expect["swap on 0x000000"] = (5, (ref.ACCEPTED, slot(9)))
    expect["swap on 0x000001"] = (5, (ref.ACCEPTED, slot(10)))
    for address in range(0, 32, 3):
        script.request(ref.OP_STATE, 5 << 5 | address, 0)
    script.request(ref.OP_STATE, 0x100, 0)

    # realignment cancels a pending commit and stops every beam
    after(11, 0.1)
    script.commit(0x01, slot(13))
    # The time base jumps 100 slots, two cycles into a sample, as the
    # time-tag receiver does when the station renumbers its slots.
    script.realign(int(3 * ref.SLOT * 11.6) + 2, 100)
    expect["realign"] = (0, (ref.CANCELLED, slot(13)))
    after(11, 0.8)
    script.commit(0x01, slot(113))
    script.commit(0x02, slot(114))
    expect["start after the realignment"] = (0, (ref.ACCEPTED, slot(113)))

    # SRAM reset stops them again
    script.sram(int(3 * ref.SLOT * 14.5), 0)
    script.sram(int(3 * ref.SLOT * 14.6), 1)
    after(15, 0.1)
    script.commit(0x04, slot(116))
    expect["start after the SRAM reset"] = (2, (ref.ACCEPTED, slot(116)))
    script.sram(int(3 * ref.SLOT * 17.5), 1)
    return script, expect


def run_ephemeris(args):
    sources = [RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "ephemeris.sv", HERE / "tb_ephemeris.sv"]
    # Built with unique initial values, which stay zero unless the run asks
    # for random ones. Most evaluator registers take no reset, and the random
    # start shows that none of them needs one.
    binary = verilate("tb_ephemeris", sources, args.work / "ephemeris", args.jobs, options=["--x-initial", "unique"])
    # The pages again through the DP16KD instances that synthesis reads, on
    # the block RAM model of the gate-level run.
    blocks = verilate("tb_ephemeris", [ROOT / "tb/ecp5/dp16kd.sv", *sources], args.work / "ephemeris_dp16kd",
                      args.jobs, defines=["SYNTHESIS"])
    work = args.work / "ephemeris"
    failures = 0
    random_start = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed + 1}"]
    for variant, program, plusargs in (("plain", binary, []), ("stalled reports", binary, ["+stall_reports"]),
                                       ("random start", binary, ["+stall_reports", *random_start]),
                                       ("DP16KD pages", blocks, ["+stall_reports"])):
        script, expect = ephemeris_script(args.seed)
        stimulus = work / "stimulus.txt"
        log = work / "log.txt"
        stimulus.write_text(script.text())
        simulate(program, f"+stimulus={stimulus}", f"+log={log}", f"+start_slot={script.start_slot}", *plusargs)
        records, end = ref.parse_log(log)
        if args.plant:
            # one fraction LSB flipped in one running result
            running = [n for n, e in enumerate(records["E"]) if e[4]]
            victim = running[len(running) // 2]
            e = records["E"][victim]
            records["E"][victim] = e[:9] + (e[9] ^ 1,) + e[10:]
        errors, results = ref.check(records, end, script.start_slot)
        errors += scripted(records, expect, script)
        for line in errors[:15]:
            print(f"ephemeris ({variant}): {line}")
        print(f"ephemeris ({variant}): {results} running results compared, "
              f"{len(records['D'])} decisions, {len(records['P'])} responses, {len(errors)} errors")
        failures += bool(errors)
    return failures


def scripted(records, expect, script):
    """Outcomes fixed by the scenario, independent of the reference's own rule."""
    errors = []
    reports = {}
    for cycle, beam, outcome, slot in records["D"]:
        reports.setdefault(beam, []).append((outcome, slot))
    issued = [q[0] for q in records["Q"] if q[1] == ref.OP_COMMIT]
    wanted = sorted(at for at, body in script.lines if body.startswith("R 3"))
    if issued != wanted:
        errors.append("commits were not issued in the intervals scripted")
    responses = [data for _, data in records["P"]]
    for name, (beam, outcome) in expect.items():
        if beam == "response":
            if outcome not in responses:
                errors.append(f"{name}: no response {outcome:06x}")
        elif outcome not in reports.get(beam, []):
            errors.append(f"{name}: beam {beam} reports {reports.get(beam)}, expected {outcome}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=["elaborate", "time_base", "ephemeris", "reg_bus"])
    parser.add_argument("--work", type=Path, default=ROOT / "build/control/unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--plant", action="store_true",
                        help="flip one result bit in each log; every test must then fail")
    args = parser.parse_args()

    failures = 0
    for test in args.tests:
        if test == "elaborate":
            failures += run_elaborate(args) != 0
        elif test == "time_base":
            failures += run_time_base(args) != 0
        elif test == "ephemeris":
            failures += run_ephemeris(args) != 0
        elif test == "reg_bus":
            failures += run_reg_bus(args) != 0
        else:
            raise SystemExit(f"unknown test {test}")
    passed = len(args.tests) - failures
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


# REGISTER BUS
def run_reg_bus(args):
    work = args.work / "reg_bus"
    binary = verilate("tb_reg_bus", [RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "ephemeris.sv",
                                     RTL / "reg_bus.sv", HERE / "tb_reg_bus.sv"], work, args.jobs)
    failures = 0
    for variant, plusargs in (("minimum timing", []), ("random gaps", ["+slow"])):
        print(f"reg_bus ({variant}):")
        failures += verdict("tb_reg_bus", simulate(binary, f"+seed={args.seed}", *plusargs))
    # A counter read high word first must tear at the carry and be caught.
    planted = simulate(binary, f"+seed={args.seed}", "+high_first")
    if "FAIL tb_reg_bus" not in planted or "late-read counter" not in planted:
        print("reg_bus: a counter read high word first was not caught")
        failures += 1
    else:
        print("reg_bus: a counter read high word first tears at the carry and fails, as it must")
    return failures


if __name__ == "__main__":
    sys.exit(main())
