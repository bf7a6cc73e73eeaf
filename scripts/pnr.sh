#!/usr/bin/env bash
set -euo pipefail

usage="usage: pnr.sh [--pack-only | --seed N] [--threads N] [--timing-allow-fail] [--netlist file.json] [--placer heap|static] [--floorplan file.py] folder"
mode=route
seed=1
threads=2
allow_fail=()
netlist=build/synth/narni.json
placer=static
floorplan=constraints/floorplan.py
while [ $# -gt 1 ]; do
  case "$1" in
    --pack-only) mode=pack; shift ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timing-allow-fail) allow_fail=(--timing-allow-fail); shift ;;
    --netlist) netlist=$2; shift 2 ;;
    --placer) placer=$2; shift 2 ;;
    --floorplan) floorplan=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
out=$1
mkdir -p "$out"
rm -f "$out/TIMING_ALLOW_FAIL"

device=(--85k --package CABGA756 --speed 8 --lpf constraints/narni.lpf --threads "$threads" --quiet)

# PACK
if [ "$mode" = pack ]; then
  nextpnr-ecp5 "${device[@]}" --json "$netlist" --pack-only \
    --write "$out/narni_pack.json" --log "$out/pack.log"
  exit 0
fi

# PLACE AND ROUTE
# A run with --timing-allow-fail leaves a marker, so that its figures are
# never taken for a closed design. The default router still had 252,000 of
# 260,000 arcs to route after 97 minutes on the full design, so router2 is
# named. Its timing-driven rip-up reroutes the critical connections first.
# Without it the worst SRAM-clock paths took detours of up to 5 ns between
# tiles four apart in the queue managers' crowded regions.
if [ ${#allow_fail[@]} -gt 0 ]; then
  echo "seed $seed routed with --timing-allow-fail" > "$out/TIMING_ALLOW_FAIL"
fi
nextpnr-ecp5 "${device[@]}" --json "$netlist" --placer "$placer" --router router2 --tmg-ripup --seed "$seed" \
  --pre-place "$floorplan" "${allow_fail[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/narni_routed.json" --textcfg "$out/narni.config" --log "$out/pnr.log"

# BITSTREAM
ecppack --compress "$out/narni.config" "$out/narni.bit"
