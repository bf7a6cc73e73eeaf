#!/usr/bin/env python3
import argparse
import concurrent.futures
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
ECP5 = ROOT / "tb" / "ecp5"

# Commit window in samples from the rise of RDY: the commit rules count to the
# marker edge at the time-tag pin, and the evaluator's derivation of its own
# window counts to the marker edge and to the datapath copy of the boundary,
# which lags the edge by 2.25 to 3.667 samples.
EVAL_LEAD = 32
WINDOW = [f"+accept_lead={EVAL_LEAD + 4}", f"+refuse_lead={EVAL_LEAD}",
          f"+marker_accept_lead={EVAL_LEAD + 3.42:.2f}", f"+marker_refuse_lead={EVAL_LEAD + 0.84:.2f}",
          f"+copy_accept_lead={EVAL_LEAD + 5.67:.2f}", f"+copy_refuse_lead={EVAL_LEAD + 4.51:.2f}",
          "+lag_low=2.25", "+lag_high=3.667"]

# Decision time faults of the evaluator, with the line that must catch each.
# One sample either way stays inside the commit rules and is caught by the
# evaluator's window, larger moves break the commit rules themselves. Every
# fault runs at the two ends of the marker lag alone (+extremes_only), where
# the windows are tightest, in seconds rather than minutes.
DECISION_FAULTS = [
    ("decision one sample late",
     "target_time     <= time_add(dp_time, EVAL_LEAD + 5);", "target_time     <= time_add(dp_time, EVAL_LEAD + 4);",
     "samples before the datapath boundary, accepted"),
    ("decision one sample early",
     "localparam int DECIDE_EARLY = 3;", "localparam int DECIDE_EARLY = 4;",
     "samples before the datapath boundary, refused"),
    ("decision two samples early",
     "localparam int DECIDE_EARLY = 3;", "localparam int DECIDE_EARLY = 5;",
     "samples before the marker edge, refused"),
    ("decision three samples late",
     "target_time     <= time_add(dp_time, EVAL_LEAD + 5);", "target_time     <= time_add(dp_time, EVAL_LEAD + 2);",
     "samples before the marker edge, accepted"),
]

# A deadline one clk_dp cycle late in the evaluator, and a bench whose time
# word never takes the late route, so the high end is not reached.
END_FAULTS = [
    ("deadline one cycle late", "ephemeris.sv",
     "accept_pre[b] <= decide_step && pend[b] && !accepted[b] && pend_slot[b] == decide_slot;",
     "accept_pre[b] <= decide_step && (pend[b] || commit_taken[b]) && !accepted[b] && "
     "(pend[b] ? pend_slot[b] : commit_slot) == decide_slot;",
     [], "cycles accepted"),
    ("time word never late", None, None, None, ["+no_late_word"], "does not cover the derived"),
]


class BenchError(Exception):
    pass


def verilate(top, sources, work, jobs, options=()):
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-TIMESCALEMOD",
               f"-I{RTL}", "--top-module", top, "-Mdir", str(work / "obj"), *options]
    command += [str(s) for s in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError as missing:
        raise BenchError(f"cannot run verilator: {missing}")
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise BenchError(f"verilator failed on {top}")
    # the precompiled headers, about 150 MB a build, serve only the compile
    for header in (work / "obj").glob("*.gch"):
        header.unlink()
    return work / "obj" / f"V{top}"


def simulate(binary, *plusargs, timeout=300):
    try:
        result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise BenchError(f"{binary.name} ran past {timeout} s")
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise BenchError(f"{binary.name} stopped with status {result.returncode}")
    return result.stdout


def verdict(name, output, quiet=False):
    """A bench passes on its own PASS line with no ERROR line."""
    lines = [line for line in output.splitlines() if line and not line.startswith("-")]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = any(line.startswith(f"PASS {name}") for line in lines) and not errors
    if not quiet:
        for line in errors[:12]:
            print(f"{name}: {line}")
        if len(errors) > 12:
            print(f"{name}: ... {len(errors) - 12} more ERROR lines")
        for line in lines:
            if not line.startswith("ERROR"):
                print(f"{name}: {line}")
    return passed


def planted_copy(work, name, old, new):
    """A copy of one RTL file with one planted fault. A pattern that is not
    found exactly once stops the run, because the plant could not be made."""
    text = (RTL / name).read_text()
    if text.count(old) != 1:
        raise BenchError(f"planted fault in {name}: the line to change was found {text.count(old)} times")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / name
    copy.write_text(text.replace(old, new))
    return copy


def expect_caught(name, output, marker, fault="the planted fault"):
    lines = output.splitlines()
    caught = any(line.startswith(f"FAIL {name}") for line in lines) and any(marker in line for line in lines)
    if caught:
        print(f"{name}: {fault} fails the bench, as it must")
    else:
        print(f"{name}: {fault} was not caught")
    return caught


# C6: COMMIT WINDOW AGAINST THE MARKER EDGE
def run_commit_window(args):
    sources = [RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "time_base.sv", RTL / "ephemeris.sv",
               RTL / "reg_bus.sv", HERE / "tb_commit_window.sv"]
    clean = verilate("tb_commit_window", sources, args.work / "commit_window", args.jobs)
    runs = [(clean, [])]
    for number, (_, old, new, _) in enumerate(DECISION_FAULTS):
        plant = args.work / f"commit_window_plant{number}"
        moved = planted_copy(plant, "ephemeris.sv", old, new)
        planted = [moved if s.name == "ephemeris.sv" else s for s in sources]
        runs.append((verilate("tb_commit_window", planted, plant, args.jobs), ["+extremes_only"]))
    for number, (_, name, old, new, plusargs, _) in enumerate(END_FAULTS):
        binary = clean
        if name is not None:
            plant = args.work / f"commit_window_end_plant{number}"
            moved = planted_copy(plant, name, old, new)
            planted = [moved if s.name == name else s for s in sources]
            binary = verilate("tb_commit_window", planted, plant, args.jobs)
        runs.append((binary, ["+extremes_only", *plusargs]))

    # the clean run takes several minutes, so two run at a time
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(2, args.jobs))) as pool:
        outputs = list(pool.map(lambda run: simulate(run[0], *WINDOW, *run[1], timeout=1200), runs))

    passed = verdict("tb_commit_window", outputs[0])
    faults = [(fault, marker) for fault, _, _, marker in DECISION_FAULTS]
    faults += [(fault, marker) for fault, _, _, _, _, marker in END_FAULTS]
    for (fault, marker), output in zip(faults, outputs[1:]):
        verdict("tb_commit_window", output, quiet=True)
        passed &= expect_caught("tb_commit_window", output, marker, fault)
    return passed


# C11: LATE-READ COUNTER
def run_late_count(args):
    sources = [RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "reg_bus.sv", HERE / "tb_late_count.sv"]
    binary = verilate("tb_late_count", sources, args.work / "late_count", args.jobs)
    passed = verdict("tb_late_count", simulate(binary))

    # a block that counts cycles with any lane late, not lanes
    plant = args.work / "late_count_plant"
    counted = planted_copy(plant, "reg_bus.sv", "late_now   <= 4'($countones(late_taken));",
                           "late_now   <= 4'(late_taken != '0);")
    sources = [counted if s.name == "reg_bus.sv" else s for s in sources]
    binary = verilate("tb_late_count", sources, plant, args.jobs)
    output = simulate(binary)
    verdict("tb_late_count", output, quiet=True)
    return passed & expect_caught("tb_late_count", output, "expected 800")


# C13: COMMITS MEETING A DECISION REPORT
def run_commit_report(args):
    sources = [RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "ephemeris.sv", RTL / "reg_bus.sv",
               HERE / "tb_commit_report.sv"]
    binary = verilate("tb_commit_report", sources, args.work / "commit_report", args.jobs)
    passed = verdict("tb_commit_report", simulate(binary))

    # an evaluator that lets a new commit replace a pending one
    plant = args.work / "commit_report_plant"
    replacing = planted_copy(plant, "ephemeris.sv", "req_value[31:24] & ~pend & ~commit_taken & ~report_pending",
                             "req_value[31:24] & ~commit_taken & ~report_pending")
    sources = [replacing if s.name == "ephemeris.sv" else s for s in sources]
    binary = verilate("tb_commit_report", sources, plant, args.jobs)
    output = simulate(binary)
    verdict("tb_commit_report", output, quiet=True)
    return passed & expect_caught("tb_commit_report", output, "commit pending across a control reset")


# C3: MARKER OFFSET THROUGH EXTERNAL AND CONTROL RESETS
def run_marker_resets(args):
    sources = [ECP5 / "ecp5_sim_pkg.sv", ECP5 / "ehxplll.sv", ECP5 / "clocking.sv", ECP5 / "gearing.sv",
               RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "clock_reset.sv", RTL / "tx_io.sv",
               RTL / "time_base.sv", RTL / "reg_bus.sv", HERE / "tb_marker_resets.sv"]
    binary = verilate("tb_marker_resets", sources, args.work / "marker_resets", args.jobs)
    passed = verdict("tb_marker_resets", simulate(binary, f"+seed={args.seed}"))

    # the old reset value of TT_CONTROL[1:0]
    binary = verilate("tb_marker_resets", sources, args.work / "marker_resets_plant", args.jobs,
                      ["-GRESET_OFFSET=0"])
    output = simulate(binary, f"+seed={args.seed}")
    verdict("tb_marker_resets", output, quiet=True)
    return passed & expect_caught("tb_marker_resets", output, "after its marker edge")


BENCHES = {
    "commit_window": run_commit_window,
    "late_count": run_late_count,
    "commit_report": run_commit_report,
    "marker_resets": run_marker_resets,
}


def main():
    parser = argparse.ArgumentParser(description="Control benches of the specification review")
    parser.add_argument("benches", nargs="*", default=list(BENCHES), help=", ".join(BENCHES))
    parser.add_argument("--work", type=Path, default=ROOT / "build/test-control/review")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    unknown = [bench for bench in args.benches if bench not in BENCHES]
    if unknown:
        parser.error(f"unknown bench {', '.join(unknown)}")

    if shutil.which("verilator") is None:
        print("verilator is not installed")
        print(f"0 passed, {len(args.benches)} failed")
        return 1

    passed = failed = 0
    for bench in args.benches:
        start = time.monotonic()
        try:
            ok = BENCHES[bench](args)
        except (BenchError, OSError) as problem:
            print(f"{bench}: {problem}")
            ok = False
        print(f"{bench}: {'passed' if ok else 'FAILED'} in {time.monotonic() - start:.0f} s")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
