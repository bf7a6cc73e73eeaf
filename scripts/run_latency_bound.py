#!/usr/bin/env python3
"""Run a scenario with the fixed latency L as committed and one sample below its bound.

  run_latency_bound.py [--case NAME] [--revision REV] [--latency L ...]

Each run copies the tracked files to build/test-queue/latency/<L>/, sets LATENCY
in the copy's rtl/narni_pkg.sv and runs the scenario there through run_tb.py.
The committed L must pass. The L below the bound must fail: its testbench run
fails, or the model can no longer predict frames that it predicts at the
committed L (more X records). A run that cannot be set up, generated, built or
simulated fails the script.
"""
import argparse
import re
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "test-queue" / "latency"
LATENCY_LINE = re.compile(r"(localparam int LATENCY\s*=\s*)(\d+)(;)")
BOUND_LINE = re.compile(r"L \\ge (\d+) \+ P = (\d+)")
LEAD_LINE = re.compile(r"localparam int EVAL_LEAD\s*=\s*(\d+);")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


class CannotRun(Exception):
    pass


def package_value(text, pattern, name):
    found = pattern.findall(text)
    if len(found) != 1:
        raise CannotRun(f"{name} found {len(found)} times in rtl/narni_pkg.sv")
    return found[0]


def bound_from_specification(lead):
    text = (ROOT / "doc" / "specification.rst").read_text()
    found = BOUND_LINE.findall(text)
    if len(found) != 1:
        raise CannotRun(f"the latency bound is stated {len(found)} times in doc/specification.rst")
    write_path, bound = (int(v) for v in found[0])
    if write_path + lead != bound:
        raise CannotRun(f"the stated bound {bound} is not {write_path} + P = {write_path + lead}")
    return bound


# TREE COPY
def copy_tree(target, revision):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    if revision:
        archive = target.parent / f"{target.name}.tar"
        subprocess.run(["git", "archive", "--format=tar", "-o", str(archive), revision],
                       cwd=ROOT, check=True)
        with tarfile.open(archive) as tar:
            tar.extractall(target)
        archive.unlink()
        return
    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                            capture_output=True).stdout.decode().split("\0")
    missing = []
    for name in filter(None, listed):
        source = ROOT / name
        if not source.exists():
            missing.append(name)
            continue
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target / name)
    if missing:
        print(f"  {len(missing)} tracked files absent from the checkout, not copied: {' '.join(missing[:5])}")


def set_latency(target, latency):
    package = target / "rtl" / "narni_pkg.sv"
    text = package.read_text()
    package_value(text, LATENCY_LINE, "LATENCY")
    package.write_text(LATENCY_LINE.sub(lambda m: f"{m.group(1)}{latency}{m.group(3)}", text))


# SCENARIO RUN
def run(case, latency, revision, slot_samples):
    target = WORK / str(latency)
    copy_tree(target, revision)
    set_latency(target, latency)
    build = target / "build" / "tb"
    log = WORK / f"{latency}_{case}.log"
    command = [sys.executable, "scripts/run_tb.py", "--slot-samples", str(slot_samples),
               "--build-dir", str(build), "--jobs", "2", case]
    with open(log, "w") as out:
        subprocess.run(command, cwd=target, stdout=out, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()

    summary = [SUMMARY.match(l) for l in lines if SUMMARY.match(l)]
    if not summary:
        raise CannotRun(f"L = {latency}: run_tb.py ended without its summary line, see {log}")
    passed = int(summary[-1].group(1)) == 1 and int(summary[-1].group(2)) == 0
    verdicts = [l for l in lines if l.startswith(case)]
    if not passed and not any(re.search(r"FAIL\s+fail \(exit", l) for l in verdicts):
        raise CannotRun(f"L = {latency}: the scenario did not run to a verdict: "
                        f"{verdicts[-1].strip() if verdicts else 'no verdict line'}, see {log}")

    folder = build / "sim" / (case if slot_samples == 480 else f"{case}_{slot_samples}")
    unknown = 0
    for link in (0, 1):
        records = folder / f"tx{link}_frames.txt"
        if not records.is_file():
            raise CannotRun(f"L = {latency}: no {records}")
        unknown += sum(1 for l in records.read_text().splitlines() if l.startswith("X "))
    tx_lines = [l.strip(" |") for l in lines if re.search(r"tx[01]: \d+ frames:", l)]
    return passed, unknown, tx_lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", default="zero_delay")
    parser.add_argument("--revision", help="copy this commit (git archive) in place of the checkout")
    parser.add_argument("--latency", type=int, nargs="*", help="further L values to run and report")
    parser.add_argument("--slot-samples", type=int, default=480)
    args = parser.parse_args()

    try:
        text = (ROOT / "rtl" / "narni_pkg.sv").read_text()
        committed = int(package_value(text, LATENCY_LINE, "LATENCY")[1])
        lead = int(package_value(text, LEAD_LINE, "EVAL_LEAD"))
        bound = bound_from_specification(lead)
        below = bound - 1
        print(f"committed L = {committed}, bound L >= {bound}, run below it at L = {below}, scenario {args.case}")

        results = {}
        for latency in [committed, below] + (args.latency or []):
            print(f"L = {latency}: running", flush=True)
            results[latency] = run(args.case, latency, args.revision, args.slot_samples)
            passed, unknown, tx_lines, log = results[latency]
            print(f"L = {latency}: testbench {'pass' if passed else 'FAIL'}, {unknown} X records, log {log}")
            for line in tx_lines:
                print(f"    {line}")
    except (CannotRun, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL latency bound: {error}")
        return 1

    failures = []
    if not results[committed][0]:
        failures.append(f"the committed L = {committed} fails")
    below_passed, below_unknown = results[below][0], results[below][1]
    if below_passed and below_unknown <= results[committed][1]:
        failures.append(f"L = {below} passes with {below_unknown} X records, so {args.case} does not show the bound")
    for text in failures:
        print(f"FAIL latency bound: {text}")
    if not failures:
        how = "its testbench run fails" if not below_passed else \
              f"the model leaves {below_unknown - results[committed][1]} more frames unpredicted"
        print(f"PASS latency bound: L = {committed} passes and at L = {below} {how}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
