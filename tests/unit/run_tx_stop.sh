#!/bin/sh
# Build and run the tx_clk wander and stop testbench
#
# Usage: tests/unit/run_tx_stop.sh [SEED]
#        tests/unit/run_tx_stop.sh --files   (print the file list for another simulator)
#
# The bench runs at each grade's period, 6.4 and 7.2727 ns, with tx_clk
# 0.1, 0.5 and 0.97 cycle after core_clk and the stops of tx_clk alone
# given below, then with tx_clk in phase with core_clk, 5 ps of jitter and
# steady traffic. PLUSARGS adds plusargs, UNIT_BUILD moves the build folder and
# UNIT_SIMULATOR runs another simulator in place of Verilator ({files},
# {top} and {seed} in it stand for the file list, the bench and the seed).

set -e

if [ "$1" = "--files" ]; then
  list_only=1
  shift
fi

seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
build=${UNIT_BUILD:-$root/build/tx_stop/unit}/tx_stop
mkdir -p "$build"

# Take the design's files from design.json
rtl=$(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))
' "$root/design.json")

list=$build/files.f
: > "$list"
echo "+define+FUNCTIONAL" >> "$list"
for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
            $rtl tests/unit/tb_tx_stop.sv; do
  case $file in
    /*) path=$file ;;
    *) path=$root/$file ;;
  esac
  if [ ! -f "$path" ]; then
    echo "FAIL: tx_stop: missing source $path"
    exit 1
  fi
  echo "$path" >> "$list"
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

# Stops of tx_clk alone at each period, in tx_clk cycles: short and block
# lengths, stops on both sides of the slip window's edge, stops around the
# 16 core cycles that raise tx_stalled, stops around the buffer's 256 words,
# stops that bring the 8-bit level and the 3-bit descriptor count back near
# where they were, and two lengths from 1,000 to 5,000 drawn from the seed.
# A stop of 6 or less comes first or after one that slips, so that it finds
# the level at the lag.
draw_first=$(( 1000 + (seed * 7919 + 1543) % 4001 ))
draw_second=$(( 1000 + (seed * 104729 + 3607) % 4001 ))
stops="5,8,10,12,14,15,16,17,18,20,25,30,40,64,100,128,250,255,256,257,500"
stops="$stops,768,1023,1024,1025,1792,2048,$draw_first,$draw_second"

# Then stops of 100 and 300 cycles from every word of a received block, so
# that the restart meets every point of a block on tx_data
sweep="+sweep=100,300"
runs=""
for phase in 0.1 0.5 0.97; do
  runs="$runs 6.4:$phase:3,50,600,$stops 7.2727:$phase:3,50,3600,$stops"
done

if [ -n "$UNIT_SIMULATOR" ]; then
  bench=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_tx_stop|g" -e "s|{seed}|$seed|g")
  cd "$build"
else
  echo "unit tx_stop: building in $build"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --top-module tb_tx_stop -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "FAIL: tx_stop does not build"
    exit 1
  }
  bench="$build/obj/Vtb_tx_stop +verilator+seed+$seed +verilator+rand+reset+2"
fi

# Run each period, and fail if any run does
result=0
for run in $runs; do
  period=${run%%:*}
  phase=${run#*:}
  phase=${phase%%:*}
  stops=${run##*:}
  echo "unit tx_stop: running with seed $seed at $period ns, tx_clk $phase cycle late, stops of $stops cycles, $sweep"
  # shellcheck disable=SC2086
  $bench +cases=$root/tests/cases +period_ns=$period +tx_phase=$phase +stops=$stops $sweep $PLUSARGS || result=1
done
# Steady traffic with the rising edges of both clocks together and 5 ps of
# jitter on each tx_clk edge, for 240,000 core cycles in each mode, where the
# watch of tx_clk must never take it as stalled
for period in 6.4 7.2727; do
  echo "unit tx_stop: running with seed $seed at $period ns, tx_clk in phase with 5 ps jitter, steady traffic for 2000 blocks"
  # shellcheck disable=SC2086
  $bench +cases=$root/tests/cases +period_ns=$period +tx_phase=0 +jitter_ps=5 +steady=2000 $PLUSARGS || result=1
done

if [ $result -ne 0 ]; then
  echo "FAIL: tx_stop: a run stopped with an error"
fi
exit $result
