#!/usr/bin/env bash
# usage: run.sh <testbench> [plusargs...]    e.g. run.sh tb_sram_ctrl +phase=0
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$1
shift
work=${QUEUE_BUILD:-$root/build/queue}/$bench
mkdir -p "$work"

sources=(
  "$root/tb/unit/queue/ecp5_models.sv"
  "$root/tb/unit/queue/zbt_sram.sv"
  "$root/rtl/narni_pkg.sv"
  "$root/rtl/cdc.sv"
  "$root/rtl/sram_io.sv"
  "$root/rtl/sram_ctrl.sv"
)
# QUEUE_RTL_SWAP names a scratch copy that stands in for the RTL file of the
# same name, so that a planted fault never touches rtl/.
swap=${QUEUE_RTL_SWAP:-}
for file in "$root"/rtl/queue_*.sv "$root/rtl/slot_queue.sv"; do
  if [[ -n $swap && $(basename "$file") == $(basename "$swap") ]]; then
    file=$swap
  fi
  [[ -f $file ]] && sources+=("$file")
done
if [[ -n $swap && ! " ${sources[*]} " == *" $swap "* ]]; then
  echo "run.sh: $swap stands in for no RTL file" >&2
  exit 1
fi
sources+=("$root/tb/unit/queue/$bench.sv")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$bench" -o sim -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }
# the precompiled headers, about 150 MB a build, serve only the compile
rm -f "$work"/obj/*.gch

"$work/obj/sim" "$@" | tee "$work/run.log"
grep -q "^PASS $bench" "$work/run.log"
