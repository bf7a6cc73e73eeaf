#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${QUEUE_BUILD:-$root/build/queue}

# RTL AS COMMITTED
bash "$root/tb/unit/queue/run.sh" tb_queue_run_break

# SCRATCH COPY WHERE AN INV_ALL LEAVES THE RUN'S GOOD BIT ALONE
fault=$build/run_break_fault
mkdir -p "$fault"
python3 - "$root/rtl/queue_manager.sv" "$fault/queue_manager.sv" <<'PY'
import sys
source, copy = sys.argv[1:]
old = "end else if (s3_all || (s3_inv && s3_place == run_place)) begin"
new = "end else if (s3_inv && s3_place == run_place) begin"
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"run_break: rule found {text.count(old)} times in {source}")
open(copy, "w").write(text.replace(old, new))
PY

rc=0
QUEUE_BUILD=$fault QUEUE_RTL_SWAP=$fault/queue_manager.sv \
  bash "$root/tb/unit/queue/run.sh" tb_queue_run_break > "$fault/outer.log" 2>&1 || rc=$?
if [[ $rc -eq 0 ]]; then
  echo "FAIL run_break: the bench passes with the INV_ALL rule removed"
  exit 1
fi
if ! grep -q "^FAIL frame 2 bit set" "$fault/tb_queue_run_break/run.log"; then
  echo "FAIL run_break: the faulty copy failed for another reason, see $fault"
  exit 1
fi
echo "run_break: the faulty copy fails as it must:"
grep "^FAIL" "$fault/tb_queue_run_break/run.log"
echo "PASS run_break"
