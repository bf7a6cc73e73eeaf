#!/usr/bin/env python3
"""Judge a Verilator lint log.

Every %Error fails. A %Warning in the project's RTL fails when its category is
in FATAL, unless a row of the waiver file names its category, file and line
with a reason. A waiver row that no warning of the log matches also fails, so
a waiver cannot outlive its warning. Warnings in the tool's own cell models
are not judged. An empty log, a %Warning line that cannot be parsed, and a log
with no closing report from Verilator fail, because then lint did not run to
its end or its result is unknown.
"""
import argparse
import re
import sys
from pathlib import Path

FATAL = {"LATCH", "MULTIDRIVEN", "IMPLICIT", "PINMISSING", "SELRANGE",
         "WIDTHTRUNC", "WIDTHEXPAND", "CASEINCOMPLETE", "CASEOVERLAP",
         "BLKANDNBLK", "COMBDLY", "INITIALDLY", "UNDRIVEN", "ALWCOMBORDER",
         "BLKSEQ", "SYNCASYNCNET", "IMPORTSTAR"}

LINE = re.compile(r"^%(Error|Warning)(?:-(\w+))?: ([^:\s]+):(\d+):")
LOCATION = re.compile(r"^([^:\s]+):(\d+)$")
CLOSING = "- V e r i l a t i o n   R e p o r t"

ROOT = Path(__file__).resolve().parent.parent


class WaiverError(Exception):
    pass


def waivers(path):
    """Rows of CATEGORY path:line reason, as (category, path, line) keys."""
    rows = {}
    if not path.is_file():
        raise WaiverError(f"no waiver file {path}")
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path.name} line {number}"
        category, location, *reason = text.split() + [""]
        match = LOCATION.match(location)
        if not match:
            raise WaiverError(f"{where}: '{location}' is not path:line")
        if not "".join(reason):
            raise WaiverError(f"{where}: no reason given")
        if category not in FATAL:
            raise WaiverError(f"{where}: {category} is not a fatal category, so the row waives nothing")
        key = (category, match.group(1), int(match.group(2)))
        if key in rows:
            raise WaiverError(f"{where}: repeats line {rows[key]}")
        rows[key] = number
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge a Verilator lint log")
    parser.add_argument("log", type=Path)
    parser.add_argument("--waivers", type=Path, default=ROOT / "tests" / "lint_waivers.txt")
    args = parser.parse_args()

    try:
        waived = waivers(args.waivers)
    except WaiverError as problem:
        print(f"lint: bad waiver file, {problem}")
        return 1

    text = args.log.read_text(errors="replace")
    if not text.strip():
        print("lint: empty log, lint did not run")
        return 1

    errors, fatal, used, waived_count, other = [], [], set(), 0, 0
    for line in text.splitlines():
        if not line.startswith(("%Error", "%Warning")):
            continue
        m = LINE.match(line)
        if not m:
            # a warning with no place in the source cannot be judged or waived
            (errors if line.startswith("%Error") else fatal).append(line)
            continue
        kind, category, file, number = m.group(1), m.group(2) or "", m.group(3), int(m.group(4))
        if kind == "Error":
            errors.append(line)
        elif not file.startswith("rtl/"):
            continue
        elif category in FATAL:
            key = (category, file, number)
            if key in waived:
                used.add(key)
                waived_count += 1
            else:
                fatal.append(line)
        else:
            other += 1

    unused = [f"{c} {f}:{n}" for (c, f, n) in waived if (c, f, n) not in used]
    closed = any(line.startswith(CLOSING) for line in text.splitlines())

    for line in errors + fatal:
        print(line)
    for row in unused:
        print(f"lint: waiver {row} matches no warning")
    if not closed:
        print("lint: no closing report from Verilator, lint did not run to its end")
    print(f"lint: {len(errors)} errors, {len(fatal)} fatal warnings, {waived_count} waived, "
          f"{len(unused)} unused waivers, {other} other warnings")
    return 1 if errors or fatal or unused or not closed else 0


if __name__ == "__main__":
    sys.exit(main())
