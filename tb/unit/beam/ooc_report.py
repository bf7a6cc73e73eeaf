#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

TARGET_MHZ = 122.9


def main():
    work = Path(sys.argv[1])
    report = json.loads((work / "report.json").read_text())
    fmax = report["fmax"]["clk_dp"]["achieved"]
    used = {name: value["used"] for name, value in report["utilization"].items() if value["used"]}
    stat = (work / "stat.txt").read_text()
    cells = dict((name, int(count)) for count, name in
                 re.findall(r"^\s+(\d+)\s+(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|TRELLIS_FF|"
                            r"MULT18X18D|DP16KD)\s*$", stat, re.M))
    if not cells:
        raise SystemExit(f"{work}/stat.txt: no cell counts")

    routed = json.loads((work / "routed.json").read_text())
    dsp = []
    top = next(iter(routed["modules"].values()))
    for name, cell in top["cells"].items():
        if cell["type"] == "MULT18X18D":
            dsp.append((cell["attributes"].get("NEXTPNR_BEL", "?"), name))

    print(f"clk_dp: {fmax:.2f} MHz against {TARGET_MHZ} MHz")
    print("placed:", ", ".join(f"{k} {v}" for k, v in sorted(used.items())))
    print("synthesized:", ", ".join(f"{k} {v}" for k, v in sorted(cells.items())))
    print(f"LUT4 equivalents: {cells.get('LUT4', 0) + 2 * cells.get('CCU2C', 0)}")
    for bel, name in sorted(dsp):
        print(f"  {bel:24s} {name}")
    for critical in report["critical_paths"]:
        path = critical["path"]
        delay = sum(step["delay"] for step in path)
        print(f"worst path {delay:.2f} ns: {critical['from']} -> {critical['to']}")
    if len(dsp) != cells.get("MULT18X18D", -1):
        raise SystemExit("multiplier count differs between synthesis and placement")
    if fmax < TARGET_MHZ:
        raise SystemExit(f"FAIL: {fmax:.2f} MHz is below {TARGET_MHZ} MHz")
    print("PASS")


if __name__ == "__main__":
    main()
