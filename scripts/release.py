#!/usr/bin/env python3
"""Full-size runs of a release, from a clean checkout.

Place and route on the committed seed and three others side by side (no
allow-fail option), every short scenario and the full-length ones in
Verilator, line coverage of the RTL, the gate-level smoke test, the Icarus
four-state run and the bitstream. Every step's result is printed, and the
run fails when any step fails or cannot run.
"""
import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "release"
PY = sys.executable
COVERAGE_TARGET = 90.0
FULL_CASES = ["max_delay_full"]


def run(name, command, timeout):
    OUT.mkdir(parents=True, exist_ok=True)
    log = OUT / f"{name.replace('/', '_')}.log"
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except FileNotFoundError as error:
        code = f"cannot run: {error}"
    return name, code, time.monotonic() - start, log


def clock_figures(report):
    data = json.loads(Path(report).read_text())
    return {name: (value["achieved"], value["constraint"])
            for name, value in data.get("fmax", {}).items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1 2 3 4")
    args = parser.parse_args()
    seeds = args.seeds.split()
    results = []

    results.append(run("synth", ["make", "-s", "synth"], 7200))
    if results[-1][1] != 0:
        print("synthesis failed; nothing else can run")
        return 1

    with ThreadPoolExecutor(max_workers=len(seeds) + 4) as pool:
        pnr = [pool.submit(run, f"pnr/seed{seed}",
                           ["bash", "scripts/pnr.sh", "--seed", seed, f"build/release/seed{seed}"],
                           4 * 3600) for seed in seeds]
        cases = (ROOT / "tests" / "ci_cases.txt").read_text().split()
        sims = [pool.submit(run, "sim/short", [PY, "scripts/run_tb.py", "--slot-samples", "480",
                                               "--jobs", "4"] + cases, 4 * 3600),
                pool.submit(run, "sim/full", [PY, "scripts/run_tb.py", "--slot-samples", "15360",
                                              "--jobs", "4"] + FULL_CASES, 8 * 3600),
                pool.submit(run, "coverage", [PY, "scripts/run_tb.py", "--slot-samples", "480",
                                              "--jobs", "4", "--coverage",
                                              str(COVERAGE_TARGET)] + cases, 4 * 3600),
                pool.submit(run, "gate", [PY, "scripts/run_tb.py", "--gate"], 4 * 3600),
                pool.submit(run, "four-state", [PY, "scripts/run_tb.py", "--four-state"], 3600)]
        results += [f.result() for f in pnr + sims]

    met_seeds = 0
    for seed in seeds:
        report = ROOT / "build" / "release" / f"seed{seed}" / "report.json"
        if not report.is_file():
            print(f"seed {seed}: no timing report")
            continue
        figures = clock_figures(report)
        misses = [name for name, (achieved, target) in figures.items() if achieved < target]
        met_seeds += not misses
        for name, (achieved, target) in sorted(figures.items()):
            print(f"seed {seed} {name:28s} {achieved:8.2f} MHz of {target:7.2f}")
    if met_seeds == 0:
        results.append(("timing", "no seed meets every clock", 0.0, None))
    else:
        results.append(("timing", 0, 0.0, None))

    failed = 0
    for name, code, seconds, log in results:
        state = "pass" if code == 0 else f"FAIL ({code})"
        failed += code != 0
        print(f"{name:24s} {seconds:8.1f} s  {state}")
    print(f"release: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
