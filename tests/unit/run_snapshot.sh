#!/bin/sh
# Build and run the counter snapshot testbench on the whole block
#
# Usage: tests/unit/run_snapshot.sh [SEED]
#        tests/unit/run_snapshot.sh --files   (print the file list for another simulator)
#
# The RTL of design.json is used as it stands, except that
# tests/unit/sync_late_model.sv replaces rtl/rtmr_sync.sv and every
# synchronizer draws late cycles. PLUSARGS adds plusargs for the testbench,
# UNIT_BUILD moves the build folder and UNIT_SIMULATOR runs another simulator
# in place of Verilator ({files}, {top} and {seed} in it stand for the file
# list, the bench and the seed).

set -e

if [ "$1" = "--files" ]; then
  list_only=1
  shift
fi

seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${UNIT_BUILD:-$root/build/snapshot/unit}/snapshot
mkdir -p "$build"

# Take the design's files from design.json, without the synchronizer
rtl=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print("\n".join(name for name in files if name != "rtl/rtmr_sync.sv"))
' "$root/design.json")

list=$build/files.f
: > "$list"
echo "+define+FUNCTIONAL" >> "$list"
for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
            $rtl tests/unit/sync_late_model.sv tests/unit/tb_snapshot.sv; do
  case $file in
    /*) path=$file ;;
    *) path=$root/$file ;;
  esac
  if [ ! -f "$path" ]; then
    echo "FAIL: snapshot: missing source $path"
    exit 1
  fi
  echo "$path" >> "$list"
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

plusargs="+cases=$root/tests/cases $PLUSARGS"

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_snapshot|g" -e "s|{seed}|$seed|g")
  echo "unit snapshot: running $command"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command $plusargs
fi

# Compile with assertions on, and run
echo "unit snapshot: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_snapshot -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: snapshot does not build"
  exit 1
}
echo "unit snapshot: running with seed $seed"
# shellcheck disable=SC2086
exec "$build/obj/Vtb_snapshot" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs
