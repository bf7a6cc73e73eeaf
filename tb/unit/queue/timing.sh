#!/usr/bin/env bash
# Out-of-context synthesis and place and route of slot_queue at a third above
# its clocks: clk_sram at 204.8 MHz, clk_dp at 122.9 MHz. usage: timing.sh [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
work=${QUEUE_BUILD:-$root/build/queue}/timing$seed
mkdir -p "$work"
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

# SYNTHESIS
sources="rtl/narni_pkg.sv rtl/cdc.sv rtl/queue_fifo.sv rtl/queue_skid.sv rtl/queue_manager.sv rtl/sram_io.sv rtl/sram_ctrl.sv rtl/slot_queue.sv"
library="--dir-prefix /usr/local/share/yosys/ -v ecp5/cells_bb.v -v $root/tb/unit/queue/ecp5_blackbox.sv"
yosys -q -l "$work/yosys.log" -p "read_slang $library --top slot_queue $sources" \
  -p "synth_ecp5 -top slot_queue" -p "tee -o $work/stat.txt stat" -p "write_json $work/slot_queue.json"

# CONSTRAINTS
# The SRAM pins keep their sites from the pin plan, so the pin stages are
# timed where they will sit.
{
  grep -E '"s[ab]_' constraints/narni.lpf
  echo 'FREQUENCY PORT "clk_sram" 204.8 MHz;'
  echo 'FREQUENCY PORT "clk_sram_fwd[0]" 204.8 MHz;'
  echo 'FREQUENCY PORT "clk_sram_fwd[1]" 204.8 MHz;'
  echo 'FREQUENCY PORT "clk_dp" 122.9 MHz;'
} > "$work/slot_queue.lpf"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --seed "$seed" \
  --json "$work/slot_queue.json" --lpf "$work/slot_queue.lpf" --lpf-allow-unconstrained \
  --report "$work/report.json" --log "$work/pnr.log"

grep -A3 "Max frequency for clock" "$work/pnr.log" | grep "Max frequency"
