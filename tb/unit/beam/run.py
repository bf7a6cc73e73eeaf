#!/usr/bin/env python3
"""Build and run the beam lane unit testbenches in Verilator and compare with beam_ref."""
import argparse
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
import beam_ref  # noqa: E402


def verilate(top, sources, include, work, jobs, defines=()):
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Werror-USERFATAL", f"-I{include}", f"-I{ROOT / 'rtl'}",
               "--top-module", top, "-Mdir", str(work / "obj")]
    command += [f"+define+{d}" for d in defines]
    command += [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"verilator failed on {top}")
    return work / "obj" / f"V{top}"


def simulate(binary, *plusargs):
    result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"{binary.name} failed")
    return result.stdout


# DATAPATH
def datapath_stimulus(seed, count):
    rng = random.Random(seed)
    mus = [0, 1, 2, 32767, 32768, 32769, 65534, 65535]
    phases = [0, 1, 1023, 1024, 1025, 2047, 2048, 3071, 3072, 4094, 4095]
    rows = []
    for n in range(count):
        mu = mus[n] if n < len(mus) else rng.randrange(65536)
        phase = phases[n] if n < len(phases) else rng.randrange(4096)
        if n % 7 == 3:
            taps = [rng.choice([2047, -2048]) for _ in range(12)]
        elif n % 7 == 5:
            taps = [2047 * (1 if (j % 6) in (2, 3) else -1) for j in range(12)]
        else:
            taps = [rng.randrange(-2048, 2048) >> rng.randrange(3) for _ in range(12)]
        rows.append((mu, phase, taps[:6], taps[6:]))
    return rows


def run_datapath(args, coeffs, include):
    work = args.work / "datapath"
    binary = verilate("tb_datapath", [ROOT / "rtl/farrow.sv", ROOT / "rtl/nco_mixer.sv",
                                      HERE / "tb_datapath.sv"], include, work, args.jobs)
    rows = datapath_stimulus(args.seed, args.samples)
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join(
        f"{mu} {phase} {' '.join(map(str, xi))} {' '.join(map(str, xq))}\n"
        for mu, phase, xi, xq in rows))
    result = work / "result.txt"
    simulate(binary, f"+stimulus={stimulus}", f"+result={result}")
    lines = result.read_text().split("\n")
    got = [tuple(map(int, line.split())) for line in lines if line.strip()]
    if len(got) != len(rows):
        print(f"datapath: {len(got)} results for {len(rows)} samples")
        return 1
    errors = 0
    saturated = 0
    for n, ((mu, phase, xi, xq), seen) in enumerate(zip(rows, got)):
        y = beam_ref.farrow(mu, xi, xq, coeffs)
        z = beam_ref.mix(*y, phase)
        saturated += any(abs(v) >= 32767 for v in y) + any(v in (2047, -2048) for v in z)
        if seen != y + z:
            errors += 1
            if errors <= 10:
                print(f"datapath sample {n}: mu {mu} phase {phase} expected {y + z} got {seen}")
    print(f"datapath: {len(rows)} samples, {errors} mismatches, {saturated} saturating")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=["datapath"])
    parser.add_argument("--work", type=Path, default=ROOT / "build/beam/unit")
    parser.add_argument("--coeffs", type=Path, default=ROOT / "rtl/farrow_coeffs.svh")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--plant", action="store_true",
                        help="perturb one reference coefficient; every test must then fail")
    args = parser.parse_args()

    coeffs = beam_ref.load_coeffs(args.coeffs)
    if args.plant:
        coeffs[1][2] += 1
    include = args.coeffs.resolve().parent
    failures = 0
    for test in args.tests:
        if test == "datapath":
            failures += run_datapath(args, coeffs, include) != 0
        else:
            raise SystemExit(f"unknown test {test}")
    passed = len(args.tests) - failures
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
