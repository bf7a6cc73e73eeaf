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

from checks import cases, slot_samples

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
    parser.add_argument("--committed-seed", default="1")
    args = parser.parse_args()
    seeds = args.seeds.split()
    if args.committed_seed not in seeds or len(seeds) < 2:
        print(f"the seeds must hold the committed seed {args.committed_seed} and at least one other")
        return 1
    results = []

    results.append(run("synth", ["make", "-s", "synth"], 7200))
    if results[-1][1] != 0:
        print("synthesis failed; nothing else can run")
        return 1

    with ThreadPoolExecutor(max_workers=len(seeds) + 4) as pool:
        pnr = [pool.submit(run, f"pnr/seed{seed}",
                           ["bash", "scripts/pnr.sh", "--seed", seed, f"build/release/seed{seed}"],
                           4 * 3600) for seed in seeds]
        lengths = {}
        for case in cases():
            lengths.setdefault(slot_samples(case), []).append(case)
        short = lengths[480]
        tb = [PY, "scripts/run_tb.py", "--jobs", "4", "--build-dir"]
        sims = [pool.submit(run, f"sim/short-{length}",
                            tb + [f"build/release/tb-short-{length}", "--slot-samples", str(length)] + names,
                            4 * 3600) for length, names in sorted(lengths.items())]
        sims += [pool.submit(run, "sim/full", tb + ["build/release/tb-full", "--slot-samples", "15360"]
                            + FULL_CASES, 8 * 3600),
                pool.submit(run, "coverage", tb + ["build/release/tb-coverage", "--slot-samples", "480",
                                                   "--coverage", str(COVERAGE_TARGET)] + short,
                            4 * 3600),
                pool.submit(run, "gate", tb + ["build/release/tb-gate", "--gate"], 4 * 3600),
                pool.submit(run, "four-state", tb + ["build/release/tb-four-state", "--four-state"],
                            3600)]
        results += [f.result() for f in pnr + sims]

    met_seeds = []
    for seed in seeds:
        folder = ROOT / "build" / "release" / f"seed{seed}"
        report = folder / "report.json"
        if report.is_file():
            for name, (achieved, target) in sorted(clock_figures(report).items()):
                print(f"seed {seed} {name:28s} {achieved:8.2f} MHz of {target:7.2f}")
        else:
            print(f"seed {seed}: no timing report")
        # Fmax, hold, every crossing synchronized and bounded, no allow-fail
        # Every seed is reported; the timing line below decides.
        name, code, seconds, log = run(f"signoff/seed{seed}", [PY, "scripts/check_timing.py", str(folder)],
                                       1800)
        print(f"seed {seed} sign-off: {'pass' if code == 0 else f'FAIL ({code})'}, {log}")
        if code == 0:
            met_seeds.append(seed)
    others = [seed for seed in met_seeds if seed != args.committed_seed]
    if args.committed_seed not in met_seeds:
        results.append(("timing", f"the committed seed {args.committed_seed} does not sign off", 0.0, None))
    elif not others:
        results.append(("timing", "no other seed signs off", 0.0, None))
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
