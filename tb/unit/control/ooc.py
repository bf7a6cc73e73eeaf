#!/usr/bin/env python3
"""Out-of-context synthesis, placement and routing of the control units against their clock targets."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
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

# Most evaluator registers take no reset. A unit listed here fails when more
# flip-flops than this hang on its reset input.
RESET_LIMITS = {"ephemeris": 400}

CELLS = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise SystemExit(f"{command[0]} failed, see {log}")


def unit_clocks(unit):
    text = (RTL / f"{unit}.sv").read_text()
    return [clock for clock in TARGETS if re.search(rf"input\s+logic\s+{clock}\b", text)]


# SYNTHESIS
def synthesize(unit, work):
    work.mkdir(parents=True, exist_ok=True)
    sources = " ".join(str(RTL / name) for name in UNITS[unit])
    script = work / "synth.ys"
    parameters = " -G SLOT_SAMPLES=15360" if "SLOT_SAMPLES" in (RTL / f"{unit}.sv").read_text() else ""
    # the reads, synchronizer attribute and mapping of scripts/synth.ys
    script.write_text("read_verilog -lib -specify +/ecp5/cells_sim.v\n"
                      f"read_slang -Wno-undefined-param-override -v {ROOT / 'scripts/synth_cells.v'} "
                      f"{sources} --top {unit}{parameters}\n"
                      "proc\n"
                      "setattr -set keep 1 w:*sync_stages* %ci1 c:* %i\n"
                      f"synth_ecp5 -top {unit} -nowidelut -json {work / 'netlist.json'}\n"
                      f"tee -o {work / 'stat.txt'} stat\n")
    run(["yosys", "-q", "-s", str(script)], work / "yosys.log")

    cells = {}
    for line in (work / "stat.txt").read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[1] in CELLS and parts[0].isdigit():
            cells[parts[1]] = int(parts[0])
    if "TRELLIS_FF" not in cells:
        raise SystemExit(f"{unit}: no cell counts in {work / 'stat.txt'}")
    return cells


# RESET LOAD
def reset_load(unit, work):
    """Flip-flops with a driven LSR, and how many of them the reset input drives."""
    module = json.loads((work / "netlist.json").read_text())["modules"].get(unit)
    if module is None:
        raise SystemExit(f"{unit}: no module {unit} in {work / 'netlist.json'}")
    resets = {bit for name, port in module["ports"].items() if name.startswith("rst_") for bit in port["bits"]}
    if not resets:
        raise SystemExit(f"{unit}: no reset input in {work / 'netlist.json'}")
    driven = on_reset = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        if "LSR" not in cell["connections"]:
            raise SystemExit(f"{unit}: flip-flop {name} has no LSR connection in the netlist")
        bit = cell["connections"]["LSR"][0]
        if isinstance(bit, int):
            driven += 1
            on_reset += bit in resets
    return driven, on_reset


# PLACE AND ROUTE
# nextpnr is told to finish on a failed clock so that the figure is reported;
# the comparison in main still fails the run.
def place_and_route(unit, work, seed, clocks):
    folder = work / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    constraints = folder / "clocks.py"
    constraints.write_text("".join(f'ctx.addClock("{clock}", {TARGETS[clock]})\n' for clock in clocks))
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
         "--placer", "static", "--router", "router2",
         "--json", str(work / "netlist.json"), "--pre-pack", str(constraints), "--seed", str(seed),
         "--threads", "1", "--timing-allow-fail", "--report", str(folder / "report.json")],
        folder / "nextpnr.log")
    return json.loads((folder / "report.json").read_text())


def worst_path(report, clock):
    """First and last cell of the worst path that ends in `clock`, with its delay and routing share."""
    for path in report.get("critical_paths", []):
        if path.get("from", "").split() != ["posedge", clock] or path.get("to", "").split() != ["posedge", clock]:
            continue
        steps = path.get("path", [])
        if not steps:
            return None
        routing = sum(step["delay"] for step in steps if step.get("type") == "routing")
        total = sum(step["delay"] for step in steps)
        return (f"{steps[0]['from']['cell']} -> {steps[-1]['to']['cell']}, "
                f"{total:.2f} ns with {routing:.2f} ns routing, longest hop "
                f"{max((s['delay'] for s in steps if s.get('type') == 'routing'), default=0.0):.2f} ns")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", default=list(UNITS))
    parser.add_argument("--work", type=Path, default=ROOT / "build/control/ooc")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--parallel", type=int, default=2, help="nextpnr runs side by side, one thread each")
    args = parser.parse_args()

    failures = 0
    for unit in args.units:
        work = args.work / unit
        cells = synthesize(unit, work)
        print(f"{unit}: " + ", ".join(f"{count} {name}" for name, count in cells.items()))
        driven, on_reset = reset_load(unit, work)
        limit = RESET_LIMITS.get(unit)
        print(f"{unit}: {driven} flip-flops with a driven LSR, {on_reset} of them on the reset input"
              + (f" (at most {limit})" if limit is not None else ""))
        if limit is not None and on_reset > limit:
            print(f"{unit}: reset load {on_reset} above its limit of {limit}")
            failures += 1

        clocks = unit_clocks(unit)
        with ThreadPoolExecutor(max_workers=args.parallel) as pool:
            reports = list(pool.map(lambda seed: place_and_route(unit, work, seed, clocks), args.seeds))

        for seed, report in zip(args.seeds, reports):
            fmax = report.get("fmax", {})
            for clock in clocks:
                entry = next((value for name, value in fmax.items() if name.split("$")[0] == clock), None)
                if entry is None:
                    print(f"{unit}: seed {seed} {clock} missing from the timing report")
                    failures += 1
                    continue
                met = entry["achieved"] >= TARGETS[clock]
                failures += not met
                print(f"{unit}: seed {seed} {clock} {entry['achieved']:.1f} MHz against {TARGETS[clock]} MHz "
                      f"{'met' if met else 'MISSED'}")
                path = worst_path(report, clock)
                if path:
                    print(f"{unit}: seed {seed} {clock} worst {path}")
    print(f"{len(args.units)} units on seeds {' '.join(map(str, args.seeds))}, {failures} clocks missed or missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
