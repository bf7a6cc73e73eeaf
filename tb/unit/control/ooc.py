#!/usr/bin/env python3
"""Out-of-context synthesis, placement and routing of the control units against their clock targets."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
RTL = ROOT / "rtl"

# a third faster than each clock
TARGETS = {"clk_dp": 122.9, "clk_tx": 163.8, "clk_ctl": 81.9}

UNITS = {
    "time_base": ["narni_pkg.sv", "cdc.sv", "time_base.sv"],
    "ephemeris": ["narni_pkg.sv", "cdc.sv", "ephemeris.sv"],
    "reg_bus": ["narni_pkg.sv", "cdc.sv", "reg_bus.sv"],
}

CELLS = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise SystemExit(f"{command[0]} failed, see {log}")


def unit_clocks(unit):
    text = (RTL / f"{unit}.sv").read_text()
    return [clock for clock in TARGETS if re.search(rf"input\s+logic\s+{clock}\b", text)]


# nextpnr is told to finish on a failed clock so that the figure is reported;
# the comparison below still fails the run.
def implement(unit, work, seed):
    work.mkdir(parents=True, exist_ok=True)
    sources = " ".join(str(RTL / name) for name in UNITS[unit])
    script = work / "synth.ys"
    parameters = " -G SLOT_SAMPLES=15360" if "SLOT_SAMPLES" in (RTL / f"{unit}.sv").read_text() else ""
    script.write_text(f"read_slang {sources} --top {unit}{parameters}\n"
                      f"synth_ecp5 -top {unit} -json {work / 'netlist.json'}\n"
                      f"tee -o {work / 'stat.txt'} stat\n")
    run(["yosys", "-q", "-s", str(script)], work / "yosys.log")

    clocks = unit_clocks(unit)
    constraints = work / "clocks.py"
    constraints.write_text("".join(f'ctx.addClock("{clock}", {TARGETS[clock]})\n' for clock in clocks))
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
         "--json", str(work / "netlist.json"), "--pre-pack", str(constraints), "--seed", str(seed),
         "--threads", "1", "--timing-allow-fail", "--report", str(work / "report.json")],
        work / "nextpnr.log")

    report = json.loads((work / "report.json").read_text())
    cells = {}
    for line in (work / "stat.txt").read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[1] in CELLS and parts[0].isdigit():
            cells[parts[1]] = int(parts[0])
    return clocks, report.get("fmax", {}), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", default=list(UNITS))
    parser.add_argument("--work", type=Path, default=ROOT / "build/control/ooc")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = 0
    for unit in args.units:
        clocks, fmax, cells = implement(unit, args.work / unit, args.seed)
        summary = ", ".join(f"{count} {name}" for name, count in cells.items())
        print(f"{unit}: {summary}")
        for clock in clocks:
            entry = next((value for name, value in fmax.items() if name.split("$")[0] == clock), None)
            if entry is None:
                print(f"{unit}: {clock} missing from the timing report")
                failures += 1
                continue
            met = entry["achieved"] >= TARGETS[clock]
            failures += not met
            print(f"{unit}: {clock} {entry['achieved']:.1f} MHz against {TARGETS[clock]} MHz "
                  f"{'met' if met else 'MISSED'}")
    print(f"{len(args.units)} units, {failures} clocks missed or missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
