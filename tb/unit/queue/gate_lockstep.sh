#!/usr/bin/env bash
# usage: gate_lockstep.sh [bench [plusargs...]]    tb_slot_queue when none is given
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=${1:-tb_slot_queue}
[[ $# -gt 0 ]] && shift
work=${QUEUE_BUILD:-$root/build/queue}/lockstep_$bench
rm -rf "$work"
mkdir -p "$work"

# RTL FILES
# QUEUE_RTL_SWAP names a scratch copy that stands in for the RTL file of the
# same name, in synthesis and in the RTL alike.
swap=${QUEUE_RTL_SWAP:-}
rtl=("$root/rtl/narni_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [[ $file == */narni_pkg.sv ]] && continue
  if [[ -n $swap && $(basename "$file") == $(basename "$swap") ]]; then
    file=$swap
  fi
  rtl+=("$file")
done
if [[ -n $swap && ! " ${rtl[*]} " == *" $swap "* ]]; then
  echo "gate_lockstep: $swap stands in for no RTL file" >&2
  exit 1
fi

# SYNTHESIS
# The manager alone at the short slot, read as the gate-level run reads the
# design and mapped by synth_ecp5, under a name of its own.
python3 - "$root" "$work" "${rtl[@]}" <<'PY' || exit 1
import sys
from pathlib import Path
root, work, *files = sys.argv[1:]
sys.path.insert(0, f"{root}/scripts")
import run_tb
read = run_tb.yosys_read_lines(480)
tail = "--top narni_top rtl/narni_pkg.sv rtl/*.sv"
if not read[1].endswith(tail):
    sys.exit(f"gate_lockstep: the read line of scripts/synth.ys does not end with '{tail}'")
read[1] = read[1][:-len(tail)] + "--top queue_manager " + " ".join(files)
Path(work, "synth.ys").write_text("\n".join(read + [
    "synth_ecp5 -top queue_manager",
    "rename queue_manager queue_manager_gate",
    f"tee -o {work}/stat.txt stat",
    f"write_verilog -noattr {work}/queue_manager_gate.v"]) + "\n")
datdir = Path(run_tb.subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip())
run_tb.gate_library(datdir, Path(work))
PY

(cd "$root" && TMPDIR=/tmp yosys -q -l "$work/synth.log" -s "$work/synth.ys") > /dev/null 2>&1 \
  || { tail -20 "$work/synth.log"; echo "gate_lockstep: synthesis failed"; exit 1; }
[[ -f $work/queue_manager_gate.v ]] || { echo "gate_lockstep: no netlist"; exit 1; }

# BUILD
sources=(
  "$root/tb/unit/queue/ecp5_models.sv"
  "$root/tb/unit/queue/zbt_sram.sv"
  "$root/rtl/narni_pkg.sv"
)
for file in "${rtl[@]}"; do
  case $(basename "$file") in
    cdc.sv|sram_io.sv|sram_ctrl.sv|queue_*.sv|slot_queue.sv) sources+=("$file") ;;
  esac
done
generic=$(yosys-config --datdir)/simcells.v
[[ -f $generic ]] || { echo "gate_lockstep: no $generic"; exit 1; }
sources+=("$work/cells_gate.v" "$generic" "$root/tb/ecp5/dp16kd.sv" "$work/queue_manager_gate.v"
          "$root/tb/unit/queue/manager_lockstep.sv" "$root/tb/unit/queue/$bench.sv")

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ps/1ps \
  --top-module "$bench" -o sim -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "gate_lockstep: build failed"; exit 1; }
# the precompiled headers, about 150 MB a build, serve only the compile
rm -f "$work"/obj/*.gch

# RUN
timeout 3600 "$work/obj/sim" "$@" > "$work/run.log" 2>&1
status=$?
grep -E "^(LOCKSTEP|PASS|FAIL)" "$work/run.log" | head -30

# VERDICT
# Both banks must report, with edges compared and no mismatch, and the bench
# must pass on its own checks.
reports=$(grep -cE "^LOCKSTEP .*: [1-9][0-9]* edges compared, 0 mismatches$" "$work/run.log")
if [[ $status -eq 0 && $reports -eq 2 ]] && grep -q "^PASS $bench" "$work/run.log"; then
  echo "PASS gate_lockstep $bench"
else
  echo "FAIL gate_lockstep $bench (exit $status, $reports of 2 banks clean), see $work/run.log"
  exit 1
fi
