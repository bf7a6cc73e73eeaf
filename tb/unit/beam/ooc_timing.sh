#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed="${1:-1}"
work="build/beam/ooc/seed$seed"
mkdir -p "$work"
export TMPDIR="${TMPDIR:-/tmp}"

yosys -q -l "$work/synth.log" -p "
  read_slang -I rtl rtl/narni_pkg.sv rtl/farrow.sv rtl/nco_mixer.sv rtl/beam_lane.sv
  synth_ecp5 -top beam_lane -json $work/beam_lane.json
  tee -q -o $work/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json "$work/beam_lane.json" --write "$work/routed.json" \
  --freq 122.9 --threads 2 --seed "$seed" \
  --report "$work/report.json" -l "$work/pnr.log" >/dev/null 2>&1

python3 tb/unit/beam/ooc_report.py "$work"
