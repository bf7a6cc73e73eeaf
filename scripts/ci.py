#!/usr/bin/env python3
"""Run every CI check, print one line a check and the closing count.

Synthesis starts first in the background because it is the longest stage and
shares no input with the simulations. A check named in tests/known_misses.txt
that fails is reported as a known miss with its reason; it is neither a pass
nor a new failure. A check that cannot run fails.
"""
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checks import QUICK, REVIEW, UNIT, cases, sim

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"


def known_misses():
    misses = {}
    path = ROOT / "tests" / "known_misses.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                misses[name] = reason.strip()
    return misses


def run(name, command, timeout):
    LOGS.mkdir(parents=True, exist_ok=True)
    log = LOGS / f"{name.replace('/', '_')}.log"
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    # the planted faults take this as their clean result of the same check
    (LOGS / f"{name.replace('/', '_')}.result").write_text(f"{code}\n")
    return name, code, time.monotonic() - start, log


def main():
    misses = known_misses()
    jobs = int(os.environ.get("CI_JOBS", "6"))
    results = []

    # The planted faults work on copies of their own and run their own
    # checks side by side, so they start with synthesis, outside the pool.
    # They take the clean result of each check from this run instead of
    # running it again on an unfaulted copy.
    LOGS.mkdir(parents=True, exist_ok=True)
    for stale in LOGS.glob("*.result"):
        stale.unlink()
    with ThreadPoolExecutor(max_workers=1) as side:
        faults = side.submit(run, "faults", [sys.executable, "scripts/faults.py", "run",
                                             "--clean-results", str(LOGS)], 5400)
        results += ci_checks(jobs)
        results.append(faults.result())
    return report(results, misses)


def ci_checks(jobs):
    results = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        synth = pool.submit(run, "synth", ["make", "-s", "synth"], 3600)
        quick = [pool.submit(run, *check) for check in QUICK + UNIT + REVIEW]
        sims = [pool.submit(run, *sim(case)) for case in cases()]
        for future in quick + sims:
            results.append(future.result())
        results.append(synth.result())
        if results[-1][1] == 0:
            results.append(run("netlist", [sys.executable, "scripts/check_netlist.py",
                                           "build/synth/narni.json"], 300))
            results.append(run("pack", ["make", "-s", "pack"], 1800))
        else:
            results.append(("netlist", "not run: synthesis failed", 0.0, None))
            results.append(("pack", "not run: synthesis failed", 0.0, None))
    return results


def folder_size(folder):
    """Bytes under a folder, links not followed; a CI run holds about 2 GB."""
    total = 0
    for path in folder.rglob("*"):
        if path.is_file() and not path.is_symlink():
            total += path.stat().st_size
    return total


def report(results, misses):
    passed = failed = missed = 0
    for name, code, seconds, log in results:
        if code == 0:
            passed += 1
            state = "pass"
        elif name in misses:
            missed += 1
            state = f"known miss ({misses[name]})"
        else:
            failed += 1
            state = f"FAIL ({code})"
        print(f"{name:40s} {seconds:7.1f} s  {state}")
        if code != 0 and log is not None and log.is_file():
            tail = log.read_text(errors="replace").splitlines()[-15:]
            print("\n".join("    | " + line for line in tail))

    if missed:
        print(f"known misses: {missed}, listed in tests/known_misses.txt")
    print(f"build folder: {folder_size(ROOT / 'build') / 1e9:.1f} GB")
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
