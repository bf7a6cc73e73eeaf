"""The project's own checking scripts, each shown to fail on a bad input."""
import json
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import faults  # noqa: E402


def run(args, cwd=ROOT):
    return subprocess.run([sys.executable] + args, cwd=cwd, capture_output=True, text=True)


class LintJudge(unittest.TestCase):
    def judge(self, text):
        with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as log:
            log.write(text)
        try:
            return run(["scripts/check_lint.py", log.name]).returncode
        finally:
            os.unlink(log.name)

    def test_clean_log_passes(self):
        self.assertEqual(self.judge("- V e r i l a t i o n   R e p o r t: done\n"), 0)

    def test_latch_fails(self):
        self.assertNotEqual(self.judge(
            "%Warning-LATCH: rtl/x.sv:3:1: Latch inferred for signal 'q'\n"), 0)

    def test_error_fails(self):
        self.assertNotEqual(self.judge("%Error: rtl/x.sv:3:1: syntax error\n"), 0)

    def test_empty_log_fails(self):
        self.assertNotEqual(self.judge(""), 0)


class Stage(unittest.TestCase):
    def test_reruns_on_content_not_date(self):
        with tempfile.TemporaryDirectory() as tmp:
            tmp = Path(tmp)
            (tmp / "in.txt").write_text("a")
            count = tmp / "count"
            command = ["bash", "-c", f"echo x >> {count}; touch out.txt"]

            def stage():
                return run([str(ROOT / "scripts" / "stage.py"), "t", "--in", "in.txt",
                            "--out", "out.txt", "--"] + command, cwd=tmp)

            self.assertEqual(stage().returncode, 0)
            os.utime(tmp / "in.txt", (1, 1))
            self.assertEqual(stage().returncode, 0)
            self.assertEqual(count.read_text().count("x"), 1)
            (tmp / "in.txt").write_text("b")
            self.assertEqual(stage().returncode, 0)
            self.assertEqual(count.read_text().count("x"), 2)

    def test_missing_input_fails(self):
        with tempfile.TemporaryDirectory() as tmp:
            result = run([str(ROOT / "scripts" / "stage.py"), "t", "--in", "none",
                          "--", "true"], cwd=tmp)
            self.assertNotEqual(result.returncode, 0)


class FaultOperators(unittest.TestCase):
    def test_operators(self):
        self.assertEqual(faults.mutate("if (a == b) x <= 1;", "eq_to_ne", 0),
                         "if (a != b) x <= 1;")
        self.assertEqual(faults.mutate("q <= a + 4;", "const_plus_one", 0), "q <= a + 5;")
        self.assertEqual(faults.mutate("q <= a < b;", "lt_to_le", 0), "q <= a <= b;")
        self.assertEqual(faults.mutate('LOCATE COMP "x" SITE "A12";', "site_swap", 0),
                         'LOCATE COMP "x" SITE "A13";')
        self.assertEqual(faults.mutate('FREQUENCY PORT "ref_clk" 30.72 MHz;', "freq_half", 0),
                         'FREQUENCY PORT "ref_clk" 15.36 MHz;')

    def test_missing_occurrence_raises(self):
        with self.assertRaises(ValueError):
            faults.mutate("q <= a;", "eq_to_ne", 0)


if __name__ == "__main__":
    unittest.main()


class Docs(unittest.TestCase):
    def test_malformed_table_fails(self):
        bad = ROOT / "doc" / "_malformed_test.rst"
        bad.write_text("Title\n=====\n\n.. list-table::\n\n   * - a\n  * - b\n")
        try:
            result = run(["scripts/check_docs.py", "doc/_malformed_test.rst"])
        finally:
            bad.unlink()
        self.assertNotEqual(result.returncode, 0)

    def test_missing_document_fails(self):
        self.assertNotEqual(run(["scripts/check_docs.py", "doc/none.rst"]).returncode, 0)


class PinPlan(unittest.TestCase):
    def check(self, lpf_text):
        with tempfile.NamedTemporaryFile("w", suffix=".lpf", delete=False) as lpf:
            lpf.write(lpf_text)
        try:
            return run(["scripts/check_pin_plan.py", "--lpf", lpf.name]).returncode
        finally:
            os.unlink(lpf.name)

    def test_committed_file_matches(self):
        self.assertEqual(self.check((ROOT / "constraints" / "narni.lpf").read_text()), 0)

    def test_moved_pin_fails(self):
        text = (ROOT / "constraints" / "narni.lpf").read_text()
        self.assertNotEqual(self.check(text.replace('SITE "C28"', 'SITE "C29"')), 0)

    def test_changed_standard_fails(self):
        text = (ROOT / "constraints" / "narni.lpf").read_text()
        self.assertNotEqual(self.check(text.replace('"tt_in" IO_TYPE=LVDS', '"tt_in" IO_TYPE=LVCMOS25')), 0)


class Netlist(unittest.TestCase):
    def check(self, cells):
        design = {"modules": {"narni_top": {"attributes": {"top": "1"}, "cells": cells}}}
        with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as netlist:
            json.dump(design, netlist)
        try:
            return run(["scripts/check_netlist.py", netlist.name]).returncode
        finally:
            os.unlink(netlist.name)

    PLL = {"type": "EHXPLLL", "parameters": {"CLKI_DIV": "1", "CLKFB_DIV": "8", "CLKOP_DIV": "3"}}
    RAM = {"type": "DP16KD", "parameters": {"DATA_WIDTH_A": "36", "DATA_WIDTH_B": "36",
                                            "REGMODE_A": "OUTREG", "REGMODE_B": "OUTREG"}}

    def test_cells_with_parameters_pass(self):
        self.assertEqual(self.check({"pll": self.PLL, "ram": self.RAM}), 0)

    def test_ram_without_parameters_fails(self):
        self.assertNotEqual(self.check({"pll": self.PLL, "ram": {"type": "DP16KD", "parameters": {}}}), 0)

    def test_netlist_without_rams_fails(self):
        self.assertNotEqual(self.check({"pll": self.PLL}), 0)

    def test_lut_without_init_fails(self):
        lut = {"type": "LUT4", "parameters": {"INIT": "0111111101111111"}}
        self.assertEqual(self.check({"pll": self.PLL, "ram": self.RAM, "lut": lut}), 0)
        self.assertNotEqual(self.check({"pll": self.PLL, "ram": self.RAM, "lut": {"type": "LUT4", "parameters": {}}}), 0)
