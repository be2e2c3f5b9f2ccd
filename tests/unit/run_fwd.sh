#!/bin/sh
# Build and run one forward-path unit testbench with Verilator
#
# Usage: tests/unit/run_fwd.sh UNIT [SEED]       UNIT is rx, power_ctrl, txbuf or txbuf_pointer
#        tests/unit/run_fwd.sh --files UNIT      print the file list for another simulator
#
# txbuf_pointer runs the txbuf bench with a forced jump of the Gray write
# pointer and passes only if the crossing assertion stops it.
# Extra plusargs for the testbench go in PLUSARGS, and UNIT_BUILD moves the
# build folder. UNIT_SIMULATOR runs another simulator in place of Verilator:
# {files}, {top} and {seed} in it stand for the file list, the bench and the
# seed.

set -e

if [ "$1" = "--files" ]; then
  list_only=1
  shift
fi

unit=$1
seed=${2:-1}
if [ "$unit" = "txbuf_pointer" ]; then
  unit=txbuf
  expect_pointer_error=1
  PLUSARGS="$PLUSARGS +break_gray"
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Collect the sources of each unit
case $unit in
  rx)
    files="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
           rtl/rtmr_pkg.sv rtl/rtmr_clock_gate.sv rtl/rtmr_keystream.sv
           rtl/rtmr_rx.sv tests/unit/tb_rx.sv" ;;
  power_ctrl)
    files="rtl/rtmr_pkg.sv rtl/rtmr_sync.sv rtl/rtmr_power_ctrl.sv
           tests/unit/tb_power_ctrl.sv" ;;
  txbuf)
    files="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
           $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
           rtl/rtmr_pkg.sv rtl/rtmr_sync.sv rtl/rtmr_clock_gate.sv
           rtl/rtmr_sram_2p.sv rtl/rtmr_mbist.sv rtl/rtmr_keystream.sv
           rtl/rtmr_bypass.sv rtl/rtmr_txbuf.sv rtl/rtmr_tx.sv
           tests/unit/tb_txbuf.sv" ;;
  *)
    echo "unknown unit: $unit (rx, power_ctrl, txbuf or txbuf_pointer)" >&2
    exit 2 ;;
esac

build=${UNIT_BUILD:-$root/build/fwd/unit}/$unit
mkdir -p "$build"
list=$build/files.f
: > "$list"
echo "+define+FUNCTIONAL" >> "$list"
for file in $files; do
  case $file in
    /*) path=$file ;;
    *) path=$root/$file ;;
  esac
  if [ ! -f "$path" ]; then
    echo "FAIL: $unit: missing source $path"
    exit 1
  fi
  echo "$path" >> "$list"
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

# Compile with assertions on, or take another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  bench=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_$unit|g" -e "s|{seed}|$seed|g")
  echo "unit $unit: running $bench"
  cd "$build"
else
  echo "unit $unit: building in $build"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --top-module tb_$unit -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "FAIL: $unit does not build"
    exit 1
  }
  bench="$build/obj/Vtb_$unit +verilator+seed+$seed +verilator+rand+reset+2"
  echo "unit $unit: running with seed $seed"
fi
if [ -z "$expect_pointer_error" ]; then
  # shellcheck disable=SC2086
  exec $bench $PLUSARGS
fi

# The bench must stop on the assertion, and only there
# shellcheck disable=SC2086
$bench $PLUSARGS > "$build/pointer.log" 2>&1 && {
  tail -5 "$build/pointer.log"
  echo "FAIL: txbuf_pointer: the forced pointer jump was not caught"
  exit 1
}
if grep -q "Gray write pointer changed" "$build/pointer.log"; then
  grep -m1 "Gray write pointer changed" "$build/pointer.log"
  echo "PASS: txbuf_pointer"
else
  tail -5 "$build/pointer.log"
  echo "FAIL: txbuf_pointer: the bench failed for another reason"
  exit 1
fi
