#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of one link unit.
# Usage: ooc.sh rx_link|tx_link [seed] [frequency scale]
set -euo pipefail

unit=$1
seed=${2:-1}
scale=${3:-1.0}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/link/ooc/$unit
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

rtl="$root/rtl/narni_pkg.sv $root/rtl/cdc.sv $root/rtl/crc32.sv"
case $unit in
  rx_link) rtl="$rtl $root/rtl/frame_store.sv $root/rtl/rx_link.sv"; clocks="clk_rx:163.8 clk_dp:122.9" ;;
  tx_link) rtl="$rtl $root/rtl/tx_link.sv"; clocks="clk_tx:163.8 clk_dp:122.9" ;;
  *) echo "unknown unit $unit" >&2; exit 2 ;;
esac

yosys -q -l "$out/yosys.log" \
  -p "read_slang $rtl --top $unit; synth_ecp5 -top $unit -json $out/$unit.json; tee -o $out/stat.txt stat"

: > "$out/clocks.py"
for clock in $clocks; do
  name=${clock%%:*}
  mhz=$(python3 -c "print(round(${clock##*:} * $scale, 2))")
  echo "ctx.addClock(\"$name\", $mhz)" >> "$out/clocks.py"
done

# a unit that misses a clock still writes its report, and check_ooc.py fails it
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 2 --seed "$seed" \
  --json "$out/$unit.json" --pre-pack "$out/clocks.py" --timing-allow-fail \
  --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1

python3 "$root/tb/unit/link/check_ooc.py" "$out/nextpnr.log" "$out/stat.txt" $clocks --scale "$scale"
