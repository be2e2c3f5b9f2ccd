#!/bin/sh
# Build and run the transmit-buffer BIST testbench on the whole block
#
# Usage: tests/unit/run_txbuf_bist.sh [SEED]
#        tests/unit/run_txbuf_bist.sh --files   (print the file list for another simulator)
#
# The RTL of design.json is used as it stands. CORE_PERIOD sets the period of
# core_clk and tx_clk in ns (6.4), UNIT_BUILD moves the build folder and
# UNIT_SIMULATOR runs another simulator in place of Verilator ({files}, {top}
# and {seed} in it stand for the file list, the bench and the seed).

set -e

if [ "$1" = "--files" ]; then
  list_only=1
  shift
fi

seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${UNIT_BUILD:-$root/build/txbuf_bist/unit}/txbuf_bist
mkdir -p "$build"

# Take the design's files from design.json
rtl=$(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))
' "$root/design.json")

list=$build/files.f
: > "$list"
echo "+define+FUNCTIONAL" >> "$list"
period=${CORE_PERIOD:-6.4}
echo "+define+CORE_PERIOD_NS=$period" >> "$list"
for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
            $rtl tests/unit/tb_txbuf_bist.sv; do
  case $file in
    /*) path=$file ;;
    *) path=$root/$file ;;
  esac
  if [ ! -f "$path" ]; then
    echo "FAIL: txbuf_bist: missing source $path"
    exit 1
  fi
  echo "$path" >> "$list"
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_txbuf_bist|g" -e "s|{seed}|$seed|g")
  echo "unit txbuf_bist: running $command at $period ns"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command
fi

# Compile with assertions on, and run
echo "unit txbuf_bist: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_txbuf_bist -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: txbuf_bist does not build"
  exit 1
}
echo "unit txbuf_bist: running at $period ns with seed $seed"
exec "$build/obj/Vtb_txbuf_bist" +verilator+seed+$seed +verilator+rand+reset+2
