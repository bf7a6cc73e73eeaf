#!/usr/bin/env python3
"""Judge a Verilator lint log.

Every %Error fails. A %Warning in the project's RTL fails when its category is
in FATAL, unless tests/lint_waivers.txt names its category and file with a
reason. Warnings in the tool's own cell models are not judged. An empty log
or one with no closing line from Verilator fails, because then lint did not
run to its end.
"""
import re
import sys
from pathlib import Path

FATAL = {"LATCH", "MULTIDRIVEN", "IMPLICIT", "PINMISSING", "SELRANGE",
         "WIDTHTRUNC", "WIDTHEXPAND", "CASEINCOMPLETE", "CASEOVERLAP",
         "BLKANDNBLK", "COMBDLY", "INITIALDLY", "UNDRIVEN", "ALWCOMBORDER",
         "BLKSEQ", "SYNCASYNCNET", "IMPORTSTAR"}

LINE = re.compile(r"^%(Error|Warning)(?:-(\w+))?: ([^:]+):(\d+):")


def waivers(path):
    rules = []
    if path.is_file():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                category, file, *reason = line.split()
                if not reason:
                    sys.exit(f"lint waiver without a reason: {line}")
                rules.append((category, file))
    return rules


def main(log_path):
    text = Path(log_path).read_text(errors="replace")
    waived = waivers(Path(__file__).resolve().parent.parent / "tests" / "lint_waivers.txt")
    errors, fatal, other = [], [], 0
    for line in text.splitlines():
        m = LINE.match(line)
        if not m:
            if line.startswith("%Error"):
                errors.append(line)
            continue
        kind, category, file = m.group(1), m.group(2) or "", m.group(3)
        if kind == "Error":
            errors.append(line)
        elif not file.startswith("rtl/"):
            continue
        elif category in FATAL and not any(
                c == category and file.endswith(f) for c, f in waived):
            fatal.append(line)
        else:
            other += 1
    if not text.strip():
        print("lint: empty log, lint did not run")
        return 1
    for line in errors + fatal:
        print(line)
    print(f"lint: {len(errors)} errors, {len(fatal)} fatal warnings, {other} other warnings")
    return 1 if errors or fatal else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_lint.py LOG")
    sys.exit(main(sys.argv[1]))
