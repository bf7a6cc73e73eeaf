#!/usr/bin/env bash
# Usage: run_review.sh [unit|top]   (both when no argument is given)
# RTL_DIR replaces rtl/ for the unit benches only, and REVIEW_BUILD moves the output folder.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${REVIEW_BUILD:-$root/build/test-links/review}
rtl_dir=${RTL_DIR:-$root/rtl}
tb=$root/tb/unit/link
part=${1:-all}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
passed=0
failed=0

report() {
  printf '%-56s %s\n' "$1" "$2"
  if [[ $2 == pass* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

build() {
  local top=$1; shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
    --top-module "$top" -Mdir "$out/obj_$top" "$@" > "$out/build_$top.log" 2>&1
  local status=$?
  # the precompiled headers, about 150 MB a build, serve only the compile
  rm -f "$out/obj_$top"/*.gch
  return $status
}

# the verdict is the last PASS or FAIL line, anything else fails
simulate() {
  local name=$1 binary=$2 expect=$3; shift 3
  local log verdict start seconds
  log=$out/$(echo "$name" | tr -cs 'A-Za-z0-9' '_').log
  start=$(date +%s.%N)
  timeout 600 "$binary" "$@" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  [[ -n $verdict ]] || verdict=NONE
  if [[ $verdict == "$expect" ]]; then
    report "$name" "pass ($(printf '%.1f' "$seconds") s, $(grep -E '^tb_' "$log" | tail -1 | cut -c1-70))"
  else
    report "$name" "FAILED: $verdict, expected $expect, see $log"
    grep -E '^ERROR' "$log" | head -8 | sed 's/^/    /'
  fi
}

link_rtl() {
  local files=""
  for f in "$@"; do
    [[ -f $rtl_dir/$f.sv ]] || { echo "missing $rtl_dir/$f.sv" >&2; return 1; }
    files+=" $rtl_dir/$f.sv"
  done
  echo "$files"
}

# GEARBOX AND QUEUED FRAMES AT A REALIGNMENT
if [[ $part != top ]]; then
  if sources=$(link_rtl narni_pkg cdc crc32 time_base tx_link) &&
     build tb_gearbox_realign $sources "$tb/tb_gearbox_realign.sv"; then
    binary=$out/obj_tb_gearbox_realign/Vtb_gearbox_realign
    simulate "gearbox realign, 250-bit moves" "$binary" PASS
    simulate "gearbox realign, other CLKDIVF phase" "$binary" PASS +phase=1
    simulate "gearbox realign, offset 1, move a slot earlier" "$binary" PASS +offset=1 +first_move=7
  else
    report "gearbox realign build" "FAILED, see $out/build_tb_gearbox_realign.log"
  fi

  # MISSING FRAME WHILE LOCKED
  outcome=${MISSING_OUTCOME:-keep}
  other=$([[ $outcome == keep ]] && echo retrain || echo keep)
  if sources=$(link_rtl narni_pkg cdc crc32 frame_store rx_link tx_link) &&
     build tb_missing_frame $sources "$tb/tb_missing_frame.sv"; then
    binary=$out/obj_tb_missing_frame/Vtb_missing_frame
    simulate "missing frame, $outcome, seed 1" "$binary" PASS +outcome=$outcome +verilator+seed+1
    simulate "missing frame, $outcome, seed 2, stalls" "$binary" PASS +outcome=$outcome +verilator+seed+2 +stall=20
    simulate "missing frame, $outcome, late in a slot" "$binary" PASS +outcome=$outcome +verilator+seed+3 +corrupt_after=19
    # the bench must tell the two outcomes apart, and a header still opened
    # by five lanes must show up as a CRC error
    simulate "missing frame, $other rejected" "$binary" FAIL +outcome=$other +verilator+seed+1
    simulate "missing frame, three lanes give a CRC error" "$binary" FAIL +outcome=$outcome +verilator+seed+1 +corrupt_lanes=3
  else
    report "missing frame build" "FAILED, see $out/build_tb_missing_frame.log"
  fi
fi

# TOP LEVEL
# The scenario files have no register reads of their own, so the datapath
# reset case has FLAGS and counter reads added to the model's bus script.
add_reads() {
  python3 - "$@" <<'EOF'
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, sys.argv[1])
from model import bus as regs
from model.timeline import us_fs

folder, case, planted = Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4] == "planted"
params = dict(line.split() for line in (folder / "params.txt").read_text().splitlines())
resets = [e for e in tomllib.loads(case.read_text())["event"] if e.get("domain") == "datapath"]
if len(resets) != 1:
    raise SystemExit(f"{case}: expected one datapath reset")

bus = regs.Bus()
for line in (folder / "bus.txt").read_text().splitlines():
    fields = line.split()
    start = int(fields[0])
    bus.starts.append(start)
    if fields[1] == "W":
        bus.lines.append((start, "W", int(fields[2], 16), int(fields[3], 16), 0))
    else:
        bus.lines.append((start, "R", int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)))
bus.starts.sort()

# FLAGS[3:0] (lock lost, header dropped) and the header-dropped and
# lock-loss counters of both links, before the reset and at the end
def read_all(time_fs, flags_expected):
    time_fs = bus.read(time_fs, regs.REG_FLAGS, flags_expected, 0x000F)
    for address in range(0x014, 0x01C):
        time_fs = bus.read(time_fs, address, 0x0000, 0xFFFF)

read_all(us_fs(float(resets[0]["at_us"]) - 4.0), 0)
read_all(int(params["sim_end_fs"]) - us_fs(15.0), 0x000C if planted else 0)
(folder / "bus.txt").write_text(bus.text())
print(f"{folder.name}: 18 register reads added")
EOF
}

if [[ $part != unit ]]; then
  for case in realign_back; do
    start=$(date +%s.%N)
    python3 "$root/scripts/run_tb.py" --build-dir "$out/tb" --jobs 2 "$case" > "$out/top_$case.log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [[ $code -eq 0 ]] && grep -q '^1 passed, 0 failed' "$out/top_$case.log"; then
      report "scenario $case" "pass ($(printf '%.1f' "$seconds") s with the build)"
    else
      report "scenario $case" "FAILED, see $out/top_$case.log"
      grep -E 'ERROR|FAIL' "$out/top_$case.log" | head -8 | sed 's/^/    /'
    fi
  done

  case=datapath_reset_counters
  for mode in check planted; do
    sim=$out/sim/${case}_$mode
    rm -rf "$sim"
    start=$(date +%s.%N)
    if ! (cd "$root" && python3 -m model generate "tests/cases/$case.toml" "$sim") > "$out/generate_$mode.log" 2>&1 ||
       ! add_reads "$root" "$sim" "$root/tests/cases/$case.toml" "$mode" >> "$out/generate_$mode.log" 2>&1; then
      report "scenario $case ($mode)" "FAILED, see $out/generate_$mode.log"
      continue
    fi
    python3 "$root/scripts/run_tb.py" --build-dir "$out/tb" --jobs 2 --sim-dir "$sim" "$case" > "$out/top_${case}_$mode.log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [[ $mode == check ]]; then
      if [[ $code -eq 0 ]] && grep -q '^1 passed, 0 failed' "$out/top_${case}_$mode.log"; then
        report "scenario $case, FLAGS and counters" "pass ($(printf '%.1f' "$seconds") s)"
      else
        report "scenario $case, FLAGS and counters" "FAILED, see $out/top_${case}_$mode.log"
        grep -E 'ERROR|FAIL' "$out/top_${case}_$mode.log" | head -12 | sed 's/^/    /'
      fi
    else
      # a wrong expectation of FLAGS must fail on exactly that read
      if [[ $code -ne 0 ]] && grep -q 'bus: read of 0x004 gave' "$out/top_${case}_$mode.log"; then
        report "scenario $case, planted FLAGS expectation" "pass (failed as it must, $(printf '%.1f' "$seconds") s)"
      else
        report "scenario $case, planted FLAGS expectation" "FAILED: not caught, see $out/top_${case}_$mode.log"
      fi
    fi
  done
fi

echo "$passed passed, $failed failed"
exit $((failed > 0 || passed == 0))
