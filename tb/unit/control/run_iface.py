#!/usr/bin/env python3
import argparse
import concurrent.futures
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
ECP5 = ROOT / "tb" / "ecp5"

BENCHES = {
    "tb_iface_meet": [RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "ephemeris.sv", RTL / "reg_bus.sv"],
    "tb_iface_resets": [ECP5 / "ecp5_sim_pkg.sv", ECP5 / "ehxplll.sv", ECP5 / "clocking.sv",
                        ECP5 / "gearing.sv", RTL / "narni_pkg.sv", RTL / "cdc.sv", RTL / "clock_reset.sv",
                        RTL / "tx_io.sv", RTL / "time_base.sv", RTL / "ephemeris.sv", RTL / "reg_bus.sv"],
}

# Planted faults: bench, what the fault is, file, text replaced, its
# replacement, and a piece of the ERROR line that must name it.
FAULTS = [
    ("tb_iface_meet", "LOCAL_SLOT high word not latched", "reg_bus.sv",
     "12'h009: local_read = {8'b0, slot_high};", "12'h009: local_read = {8'b0, slot_ctl[23:16]};",
     "LOCAL_SLOT read"),
    ("tb_iface_meet", "clearing write wins over a flag event", "reg_bus.sv",
     "flags <= (flags & ~flag_clear) | flag_set;", "flags <= (flags | flag_set) & ~flag_clear;",
     "FLAGS[11]"),
    ("tb_iface_meet", "write to an odd shadow word also writes the even one", "ephemeris.sv",
     "page_write_bytes <= req_word[0] ? 4'b1100 : 4'b0011;",
     "page_write_bytes <= req_word[0] ? 4'b1111 : 4'b0011;",
     "committed term"),
    ("tb_iface_meet", "cancelled commit reported with the current COMMIT_SLOT", "reg_bus.sv",
     "decision_slot[b]    <= cancel_mask[b] ? commit_slot : lock_slot[b];",
     "decision_slot[b]    <= commit_slot;",
     "commit cancelled by a datapath reset"),
    ("tb_iface_meet", "shadow read copy cleared by the datapath reset", "ephemeris.sv",
     "    if (shadow_write)\n      shadow_copy[req_address[7:0]] <= req_value[15:0];",
     "    if (shadow_write || rst_dp)\n      shadow_copy[req_address[7:0]] <= rst_dp ? 16'h0000 : req_value[15:0];",
     "after a datapath reset"),
    ("tb_iface_meet", "report lost when it meets a read of DECISION[b]", "reg_bus.sv",
     "decision_outcome[b] <= report_data[25:24];",
     "decision_outcome[b] <= report_data[25:24];\n"
     "          if (state == DECODE && is_read && address == 12'h040 + 12'(4 * b)) decision_new[b] <= 1'b0;",
     "read as new 0 times"),
    ("tb_iface_meet", "decision interrupt enabled by the wrong bit", "reg_bus.sv",
     "(irq_enable[15] && decision_new != '0)", "(irq_enable[14] && decision_new != '0)",
     "INT_N high with a report pending"),
    ("tb_iface_meet", "evaluator writes a pending page", "ephemeris.sv",
     "assign shadow_write = request_valid && req_op == OP_WRITE && !pend[req_beam] &&",
     "assign shadow_write = request_valid && req_op == OP_WRITE &&",
     "pending page after a refused write"),
    ("tb_iface_resets", "second soft request ignored during a soft reset", "clock_reset.sv",
     "end else if (request != request_last) begin",
     "end else if (request != request_last && !soft_active) begin",
     "after the second request"),
    ("tb_iface_resets", "soft reset stretched to 48 cycles", "clock_reset.sv",
     "      stretch <= '1;", "      stretch <= 6'd47;",
     "held for"),
    ("tb_iface_resets", "strobe held across a control reset served", "reg_bus.sv",
     "      state             <= WAIT_IDLE;", "      state             <= IDLE;",
     "was served"),
    ("tb_iface_resets", "local slot not resent after a datapath reset", "reg_bus.sv",
     "if (rst_dp)                                       slot_sent <= '1;",
     "if (rst_dp)                                       slot_sent <= '0;",
     "while the time base is unlocked"),
    ("tb_iface_resets", "LOCAL_SLOT reset to another value", "reg_bus.sv",
     "      slot_ctl          <= '0;", "      slot_ctl          <= 24'h0A0000;",
     "before the next boundary"),
    ("tb_iface_resets", "pulse source not held by the far reset", "cdc.sv",
     "  // Either reset clears both toggles together, so a reset never shows as a pulse.\n"
     "  crossing_reset src_reset (.clk(src_clk), .rst_own(src_rst), .rst_other(dst_rst),",
     "  crossing_reset src_reset (.clk(src_clk), .rst_own(src_rst), .rst_other(1'b0),",
     "rx0 CRC counter"),
    ("tb_iface_resets", "late reads dropped while the crossing is busy", "reg_bus.sv",
     "else if (late_count < 16'hFFF0) late_count <= late_count + 16'(late_now);",
     "else if (late_ready && late_count < 16'hFFF0) late_count <= late_count + 16'(late_now);",
     "late-read counter"),
    ("tb_iface_resets", "TX ready reported during a TX reset", "reg_bus.sv",
     ".d   ({!rst_tx, tx_rotated}),", ".d   ({1'b1, tx_rotated}),",
     "during a TX reset"),
    ("tb_iface_resets", "marker tolerance widened to two bits", "time_base.sv",
     "return diff >= -1 && diff <= 1;", "return diff >= -2 && diff <= 2;",
     "no realignment within four slots"),
    ("tb_iface_resets", "realignment on one disagreeing marker", "time_base.sv",
     "assign load_fly     = result_ok && !verdict_fly && verdict_cand && cand_enough;",
     "assign load_fly     = result_ok && !verdict_fly;",
     "time base realigned"),
    ("tb_iface_resets", "datapath ready reported during a datapath reset", "reg_bus.sv",
     "sram_ready, !rst_dp, beam_mute", "sram_ready, 1'b1, beam_mute",
     "with the datapath in reset"),
    ("tb_iface_resets", "decision taken before the time base lock has been seen", "ephemeris.sv",
     "assign decide_step = time_seen && target_time.index", "assign decide_step = target_time.index",
     "decision report before the time base locked"),
]


def runs_of(bench, seed):
    """The plusargs of each run of a bench. tb_iface_resets also starts
    twice from power-up, once with marker 0 tagged FFFFFE, so that slot 2
    is committed, and once with a tag from the upper half of the slot
    numbers."""
    runs = [[]]
    if bench == "tb_iface_resets":
        upper = random.Random(seed).randint(0x800100, 0xFFF000)
        runs += [["+first_tag=fffffe"], [f"+first_tag={upper:06x}"]]
    return runs


class BenchError(Exception):
    pass


def verilate(top, sources, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    # Verilator 5.046 can split a long initial block between a fork and its
    # join, and the C++ then does not compile, so no function is split.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-TIMESCALEMOD",
               "--output-split-cfuncs", "0", f"-I{RTL}", "--top-module", top, "-Mdir", str(work / "obj")]
    command += [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise BenchError(f"verilator failed on {top} in {work.name}")
    # the precompiled headers, about 150 MB a build, serve only the compile
    for header in (work / "obj").glob("*.gch"):
        header.unlink()
    return work / "obj" / f"V{top}"


def simulate(binary, seed, plusargs=(), timeout=600):
    try:
        result = subprocess.run([str(binary), f"+seed={seed}", *plusargs], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise BenchError(f"{binary.name} ran past {timeout} s")
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise BenchError(f"{binary.name} stopped with status {result.returncode}")
    return result.stdout


def lines_of(output):
    return [line for line in output.splitlines() if line and not line.startswith("-")]


def passed(name, output):
    """A bench passes on its own PASS line with no ERROR line."""
    lines = lines_of(output)
    errors = [line for line in lines if line.startswith("ERROR")]
    return any(line.startswith(f"PASS {name}") for line in lines) and not errors


def caught(name, output, marker):
    lines = lines_of(output)
    return (any(line.startswith(f"FAIL {name}") for line in lines)
            and any(line.startswith("ERROR") and marker in line for line in lines))


def planted_copy(work, name, old, new):
    """A copy of one RTL file with one fault. A text that is not found
    exactly once stops the run, because the fault could not be planted."""
    text = (RTL / name).read_text()
    if text.count(old) != 1:
        raise BenchError(f"fault in {name}: the text to replace was found {text.count(old)} times")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / name
    copy.write_text(text.replace(old, new))
    return copy


def clean_run(bench, args):
    binary = verilate(bench, BENCHES[bench] + [HERE / f"{bench}.sv"], args.work / bench, 1)
    ok = True
    for plusargs in runs_of(bench, args.seed):
        output = simulate(binary, args.seed, plusargs)
        ok = passed(bench, output) and ok
        label = " ".join([bench] + plusargs)
        for line in lines_of(output):
            print(f"{label}: {line}")
    return ok


def fault_run(number, args):
    """A fault is caught when one run of its bench fails with its message."""
    bench, fault, name, old, new, marker = FAULTS[number]
    work = args.work / f"{bench}_fault{number}"
    copy = planted_copy(work, name, old, new)
    sources = [copy if source.name == name else source for source in BENCHES[bench]]
    binary = verilate(bench, sources + [HERE / f"{bench}.sv"], work, 1)
    outputs = [simulate(binary, args.seed, plusargs) for plusargs in runs_of(bench, args.seed)]
    ok = any(caught(bench, output, marker) for output in outputs)
    print(f"{bench}: fault {number} ({fault}) {'fails the bench, as it must' if ok else 'was NOT caught'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Directed benches of the interface specification")
    parser.add_argument("benches", nargs="*", default=list(BENCHES), help=", ".join(BENCHES))
    parser.add_argument("--work", type=Path, default=ROOT / "build/test-control/iface")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--no-faults", action="store_true", help="skip the planted faults")
    args = parser.parse_args()
    unknown = [bench for bench in args.benches if bench not in BENCHES]
    if unknown:
        parser.error(f"unknown bench {', '.join(unknown)}")

    if shutil.which("verilator") is None:
        print("verilator is not installed")
        print(f"0 passed, {len(args.benches)} failed")
        return 1

    start = time.monotonic()
    jobs = [("clean", bench) for bench in args.benches]
    if not args.no_faults:
        jobs += [("fault", n) for n, fault in enumerate(FAULTS) if fault[0] in args.benches]

    def run(job):
        kind, what = job
        try:
            return clean_run(what, args) if kind == "clean" else fault_run(what, args)
        except (BenchError, OSError) as problem:
            print(f"{what}: {problem}")
            return False

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run, jobs))

    for (kind, what), ok in zip(jobs, results):
        if kind == "clean":
            print(f"{what}: {'passed' if ok else 'FAILED'}")
    good = sum(results)
    print(f"{good} passed, {len(results) - good} failed in {time.monotonic() - start:.0f} s")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
