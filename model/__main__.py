import argparse
import sys
import time
from pathlib import Path

from . import scenario as scenarios
from .constants import ROOT


def case_path(name):
    path = Path(name)
    if path.suffix != ".toml":
        path = ROOT / "tests" / "cases" / f"{name}.toml"
    if not path.is_file():
        raise SystemExit(f"no scenario {path}")
    return path


def command_generate(args):
    from .generate import generate
    start = time.monotonic()
    data = scenarios.load(case_path(args.case))
    if args.slot_samples:
        scenarios.set_slot_samples(data, args.slot_samples)
    model = generate(data, args.folder)
    print(f"{data['name']}: {model.slots} slots of {model.slot} samples, first commit for slot "
          f"{model.first_commit}, {len(model.commit_log)} commits, {len(model.bus.lines)} bus accesses, "
          f"written to {args.folder} in {time.monotonic() - start:.1f} s")
    for line in model.notes:
        print(line)
    return 0


def command_report(args):
    from .report import report
    data = scenarios.load(case_path(args.case))
    if args.slot_samples:
        scenarios.set_slot_samples(data, args.slot_samples)
    return report(data)


def command_smoke(args):
    from .smoke import smoke
    return smoke()


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write the testbench files of a scenario")
    generate.add_argument("case")
    generate.add_argument("folder")
    generate.add_argument("--slot-samples", type=int, default=0)
    generate.set_defaults(handler=command_generate)
    report = commands.add_parser("report", help="print the residual errors of a scenario")
    report.add_argument("case")
    report.add_argument("--slot-samples", type=int, default=0)
    report.set_defaults(handler=command_report)
    smoke = commands.add_parser("smoke", help="quick self-check of the model")
    smoke.set_defaults(handler=command_smoke)
    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
