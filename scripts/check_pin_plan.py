#!/usr/bin/env python3
"""Compare the constraint file with the pin plan of the interface specification.

The board is built from the pin plan's port table, so every LOCATE and
IO_TYPE of the constraint file must match it pin for pin, and every pin of the
table must be constrained. Bus pins are listed from bit 0 up.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def plan_rows(text):
    rows, row = [], None
    for line in text.splitlines():
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif line.startswith("       ") and row is not None and line.strip():
            row[-1] += " " + line.strip()
        elif not line.strip():
            continue
        else:
            row = None
    return [r for r in rows if len(r) == 4 and r[0].startswith("``")]


def expand(port_cell, pins_cell):
    ports = re.findall(r"``([^`]+)``", port_cell)
    pins = re.sub(r"\(bank \d+\)", "", pins_cell).replace(",", " ").split()
    names = []
    for port in ports:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            names += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names.append(port)
    if len(names) != len(pins):
        raise ValueError(f"{port_cell}: {len(names)} ports against {len(pins)} pins")
    return dict(zip(names, pins))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=ROOT / "constraints" / "narni.lpf")
    parser.add_argument("--plan", default=ROOT / "doc" / "interface" / "pins.rst")
    args = parser.parse_args()

    plan, standard = {}, {}
    for port_cell, _, standard_cell, pins_cell in plan_rows(Path(args.plan).read_text()):
        mapping = expand(port_cell, pins_cell)
        plan.update(mapping)
        for name in mapping:
            standard[name] = standard_cell.split(",")[0].split()[0]
    if not plan:
        print("pin plan: no port table found")
        return 1

    lpf = Path(args.lpf).read_text()
    located = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', lpf))
    io_type = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', lpf))

    errors = []
    for name, pin in sorted(plan.items()):
        if name not in located:
            errors.append(f"{name}: in the pin plan at {pin}, not constrained")
        elif located[name] != pin:
            errors.append(f"{name}: constrained to {located[name]}, pin plan gives {pin}")
        if io_type.get(name) != standard[name]:
            errors.append(f"{name}: IO_TYPE {io_type.get(name)}, pin plan gives {standard[name]}")
    for name in sorted(set(located) - set(plan)):
        errors.append(f"{name}: constrained to {located[name]}, not in the pin plan")

    for error in errors:
        print(error)
    print(f"pin plan: {len(plan)} pins compared, {len(errors)} differences")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
