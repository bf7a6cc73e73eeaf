"""The checks that CI runs, shared by the CI runner and the planted faults."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PY = sys.executable

UNIT = [
    ("unit/link-cells", ["bash", "tb/unit/link/run.sh", "cells"], 1800),
    ("unit/link-loopback", ["bash", "tb/unit/link/run.sh", "loopback"], 1800),
    ("unit/link-realign", ["bash", "tb/unit/link/run.sh", "realign"], 1800),
    ("unit/link-realign-plants-1", ["bash", "tb/unit/link/run.sh", "realign-plants-1"], 1800),
    ("unit/link-realign-plants-2", ["bash", "tb/unit/link/run.sh", "realign-plants-2"], 1800),
    ("unit/link-receive", ["bash", "tb/unit/link/run.sh", "receive"], 1800),
    ("unit/beam", [PY, "tb/unit/beam/run.py"], 1800),
    ("unit/control", [PY, "tb/unit/control/run.py"], 1800),
    ("unit/queue-sram", ["bash", "tb/unit/queue/run.sh", "tb_sram_ctrl"], 1800),
    ("unit/queue", ["bash", "tb/unit/queue/run.sh", "tb_slot_queue"], 1800),
    ("unit/queue-run-break", ["bash", "tb/unit/queue/run_break.sh"], 1800),
    ("unit/iface", [PY, "tb/unit/control/run_iface.py"], 1800),
]

# The benches of the review findings, run in CI but not on planted faults,
# which the unit benches above already catch.
REVIEW = [
    ("review/control", [PY, "tb/unit/control/run_review.py"], 1800),
    ("review/links", ["bash", "tb/unit/link/run_review.sh"], 1800),
    ("review/queue", ["bash", "tb/unit/queue/run_review.sh", "--faults"], 1800),
    ("review/queue-gate", ["bash", "tb/unit/queue/gate_lockstep.sh", "tb_queue_run_break"], 1800),
    ("review/latency-bound", [PY, "scripts/run_latency_bound.py"], 3600),
]

QUICK = [
    ("pins", ["make", "-s", "pins"], 300),
    ("lint", ["make", "-s", "lint"], 600),
    ("model-test", ["make", "-s", "model-test"], 900),
    ("check-tests", ["make", "-s", "check-tests"], 300),
    ("docs", [PY, "scripts/check_docs.py"], 300),
]


def cases():
    return (ROOT / "tests" / "ci_cases.txt").read_text().split()


def slot_samples(case, default=480):
    """A scenario that sets its own slot length runs only at that length."""
    for line in (ROOT / "tests" / "cases" / f"{case}.toml").read_text().splitlines():
        name, _, value = line.partition("=")
        if name.strip() == "slot_samples":
            return int(value)
    return default


def sim(case, quiet=False):
    command = [PY, "scripts/run_tb.py", "--slot-samples", str(slot_samples(case)), "--jobs", "2"]
    return (f"sim/{case}", command + (["--quiet"] if quiet else []) + [case], 3600)
