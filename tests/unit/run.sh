#!/bin/sh
# Build and run one unit testbench with Verilator
#
# Usage: tests/unit/run.sh UNIT [SEED]
#        tests/unit/run.sh --files UNIT   (print the file list for another simulator)
# UNIT_BUILD moves the build folder. UNIT_SIMULATOR runs another simulator in
# place of Verilator: {files}, {top} and {seed} in it stand for the file list,
# the bench and the seed.

set -e

if [ "$1" = "--files" ]; then
  list_only=1
  shift
fi

unit=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Collect the sources of each unit
case $unit in
  mbist)
    files="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
           rtl/rtmr_sram_2p.sv rtl/rtmr_mbist.sv tests/unit/tb_mbist.sv" ;;
  regs)
    files="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
           rtl/rtmr_pkg.sv rtl/rtmr_sync.sv rtl/rtmr_reset_sync.sv
           rtl/rtmr_clock_gate.sv rtl/rtmr_regs.sv rtl/rtmr_cfg_sink.sv
           rtl/rtmr_stat_snap.sv tests/unit/tb_regs.sv" ;;
  bc)
    files="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
           $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
           rtl/rtmr_sram_2p.sv rtl/rtmr_mbist.sv rtl/rtmr_sync.sv
           rtl/rtmr_clock_gate.sv rtl/rtmr_crc16.sv rtl/rtmr_bc.sv
           tests/unit/tb_bc.sv" ;;
  tap)
    files="rtl/rtmr_sync.sv rtl/rtmr_reset_sync.sv rtl/rtmr_tap.sv
           tests/unit/tb_tap.sv" ;;
  status_catch)
    files="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
           rtl/rtmr_pkg.sv tests/unit/sync_late_model.sv rtl/rtmr_reset_sync.sv
           rtl/rtmr_clock_gate.sv rtl/rtmr_regs.sv tests/unit/tb_status_catch.sv" ;;
  *)
    echo "unknown unit: $unit (mbist, regs, bc, tap or status_catch)" >&2
    exit 2 ;;
esac

build=${UNIT_BUILD:-$root/build/ctl/unit}/$unit
mkdir -p "$build"
list=$build/files.f
: > "$list"
echo "+define+FUNCTIONAL" >> "$list"
for file in $files; do
  case $file in
    /*) echo "$file" >> "$list" ;;
    *) echo "$root/$file" >> "$list" ;;
  esac
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_$unit|g" -e "s|{seed}|$seed|g")
  echo "unit $unit: running $command"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command +cases=$root/tests/cases
fi

# Compile and run
echo "unit $unit: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_$unit -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: $unit does not build"
  exit 1
}
echo "unit $unit: running with seed $seed"
"$build/obj/Vtb_$unit" +verilator+seed+$seed +verilator+rand+reset+2 +cases=$root/tests/cases
