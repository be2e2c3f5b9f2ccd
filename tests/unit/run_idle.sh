#!/bin/sh
# Build and run one fill-path unit testbench
#
# Usage: tests/unit/run_idle.sh UNIT [SEED]    UNIT is bypass_path, fec_clocks_p2 or fec_clocks_p4
#
# UNIT_BUILD moves the build folder, and UNIT_RTL takes the design sources
# from another folder, such as a copy with one change in it. UNIT_SIMULATOR
# runs another simulator in place of Verilator: {files}, {top} and {seed} in
# it stand for the file list, the bench and the seed.

set -e

unit=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Collect the sources of each bench
case $unit in
  bypass_path)
    top=tb_bypass_path
    parameter=
    files="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
           $rtl/rtmr_pkg.sv $rtl/rtmr_clock_gate.sv $rtl/rtmr_keystream.sv
           $rtl/rtmr_rx.sv $rtl/rtmr_bypass.sv $root/tests/unit/tb_bypass_path.sv" ;;
  fec_clocks_p2|fec_clocks_p4)
    top=tb_fec_clocks
    parameter=${unit#fec_clocks_p}
    files="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
           $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
           $rtl/rtmr_pkg.sv $rtl/rtmr_gf_pkg.sv $rtl/rtmr_clock_gate.sv $rtl/rtmr_sram_2p.sv
           $rtl/rtmr_mbist.sv $rtl/rtmr_syndrome.sv $rtl/rtmr_delay_buf.sv $rtl/rtmr_kes.sv
           $rtl/rtmr_chien_forney.sv $rtl/rtmr_err_queue.sv $rtl/rtmr_reencode.sv
           $rtl/rtmr_fec_lane.sv $rtl/rtmr_fec.sv $root/tests/unit/tb_fec_clocks.sv" ;;
  *)
    echo "unknown unit: $unit (bypass_path, fec_clocks_p2 or fec_clocks_p4)" >&2
    exit 2 ;;
esac

build=${UNIT_BUILD:-$root/build/unit/idle}/$unit
mkdir -p "$build"
list=$build/files.f
echo "+define+FUNCTIONAL" > "$list"
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $unit: missing source $file"
    exit 1
  fi
  echo "$file" >> "$list"
done

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  if [ -n "$parameter" ]; then
    echo "-GP=$parameter" >> "$list"
  fi
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|$top|g" -e "s|{seed}|$seed|g")
  echo "unit $unit: running $command"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command
fi

# Compile and run
echo "unit $unit: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD ${parameter:+-GP=$parameter} \
  --top-module $top -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: $unit does not build"
  exit 1
}
echo "unit $unit: running with seed $seed"
exec "$build/obj/V$top" +verilator+seed+$seed +verilator+rand+reset+2
