import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

REPORT = "- V e r i l a t i o n   R e p o r t: Verilator 5.046 2026-02-28\n"


def syncasync(path, line, signal, async_at, sync_at):
    """A SYNCASYNCNET warning as Verilator 5 prints it."""
    return (f"%Warning-SYNCASYNCNET: {path}:{line}:31: Signal flopped as both synchronous and async: "
            f"'narni_top.{signal}'\n"
            f"                       {async_at}: ... Location of async usage\n"
            f"   31 |     if (rst_sram) begin\n"
            f"      |         ^~~~~~~~\n"
            f"                       {sync_at}: ... Location of sync usage\n"
            f"   50 |     if (!rst_sram && cmd_valid) begin\n"
            f"      |          ^~~~~~~~\n"
            f"                       ... For warning description see "
            f"https://verilator.org/warn/SYNCASYNCNET?v=5.046\n")


SRAM_6 = syncasync("rtl/sram_ctrl.sv", 6, "u_slot_queue.bank[0].pins_a.controller.rst_sram",
                   "rtl/sram_ctrl.sv:31:9", "rtl/sram_ctrl.sv:50:10")
SRAM_40 = syncasync("rtl/sram_ctrl.sv", 40, "u_slot_queue.bank[0].pins_a.controller.rst_pins",
                    "rtl/sram_ctrl.sv:31:9", "rtl/sram_ctrl.sv:44:10")
QUEUE_182 = "".join(syncasync("rtl/slot_queue.sv", 182, f"u_slot_queue.bank[{b}].reset_data",
                              "rtl/cdc.sv:347:11", "rtl/slot_queue.sv:323:12") for b in (0, 1))

SRAM_ROW = "SYNCASYNCNET rtl/sram_ctrl.sv:6 The simulation-only assertions sample the reset on the clock.\n"
QUEUE_ROW = "SYNCASYNCNET rtl/slot_queue.sv:182 The simulation-only assertions sample the reset on the clock.\n"


class Waivers(unittest.TestCase):
    def judge(self, log, waivers):
        with tempfile.TemporaryDirectory() as tmp:
            log_path = Path(tmp) / "lint.log"
            waiver_path = Path(tmp) / "waivers.txt"
            log_path.write_text(log)
            waiver_path.write_text(waivers)
            result = subprocess.run([sys.executable, "scripts/check_lint.py", "--waivers", str(waiver_path),
                                     str(log_path)], cwd=ROOT, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_waived_line_passes(self):
        code, output = self.judge(SRAM_6 + REPORT, SRAM_ROW)
        self.assertEqual(code, 0, output)

    def test_one_row_covers_every_warning_on_its_line(self):
        code, output = self.judge(SRAM_6 + QUEUE_182 + REPORT, SRAM_ROW + QUEUE_ROW)
        self.assertEqual(code, 0, output)

    def test_unwaived_warning_fails(self):
        code, output = self.judge(SRAM_6 + REPORT, "")
        self.assertNotEqual(code, 0, output)
        self.assertIn("rtl/sram_ctrl.sv:6", output)

    def test_other_line_of_waived_file_fails(self):
        code, output = self.judge(SRAM_6 + SRAM_40 + REPORT, SRAM_ROW)
        self.assertNotEqual(code, 0, output)
        self.assertIn("rtl/sram_ctrl.sv:40", output)

    def test_same_line_of_other_file_fails(self):
        other = SRAM_6.replace("rtl/sram_ctrl.sv:6:", "rtl/sram_io.sv:6:")
        code, output = self.judge(SRAM_6 + other + REPORT, SRAM_ROW)
        self.assertNotEqual(code, 0, output)
        self.assertIn("rtl/sram_io.sv:6", output)

    def test_stale_row_fails(self):
        stale = "SYNCASYNCNET rtl/narni_top.sv:120 The pin registers take no asynchronous reset.\n"
        code, output = self.judge(SRAM_6 + REPORT, SRAM_ROW + stale)
        self.assertNotEqual(code, 0, output)
        self.assertIn("rtl/narni_top.sv", output)

    def test_row_without_line_fails(self):
        whole_file = "SYNCASYNCNET rtl/slot_queue.sv Each bank's reset copy reaches its assertions.\n"
        code, output = self.judge(SRAM_6 + QUEUE_182 + REPORT, SRAM_ROW + whole_file)
        self.assertNotEqual(code, 0, output)
        self.assertIn("rtl/slot_queue.sv", output)

    def test_missing_waiver_file_fails(self):
        with tempfile.TemporaryDirectory() as tmp:
            log_path = Path(tmp) / "lint.log"
            log_path.write_text(REPORT)
            missing = Path(tmp) / "none.txt"
            result = subprocess.run([sys.executable, "scripts/check_lint.py", "--waivers", str(missing),
                                     str(log_path)], cwd=ROOT, capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("none.txt", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
