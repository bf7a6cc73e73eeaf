#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_pins.py")
LPF = os.path.join(ROOT, "constraints", "narni.lpf")
TOP = os.path.join(ROOT, "rtl", "narni_top.sv")


def relocate(text, port, site):
    return re.sub(rf'(LOCATE COMP "{re.escape(port)}" SITE )"\w+"', rf'\1"{site}"', text)


def drop(text, verb, port):
    return re.sub(rf'{verb} \w+ "{re.escape(port)}"[^;]*;\n', "", text)


# CORRUPTIONS: name, edit of the constraint text, expected message
CASES = [
    ("SRAM A pin in bank 2", lambda t: relocate(t, "sa_dq[0]", "C29"), r"sa_dq\[0\] on C29 in bank 2"),
    ("LVDS output on a C pin", lambda t: relocate(t, "tx0_data[7]", "L26"), r"differential output tx0_data\[7\] on L26"),
    ("LVDS input on a complement pin", lambda t: relocate(t, "rx0_data[0]", "D5"), r"differential rx0_data\[0\] on D5, PIO B"),
    ("pin used twice", lambda t: relocate(t, "bus_addr[0]", "R26"), r"pin R26 used by both"),
    ("complement of a used pair", lambda t: relocate(t, "bus_addr[0]", "P29"), r"pin P29 used by both"),
    ("missing I/O standard", lambda t: drop(t, "IOBUF", "sb_dq[5]"), r"sb_dq\[5\] has no IO_TYPE"),
    ("missing pin", lambda t: drop(t, "LOCATE", "bus_int_n"), r"bus_int_n has no pin"),
    ("configuration pin", lambda t: relocate(t, "sb_dq[64]", "AJ3"), r"reserved by master SPI configuration"),
    ("mixed VCCIO", lambda t: t.replace('PORT "sa_addr[0]" IO_TYPE=LVCMOS18', 'PORT "sa_addr[0]" IO_TYPE=LVCMOS25'), r"bank \d mixes VCCIO"),
    ("forwarded clock off PCLKT7_0", lambda t: relocate(t, "rx0_clk", "H6"), r"rx0_clk on H6 .*expected PCLKT7_0"),
    ("reference off the PLL input", lambda t: relocate(t, "ref_clk", "C29"), r"expected URC_GPLL0T_IN"),
    ("missing clock frequency", lambda t: drop(t, "FREQUENCY", "rx1_clk"), r"rx1_clk has no FREQUENCY"),
    ("wrong bank voltage line", lambda t: t.replace("BANK 8 VCCIO 1.8 V", "BANK 8 VCCIO 3.3 V"), r"BANK 8 VCCIO 3.3 V"),
    ("unparsed constraint", lambda t: t + 'LOCATE COMP "x" SITE;\n', r"unparsed constraint"),
]


def run(lpf, *extra):
    result = subprocess.run([sys.executable, CHECK, "--lpf", lpf, "--top", TOP, *extra],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with open(LPF) as handle:
        good = handle.read()

    code, output = run(LPF)
    print(f"{'committed plan':32s} exit {code}")
    if code != 0 or "PASS" not in output:
        print(output)
        failures += 1

    with tempfile.TemporaryDirectory() as folder:
        for name, edit, expected in CASES:
            bad = edit(good)
            if bad == good:
                print(f"{name:32s} corruption did not apply")
                failures += 1
                continue
            path = os.path.join(folder, "bad.lpf")
            with open(path, "w") as handle:
                handle.write(bad)
            code, output = run(path)
            caught = code != 0 and re.search(expected, output) is not None
            print(f"{name:32s} exit {code} {'caught' if caught else 'MISSED'}")
            if not caught:
                print(output)
                failures += 1

        code, output = run(LPF, "--iodb", os.path.join(folder, "missing.json"))
        caught = code != 0 and "not found" in output
        print(f"{'missing package database':32s} exit {code} {'caught' if caught else 'MISSED'}")
        failures += 0 if caught else 1

    print(f"test_check_pins: {'FAIL' if failures else 'PASS'}: {len(CASES) + 2} cases, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
