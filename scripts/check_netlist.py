#!/usr/bin/env python3
"""Check the synthesized netlist for cells that lost their parameters.

Every DP16KD, EHXPLLL, CLKDIVF, DELAYG and LUT4 cell must carry the
parameters that set its mode or function; a cell without them was read from
a library declaration that had no parameter list, and runs at its defaults
(a LUT4 without INIT gives a constant zero).
"""
import json
import sys

REQUIRED = {
    "DP16KD": ["DATA_WIDTH_A", "DATA_WIDTH_B", "REGMODE_A", "REGMODE_B"],
    "EHXPLLL": ["CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV"],
    "CLKDIVF": ["DIV"],
    "DELAYG": ["DEL_VALUE"],
    "LUT4": ["INIT"],
}


def main(path):
    design = json.load(open(path))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    counts, bare = {}, []
    for name, cell in top["cells"].items():
        kind = cell["type"]
        if kind in REQUIRED:
            counts[kind] = counts.get(kind, 0) + 1
            missing = [p for p in REQUIRED[kind] if p not in cell.get("parameters", {})]
            if missing:
                bare.append(f"{kind} {name}: no {', '.join(missing)}")
    for line in bare:
        print(line)
    if "DP16KD" not in counts or "EHXPLLL" not in counts:
        print("netlist: no DP16KD or EHXPLLL cell, which the design has")
        return 1
    summary = ", ".join(f"{n} {k}" for k, n in sorted(counts.items()))
    print(f"netlist: {summary}; {len(bare)} without their parameters")
    return 1 if bare else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_netlist.py NETLIST.json")
    sys.exit(main(sys.argv[1]))
