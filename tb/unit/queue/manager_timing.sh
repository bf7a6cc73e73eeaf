#!/usr/bin/env bash
# usage: manager_timing.sh [seed...]    seeds 1 2 3 when none are given
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seeds=("$@")
[[ ${#seeds[@]} -eq 0 ]] && seeds=(1 2 3)
build=${QUEUE_BUILD:-$root/build/queue}
mkdir -p "$build"
failures=0

# ONE RUN A SEED
# The whole slot queue with the real manager, one seed after another so that
# the run keeps to the thread count of one place and route.
for seed in "${seeds[@]}"; do
  log=$build/manager_timing_seed$seed.txt
  bash "$root/tb/unit/queue/staging_timing.sh" "$seed" manager > "$log" 2>&1
  status=$?
  sram=$(grep -E '^clk_sram ' "$log")
  dp=$(grep -E '^clk_dp ' "$log")
  if [[ -z $sram || -z $dp ]]; then
    echo "seed $seed: no clock figures, see $log"
    failures=$((failures + 1))
    continue
  fi
  [[ $status -ne 0 ]] && failures=$((failures + 1))
  echo "seed $seed: $(echo "$sram" | tr -s ' ') | $(echo "$dp" | tr -s ' ')"
  python3 - "$build/staging_manager_seed$seed/pnr.log" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
part = text.split("Critical path report for clock 'clk_sram'")[-1].split("Critical path report for")[0]
steps = re.findall(r"Info:\s+(clk-to-q|routing|logic|setup)\s+([\d.]+)\s+([\d.]+)\s+(?:Source|Net) (\S+)", part)
if not steps:
    sys.exit("  no clk_sram path in the log")
print(f"  worst clk_sram path {steps[-1][2]} ns, {sum(1 for s in steps if s[0] == 'logic')} LUTs, "
      f"{sum(float(s[1]) for s in steps if s[0] == 'routing'):.2f} ns routing")
print(f"  from {steps[0][3]}")
print(f"  to   {steps[-1][3]}")
PY
done

echo "manager_timing: ${#seeds[@]} seeds, $failures missed or failed"
[[ $failures -eq 0 ]]
