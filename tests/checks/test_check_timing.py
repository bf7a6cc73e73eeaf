import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "timing"


def synthesize(folder, top, sources, parameters):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{top}.json"
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    script = (f"read_slang {' '.join(str(source) for source in sources)} --top {top} {overrides}; proc; "
              f"setattr -set keep 1 w:*sync_stages* %ci1 c:* %i; synth_ecp5 -top {top} -nowidelut; "
              f"write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True, text=True)
    return netlist


def place_and_route(folder, netlist, lpf, *options):
    folder.mkdir(parents=True, exist_ok=True)
    # A timing miss makes nextpnr exit non-zero after writing every file, so
    # the return code is not checked here, only the files.
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
                    "--lpf", str(lpf), "--placer", "heap", "--router", "router2", "--seed", "1", "--threads", "1",
                    "--report", str(folder / "report.json"), "--detailed-timing-report",
                    "--write", str(folder / "narni_routed.json"), "--sdf", str(folder / "narni.sdf"),
                    "--log", str(folder / "pnr.log"), "--quiet", *options], capture_output=True, text=True)
    for name in ("pnr.log", "report.json", "narni_routed.json", "narni.sdf"):
        if not (folder / name).is_file():
            raise RuntimeError(f"nextpnr-ecp5 wrote no {name} in {folder}")
    return folder


def check(run, spec):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_timing.py"), str(run),
                             "--spec", str(spec)], capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


class TimingCheck(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.scratch = Path(tempfile.mkdtemp(prefix="check_timing_"))
        scratch = cls.scratch
        crossings = [ROOT / "rtl" / "cdc.sv", CASES / "crossings.sv"]
        cls.spec = CASES / "crossings.rst"
        cls.fast_spec = scratch / "fast.rst"
        cls.fast_spec.write_text(cls.spec.read_text().replace("100 MHz", "500 MHz"))
        fast_lpf = scratch / "fast.lpf"
        fast_lpf.write_text((CASES / "crossings.lpf").read_text().replace("100 MHz", "500 MHz"))

        with ThreadPoolExecutor(max_workers=2) as pool:
            plain = pool.submit(synthesize, scratch / "plain", "crossings", crossings, {"GLUE": 0})
            glued = pool.submit(synthesize, scratch / "glued", "crossings", crossings, {"GLUE": 1})
            raw = pool.submit(synthesize, scratch / "raw", "crossings", crossings, {"RAW": 1})
            inverted = pool.submit(synthesize, scratch / "inverted", "crossings", crossings, {"INVERT": 1})
            late_capture = pool.submit(synthesize, scratch / "late_capture", "skew", [CASES / "skew.sv"],
                                       {"LATE_CAPTURE": 1})
            late_launch = pool.submit(synthesize, scratch / "late_launch", "skew", [CASES / "skew.sv"],
                                      {"LATE_CAPTURE": 0})
            runs = {
                "good": pool.submit(place_and_route, scratch / "good", plain.result(), CASES / "crossings.lpf"),
                "glue": pool.submit(place_and_route, scratch / "glue", glued.result(), CASES / "crossings.lpf"),
                "raw": pool.submit(place_and_route, scratch / "raw", raw.result(), CASES / "crossings.lpf"),
                "inverted": pool.submit(place_and_route, scratch / "inverted", inverted.result(),
                                        CASES / "crossings.lpf"),
                "unrouted": pool.submit(place_and_route, scratch / "unrouted", plain.result(),
                                        CASES / "crossings.lpf", "--no-route"),
                "fast": pool.submit(place_and_route, scratch / "fast", plain.result(), fast_lpf),
                "allowed": pool.submit(place_and_route, scratch / "allowed", plain.result(), fast_lpf,
                                       "--timing-allow-fail"),
                "late_capture": pool.submit(place_and_route, scratch / "late_capture_run", late_capture.result(),
                                            CASES / "skew.lpf"),
                "late_launch": pool.submit(place_and_route, scratch / "late_launch_run", late_launch.result(),
                                           CASES / "skew.lpf"),
            }
            cls.runs = {name: future.result() for name, future in runs.items()}

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.scratch, ignore_errors=True)

    def copy_of(self, name, into):
        target = Path(into) / name
        shutil.copytree(self.runs[name], target)
        return target

    def spec_with(self, into, old, new):
        text = self.spec.read_text()
        self.assertIn(old, text)
        spec = Path(into) / "spec.rst"
        spec.write_text(text.replace(old, new))
        return spec

    def assertFails(self, result, text):
        code, output = result
        self.assertNotEqual(code, 0, output)
        self.assertIn(text, output)

    # GOOD RUN
    def test_good_run_passes(self):
        code, output = check(self.runs["good"], self.spec)
        self.assertEqual(code, 0, output)
        self.assertIn("hold: clk_a:", output)
        self.assertIn("endpoints analysed", output)
        self.assertIn("crossing word_crossing: cdc_fifo", output)

    def test_run_without_sdf_writes_one_and_passes(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            (run / "narni.sdf").unlink()
            code, output = check(run, self.spec)
        self.assertEqual(code, 0, output)
        self.assertIn("nextpnr-ecp5 writes one", output)

    # CLOCKS
    def test_failing_fmax_fails(self):
        self.assertFails(check(self.runs["fast"], self.fast_spec), "FAIL clocks: clk_a")

    def test_eased_constraint_fails(self):
        self.assertFails(check(self.runs["good"], self.fast_spec), "below the specification's 500 MHz")

    def test_clock_missing_from_report_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            spec = self.spec_with(scratch, "   * - ``clk_a``, ``clk_b``\n", "   * - ``clk_a``, ``clk_b``, ``clk_c``\n")
            spec.write_text(spec.read_text().replace("     - 75 MHz\n", "     - 75 MHz\n   * - ``clk_c``\n"
                                                                         "     - 50 MHz\n"))
            self.assertFails(check(self.runs["good"], spec), "clk_c is missing")

    def test_clock_missing_from_specification_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            spec = self.spec_with(scratch, "``clk_a``, ``clk_b``\n", "``clk_a``\n")
            self.assertFails(check(self.runs["good"], spec), "clk_b is timed by nextpnr")

    # RUN SETTINGS
    def test_allow_fail_run_fails(self):
        self.assertFails(check(self.runs["allowed"], self.fast_spec), "--timing-allow-fail")

    def test_marker_file_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            (run / "TIMING_ALLOW_FAIL").write_text("seed 1 routed with --timing-allow-fail\n")
            self.assertFails(check(run, self.spec), "TIMING_ALLOW_FAIL marker present")

    # HOLD
    def test_hold_violation_reported_by_nextpnr_fails(self):
        self.assertFails(check(self.runs["late_launch"], CASES / "skew.rst"), "FAIL hold: nextpnr reports 1 hold")

    def test_unrouted_run_fails(self):
        # nextpnr prints Fmax lines and finishes normally without routing,
        # and prints no hold line, exactly as a routed run clean of hold.
        code, output = check(self.runs["unrouted"], self.spec)
        self.assertFails((code, output), "timed neither setup nor hold on routed delays")
        self.assertIn("check hold: FAIL, not run to its end", output)

    def test_log_without_final_histogram_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            log = (run / "pnr.log").read_text()
            (run / "pnr.log").write_text(log[:log.rindex("Info: Slack histogram:")] +
                                         log[log.rindex("Info: Program finished normally."):])
            code, output = check(run, self.spec)
        self.assertFails((code, output), "FAIL hold: nextpnr's post-route analysis did not end")
        self.assertIn("no slack histogram", output)

    def test_hold_violation_missed_by_nextpnr_fails(self):
        code, output = check(self.runs["late_capture"], CASES / "skew.rst")
        self.assertFails((code, output), "FAIL hold: clk: slack -")
        self.assertIn("printed no hold violation", output)

    # CROSSINGS
    def test_logic_before_synchronizer_fails(self):
        self.assertFails(check(self.runs["glue"], self.spec), "logic before synchronizer level_crossing")

    def test_inverter_before_synchronizer_passes(self):
        code, output = check(self.runs["inverted"], self.spec)
        self.assertEqual(code, 0, output)
        self.assertIn("crossing level_crossing: cdc_sync", output)

    def test_unsynchronized_crossing_fails(self):
        self.assertFails(check(self.runs["raw"], self.spec), "unlisted crossing from clk_a to clk_b at 1 endpoints")

    def test_unlisted_crossing_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            spec = self.spec_with(scratch, "   * - ``pulse_crossing``\n     - cdc_pulse\n     - clk_a\n"
                                           "     - clk_b\n     - 1\n     - destination period\n", "")
            self.assertFails(check(self.runs["good"], spec), "unlisted crossing from clk_a to clk_b")

    def test_listed_crossing_not_found_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            spec = self.spec_with(scratch, "     - cdc_pulse\n     - clk_a\n     - clk_b\n     - 1\n",
                                  "     - cdc_pulse\n     - clk_a\n     - clk_b\n     - 2\n")
            self.assertFails(check(self.runs["good"], spec), "1 instances found in the routed netlist, 2 listed")

    def test_crossing_over_bound_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            spec = self.spec_with(scratch, "     - Gray pointer\n", "     - 0.1 ns\n")
            self.assertFails(check(self.runs["good"], spec), "over the bound 0.100 ns")

    # SPECIFICATION
    def test_specification_tables_read(self):
        result = subprocess.run(
            [sys.executable, "-c",
             "import sys; sys.path.insert(0, 'scripts'); import check_timing as c; "
             "tables = [t for p in c.SPECS if p.exists() for t in c.spec_tables(p)]; "
             "frequency, kinds = c.clock_plan(tables); plan = c.crossing_plan(tables); "
             "print(len(kinds), 'clocks,', len(plan), 'crossings')"],
            cwd=ROOT, capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertRegex(result.stdout, r"^\d+ clocks, \d+ crossings")

    # UNREADABLE INPUT
    def test_missing_report_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            (run / "report.json").unlink()
            self.assertFails(check(run, self.spec), "report.json is missing")

    def test_missing_report_section_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            report = json.loads((run / "report.json").read_text())
            del report["fmax"]
            (run / "report.json").write_text(json.dumps(report))
            self.assertFails(check(run, self.spec), "report.json has no fmax section")

    def test_unknown_log_line_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            log = (run / "pnr.log").read_text()
            (run / "pnr.log").write_text(log.replace("Info: Slack histogram:",
                                                     "Info: Hold analysis skipped\nInfo: Slack histogram:"))
            self.assertFails(check(run, self.spec), "is not understood: Info: Hold analysis skipped")

    def test_log_without_final_section_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            log = (run / "pnr.log").read_text()
            (run / "pnr.log").write_text(log[:log.index("Info: Routing complete.")])
            self.assertFails(check(run, self.spec), "no 'Routing complete.' line")

    def test_unknown_sdf_line_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            sdf = (run / "narni.sdf").read_text()
            (run / "narni.sdf").write_text(sdf.replace("(TIMINGCHECK", "(TIMINGCHECK\n      (RECOVERY x y)", 1))
            self.assertFails(check(run, self.spec), "is not understood: (RECOVERY x y)")

    def test_sdf_of_another_run_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            run = self.copy_of("good", scratch)
            shutil.copy(self.runs["glue"] / "narni.sdf", run / "narni.sdf")
            self.assertFails(check(run, self.spec), "does not describe this run")


if __name__ == "__main__":
    unittest.main()
