#!/usr/bin/env python3
"""SRAM interface timing margins at the slow and fast corners.

Prints every margin of doc/io_budget.rst for the phase, capture edge and
input delay given on the command line (defaults are the phase in
rtl/narni_pkg.sv and the capture edge in rtl/sram_io.sv) and exits nonzero
when any margin is negative or when those values cannot be read.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PERIOD = 1000.0 / 153.6
VCO_STEP = 1000.0 / 614.4
FINE_STEP = VCO_STEP / 8

# ECP5 speed 8, Trellis timing database (min, max) in ns
OREG_CLK_TO_OUT = (1.018, 1.018)
ODDR_CLK_TO_OUT = (0.739, 0.743)
TSREG_CLK_TO_OUT = (0.763, 0.763)
PIO_OUT = (1.441, 1.734)          # LVCMOS18 PADDO to PAD
PIO_ENABLE = (1.750, 2.027)       # LVCMOS18 PADDT to PAD
PIO_IN = (1.145, 1.237)           # LVCMOS18 PAD to PADDI
IREG_SETUP = 0.317
IREG_HOLD = 0.258

# assumed figures
FAST_SCALE = 0.6                  # fast corner against the speed 8 model
CLOCK_SKEW = 0.30                 # forwarded-clock cell against any other SRAM cell
JITTER = 0.15                     # PLL jitter and output switching noise
DELAY_STEP = 0.025                # DELAYG step
TRACE = 0.6                       # board trace, each way
SRAM_SETUP = 1.4
SRAM_HOLD = 0.4
SRAM_TCO = 3.0
SRAM_TDOH = 1.3
SRAM_TCHZ = 3.0
SRAM_TCLZ = 1.3


def localparams():
    values = {}
    for file, names in (("narni_pkg.sv", ("SRAM_PHASE_COARSE", "SRAM_PHASE_FINE")),
                        ("sram_io.sv", ("CAPTURE_CYCLES",))):
        text = (ROOT / "rtl" / file).read_text()
        for name in names:
            match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
            if not match:
                sys.exit(f"sram_budget: localparam {name} not found in rtl/{file}")
            values[name] = int(match.group(1))
    return values


def margins(phase, capture, taps, gap_read_write, gap_write_read):
    rows = []
    for name, c in (("slow", corner_slow()), ("fast", corner_fast())):
        # SRAM clock edge at its pin, from the FPGA edge that launched the command
        edge = (phase + c["clock"][0] + TRACE - CLOCK_SKEW,
                phase + c["clock"][1] + TRACE + CLOCK_SKEW)
        addr = (c["addr"][0] + TRACE, c["addr"][1] + TRACE)
        rows.append((name, "address and write data setup at the part",
                     edge[0] - addr[1] - SRAM_SETUP - JITTER))
        rows.append((name, "address and write data hold at the part",
                     PERIOD + addr[0] - edge[1] - SRAM_HOLD - JITTER))

        delay = (taps * c["step"][0], taps * c["step"][1])
        first = edge[1] + PERIOD + SRAM_TCO + TRACE + c["input"][1] + delay[1]
        last = edge[0] + 2 * PERIOD + SRAM_TDOH + TRACE + c["input"][0] + delay[0]
        rows.append((name, "read data setup at the capture register",
                     capture * PERIOD - first - c["setup"] - JITTER))
        rows.append((name, "read data hold at the capture register",
                     last - capture * PERIOD - c["hold"] - JITTER))

        # read at n, write at n + 1 + gap: SRAM releases after its edge n + 2,
        # FPGA drives the write data from its edge n + 3 + gap
        release = edge[1] + 2 * PERIOD + SRAM_TCHZ + TRACE
        drive = (3 + gap_read_write) * PERIOD + c["enable"][0]
        rows.append((name, f"read to write, {gap_read_write} idle, drivers apart",
                     drive - release - JITTER))

        # write at n, read at n + 1 + gap: FPGA releases at its edge n + 3,
        # SRAM drives after its edge n + 2 + gap
        release = 3 * PERIOD + c["enable"][1]
        drive = edge[0] + (2 + gap_write_read) * PERIOD + SRAM_TCLZ + TRACE
        rows.append((name, f"write to read, {gap_write_read} idle, drivers apart",
                     drive - release - JITTER))
    return rows


def corner_slow():
    c = {}
    c["addr"] = (OREG_CLK_TO_OUT[0] + PIO_OUT[0], OREG_CLK_TO_OUT[1] + PIO_OUT[1])
    c["clock"] = (ODDR_CLK_TO_OUT[0] + PIO_OUT[0], ODDR_CLK_TO_OUT[1] + PIO_OUT[1])
    c["enable"] = (TSREG_CLK_TO_OUT[0] + PIO_ENABLE[0], TSREG_CLK_TO_OUT[1] + PIO_ENABLE[1])
    c["input"] = PIO_IN
    c["setup"] = IREG_SETUP
    c["hold"] = IREG_HOLD
    c["step"] = (DELAY_STEP, DELAY_STEP)
    return c


def corner_fast():
    # every FPGA delay of the fast corner lies between FAST_SCALE times the
    # model's minimum and the model's minimum
    c = {}
    low = FAST_SCALE
    c["addr"] = (low * (OREG_CLK_TO_OUT[0] + PIO_OUT[0]), OREG_CLK_TO_OUT[0] + PIO_OUT[0])
    c["clock"] = (low * (ODDR_CLK_TO_OUT[0] + PIO_OUT[0]), ODDR_CLK_TO_OUT[0] + PIO_OUT[0])
    c["enable"] = (low * (TSREG_CLK_TO_OUT[0] + PIO_ENABLE[0]),
                   TSREG_CLK_TO_OUT[0] + PIO_ENABLE[0])
    c["input"] = (low * PIO_IN[0], PIO_IN[0])
    c["setup"] = IREG_SETUP
    c["hold"] = IREG_HOLD
    c["step"] = (low * DELAY_STEP, DELAY_STEP)
    return c


def main():
    params = localparams()
    parser = argparse.ArgumentParser()
    parser.add_argument("--coarse", type=int, default=params["SRAM_PHASE_COARSE"])
    parser.add_argument("--fine", type=int, default=params["SRAM_PHASE_FINE"])
    parser.add_argument("--capture", type=int, default=params["CAPTURE_CYCLES"])
    parser.add_argument("--taps", type=int, default=0,
                        help="DELAYG value in the read path")
    parser.add_argument("--gap-read-write", type=int, default=1)
    parser.add_argument("--gap-write-read", type=int, default=1)
    parser.add_argument("--sweep", action="store_true",
                        help="list the worst margin of every phase step")
    args = parser.parse_args()

    if args.sweep:
        for step in range(32):
            phase = step * FINE_STEP
            rows = margins(phase, args.capture, args.taps,
                           args.gap_read_write, args.gap_write_read)
            worst = min(rows, key=lambda r: r[2])
            print(f"{step // 8} {step % 8} {phase:6.3f} ns  worst {worst[2]:+6.3f}  "
                  f"{worst[0]} {worst[1]}")
        return 0

    phase = args.coarse * VCO_STEP + args.fine * FINE_STEP
    print(f"forwarded clock phase {phase:.3f} ns ({args.coarse} coarse, {args.fine} fine), "
          f"capture edge {args.capture}, input delay {args.taps} taps")
    rows = margins(phase, args.capture, args.taps, args.gap_read_write, args.gap_write_read)
    failed = False
    for name, what, value in rows:
        flag = "" if value >= 0 else "  NEGATIVE"
        failed |= value < 0
        print(f"{name:5s} {what:48s} {value:+7.3f} ns{flag}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
