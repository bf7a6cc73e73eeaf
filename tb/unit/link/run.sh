#!/usr/bin/env bash
# Unit tests of the crossing cells, the CRC and the links.
# Usage: run.sh [quick] [GROUP ...], every group when none is named, where a
# group is cells, loopback, realign, realign-plants-1, realign-plants-2 or
# receive. LINK_BUILD moves the output folder from build/link.
set -uo pipefail

mode=full
groups=()
for arg in "$@"; do
  case $arg in
    quick) mode=quick ;;
    cells|loopback|realign|realign-plants-1|realign-plants-2|receive) groups+=("$arg") ;;
    *) echo "run.sh: unknown argument $arg" >&2; exit 2 ;;
  esac
done
[ ${#groups[@]} -gt 0 ] || groups=(cells loopback realign realign-plants-1 realign-plants-2 receive)
want() { [[ " ${groups[*]} " == *" $1 "* ]]; }

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LINK_BUILD:-$root/build/link}/unit
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
rtl="$root/rtl/narni_pkg.sv $root/rtl/cdc.sv $root/rtl/crc32.sv $root/rtl/frame_store.sv $root/rtl/rx_link.sv $root/rtl/tx_link.sv"
tb=$root/tb/unit/link
failures=0
suffix=""

report() {
  printf '%-52s %s\n' "$1" "$2"
  [[ $2 == pass* ]] || failures=$((failures + 1))
}

build() {
  local top=$1; shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
    --top-module "$top" -Mdir "$out/obj_$top$suffix" "$@" > "$out/build_$top$suffix.log" 2>&1
  local status=$?
  # the precompiled headers, about 150 MB a build, serve only the compile
  rm -f "$out/obj_$top$suffix"/*.gch
  return $status
}

# run a binary; the verdict is the last PASS or FAIL line, anything else fails
simulate() {
  local name=$1 binary=$2 expect=$3; shift 3
  local log=$out/$name.log verdict
  timeout 900 "$binary" "$@" > "$log" 2>&1
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  [[ -n $verdict ]] || verdict=NONE
  if [[ $verdict == "$expect" ]]; then
    report "$name" "pass ($(grep -E '^tb_' "$log" | tail -1 | cut -c1-60))"
  else
    report "$name" "FAILED: $verdict, expected $expect, see $log"
  fi
}

if want cells; then
# ELABORATION
if yosys -q -p "read_slang $rtl --top rx_link --top tx_link" > "$out/slang.log" 2>&1; then
  report "elaboration (read_slang)" pass
else
  report "elaboration (read_slang)" "FAILED, see $out/slang.log"
fi

# the top-level four-state run compiles these files in Icarus
if iverilog -g2012 -o "$out/icarus.vvp" $rtl > "$out/icarus.log" 2>&1; then
  report "elaboration (iverilog)" pass
else
  report "elaboration (iverilog)" "FAILED, see $out/icarus.log"
fi

# CROSSING CELLS
suffix=""
if build tb_cdc "$root/rtl/cdc.sv" "$tb/tb_cdc.sv"; then
  for seed in 1 2 3; do
    simulate "cdc seed $seed" "$out/obj_tb_cdc/Vtb_cdc" PASS +verilator+seed+$seed
  done
else
  report "cdc build" "FAILED, see $out/build_tb_cdc.log"
fi

# a FIFO whose sides reset separately must be caught
sed 's/wr_reset (.clk(wr_clk), .rst_own(wr_rst), .rst_other(rd_rst)/wr_reset (.clk(wr_clk), .rst_own(wr_rst), .rst_other(1'"'"'b0)/;
     s/rd_reset (.clk(rd_clk), .rst_own(rd_rst), .rst_other(wr_rst)/rd_reset (.clk(rd_clk), .rst_own(rd_rst), .rst_other(1'"'"'b0)/' \
  "$root/rtl/cdc.sv" > "$out/cdc_separate_resets.sv"
if cmp -s "$root/rtl/cdc.sv" "$out/cdc_separate_resets.sv"; then
  report "cdc planted fault" "FAILED, the fault was not planted"
else
  suffix=_planted
  if build tb_cdc "$out/cdc_separate_resets.sv" "$tb/tb_cdc.sv"; then
    simulate "cdc planted fault (separate resets)" "$out/obj_tb_cdc_planted/Vtb_cdc" FAIL +verilator+seed+1
  else
    report "cdc planted fault build" "FAILED"
  fi
fi

# CRC
suffix=""
if build tb_crc32 "$root/rtl/crc32.sv" "$tb/tb_crc32.sv"; then
  simulate "crc32 known answers" "$out/obj_tb_crc32/Vtb_crc32" PASS
  simulate "crc32 planted wrong answer" "$out/obj_tb_crc32/Vtb_crc32" FAIL +bad_expectation
else
  report "crc32 build" "FAILED, see $out/build_tb_crc32.log"
fi

fi

if want loopback; then
# LOOPBACK
loop=$out/obj_tb_link_loopback/Vtb_link_loopback
if build tb_link_loopback $rtl "$tb/tb_link_loopback.sv"; then
  simulate "loopback seed 1" "$loop" PASS +verilator+seed+1
  simulate "loopback skew 31, rotated" "$loop" PASS +verilator+seed+2 +max_skew=31 +rotate=1
  if [[ $mode != quick ]]; then
    simulate "loopback skew 32, 45% stall" "$loop" PASS +verilator+seed+3 +max_skew=32 +stall=45
    simulate "loopback 3 stops, 2 reset rounds" "$loop" PASS +verilator+seed+4 +stops=3 +resets=2
    simulate "loopback header window" "$loop" PASS +verilator+seed+6 +window_test=1 +stops=0 +resets=0
    simulate "loopback header window, time base unlocked" "$loop" PASS +verilator+seed+8 +window_test=1 +window_unlocked=1 +stops=0 +resets=0
    simulate "loopback receive divider slip" "$loop" PASS +verilator+seed+7 +slip_test=1 +stops=0 +resets=0
    simulate "loopback no errors, no stall" "$loop" PASS +verilator+seed+5 +stall=0 +max_skew=0 +stops=0 +corrupt_every=0 +resets=0
  fi
  simulate "loopback planted wrong expectation" "$loop" FAIL +verilator+seed+1 +bad_crc_check=1 +slots=6 +stops=0 +resets=0
else
  report "loopback build" "FAILED, see $out/build_tb_link_loopback.log"
fi

# a frame store that counts dropped headers with the time base unlocked must be caught
sed 's/header_dropped <= verdict_good \&\& !window_ok \&\& window_counted;/header_dropped <= verdict_good \&\& !window_ok;/' \
  "$root/rtl/frame_store.sv" > "$out/frame_store_counts_unlocked.sv"
if cmp -s "$root/rtl/frame_store.sv" "$out/frame_store_counts_unlocked.sv"; then
  report "header window planted fault" "FAILED, the fault was not planted"
else
  suffix=_planted
  if build tb_link_loopback ${rtl/"$root/rtl/frame_store.sv"/"$out/frame_store_counts_unlocked.sv"} "$tb/tb_link_loopback.sv"; then
    simulate "loopback planted fault (counted while unlocked)" "$out/obj_tb_link_loopback_planted/Vtb_link_loopback" FAIL \
      +verilator+seed+8 +window_test=1 +window_unlocked=1 +stops=0 +resets=0 +slots=4
  else
    report "header window planted fault build" "FAILED, see $out/build_tb_link_loopback_planted.log"
  fi
fi
suffix=""

# an emitter that reads the job fields from their LUT RAM in the cycle they are written must be caught
sed 's/= verdict_ready ? job_write_\(slot \|frame\|flags\) : /= /' \
  "$root/rtl/frame_store.sv" > "$out/frame_store_no_bypass.sv"
if [[ $(diff "$root/rtl/frame_store.sv" "$out/frame_store_no_bypass.sv" | grep -c '^>') != 3 ]]; then
  report "job write planted fault" "FAILED, the fault was not planted"
else
  suffix=_bypass
  if build tb_link_loopback ${rtl/"$root/rtl/frame_store.sv"/"$out/frame_store_no_bypass.sv"} "$tb/tb_link_loopback.sv"; then
    simulate "loopback planted fault (job fields read stale)" "$out/obj_tb_link_loopback_bypass/Vtb_link_loopback" FAIL \
      +verilator+seed+1 +stops=0 +resets=0 +slots=4
  else
    report "job write planted fault build" "FAILED, see $out/build_tb_link_loopback_bypass.log"
  fi
fi
suffix=""

fi

tx_rtl="$root/rtl/narni_pkg.sv $root/rtl/cdc.sv $root/rtl/crc32.sv"

plant_tx() {
  local key=$1 name=$2 expression=$3
  sed "$expression" "$root/rtl/tx_link.sv" > "$out/tx_link_$key.sv"
  if cmp -s "$root/rtl/tx_link.sv" "$out/tx_link_$key.sv"; then
    report "outbound planted fault ($name)" "FAILED, the fault was not planted"
    return
  fi
  suffix=_$key
  if build tb_tx_realign $tx_rtl "$out/tx_link_$key.sv" "$tb/tb_tx_realign.sv"; then
    simulate "outbound planted fault ($name)" "$out/obj_tb_tx_realign_$key/Vtb_tx_realign" FAIL +verilator+seed+1
  else
    report "outbound planted fault ($name) build" "FAILED, see $out/build_tb_tx_realign_$key.log"
  fi
  suffix=""
}

if want realign; then
# OUTBOUND REALIGNMENT
# Output time jumps back on the TX side and then on the datapath side, the
# gearbox rotation changes, tx_phase jumps and TX resets with the time base
# unlocked. Each planted fault undoes one of the rules.
realign_bin=$out/obj_tb_tx_realign/Vtb_tx_realign
if build tb_tx_realign $tx_rtl "$root/rtl/tx_link.sv" "$tb/tb_tx_realign.sv"; then
  simulate "outbound realignment seed 1" "$realign_bin" PASS +verilator+seed+1
  simulate "outbound realignment seed 2" "$realign_bin" PASS +verilator+seed+2
else
  report "outbound realignment build" "FAILED, see $out/build_tb_tx_realign.log"
fi
fi

# the planted faults of the outbound rules build apart, in two groups
if want realign-plants-1; then
plant_tx kept "old frames kept" 's/current      <= head_generation == epoch \&\& .*;/current      <= 1'"'"'b1;/'
plant_tx unlocked "collected unlocked" 's/sample_locked  <= time_locked;/sample_locked  <= 1'"'"'b1;/'
plant_tx held "rotation held" 's/else if (period_end \&\& send_kind == IDLE \&\& crc_kind == IDLE)/else if (period_end \&\& send_kind == IDLE \&\& crc_kind == IDLE \&\& released == 4'"'"'d0)/'
fi

if want realign-plants-2; then
plant_tx stuck "frames never resume" 's/        stale <= 1'"'"'b0;/        stale <= 1'"'"'b1;/'
plant_tx nocut "no cut at a phase jump" 's/      if (phase_jump) begin/      if (1'"'"'b0) begin/; s/    if (phase_jump) build_kind_next = IDLE;/    if (1'"'"'b0) build_kind_next = IDLE;/'
fi

if want receive; then
# FOUR-STATE
if iverilog -g2012 -o "$out/xcheck.vvp" $rtl "$tb/tb_link_xcheck.sv" > "$out/build_xcheck.log" 2>&1; then
  simulate "four-state outputs after reset (Icarus)" vvp PASS -n "$out/xcheck.vvp"
  simulate "four-state planted fault (unknown lane bits)" vvp FAIL -n "$out/xcheck.vvp" +bad_input=1
else
  report "four-state build" "FAILED, see $out/build_xcheck.log"
fi

# DRIFT
drift=$out/obj_tb_rx_drift/Vtb_rx_drift
if build tb_rx_drift $rtl "$tb/tb_rx_drift.sv"; then
  simulate "drift 200 ppm slow" "$drift" PASS
  simulate "drift 200 ppm fast, no idle words" "$drift" PASS +drift_fast=1 +no_idle=1
  if [[ $mode != quick ]]; then
    simulate "drift 200 ppm fast" "$drift" PASS +drift_fast=1
    simulate "drift 200 ppm slow, no idle words, no stall" "$drift" PASS +no_idle=1 +stall=0 +frames=90
  fi
  simulate "drift planted fault (store blocked)" "$drift" FAIL +block_store=200
else
  report "drift build" "FAILED, see $out/build_tb_rx_drift.log"
fi

# HEADER INDEX
suffix=""
index=$out/obj_tb_rx_index/Vtb_rx_index
if build tb_rx_index $rtl "$tb/tb_rx_index.sv"; then
  simulate "header index 200 ppm slow" "$index" PASS +verilator+seed+1
  simulate "header index 200 ppm fast" "$index" PASS +verilator+seed+2 +drift_fast=1
else
  report "header index build" "FAILED, see $out/build_tb_rx_index.log"
fi

# an index test whose last && became || must be caught
sed "s/\(header_index\[3:0\] == 4'd0\) &&\$/\1 ||/" "$root/rtl/frame_store.sv" > "$out/frame_store_index_or.sv"
if cmp -s "$root/rtl/frame_store.sv" "$out/frame_store_index_or.sv"; then
  report "header index planted fault" "FAILED, the fault was not planted"
else
  suffix=_planted
  if build tb_rx_index ${rtl/"$root/rtl/frame_store.sv"/"$out/frame_store_index_or.sv"} "$tb/tb_rx_index.sv"; then
    simulate "header index planted fault (&& to ||)" "$out/obj_tb_rx_index_planted/Vtb_rx_index" FAIL +verilator+seed+1
  else
    report "header index planted fault build" "FAILED, see $out/build_tb_rx_index_planted.log"
  fi
fi

fi

echo "$failures failed"
exit $((failures > 0))
