#!/bin/sh
# Build and run the delay buffer BIST testbench
#
# Usage: tests/unit/run_fec_bist.sh [P] [SEED]
#
# UNIT_BUILD moves the build folder, and UNIT_RTL takes the design sources
# from another folder, such as a copy with one change in it. UNIT_SIMULATOR
# runs another simulator in place of Verilator: {files}, {top} and {seed} in
# it stand for the file list, the bench and the seed.

set -e

p=${1:-2}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${UNIT_BUILD:-$root/build/unit/fec_bist}/p$p
mkdir -p "$build"

# Collect the FEC domain's sources
list=$build/files.f
echo "+define+FUNCTIONAL" > "$list"
for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
            $rtl/rtmr_pkg.sv $rtl/rtmr_gf_pkg.sv $rtl/rtmr_clock_gate.sv $rtl/rtmr_sram_2p.sv \
            $rtl/rtmr_mbist.sv $rtl/rtmr_syndrome.sv $rtl/rtmr_delay_buf.sv $rtl/rtmr_kes.sv \
            $rtl/rtmr_chien_forney.sv $rtl/rtmr_err_queue.sv $rtl/rtmr_reencode.sv \
            $rtl/rtmr_fec_lane.sv $rtl/rtmr_fec.sv $root/tests/unit/tb_fec_bist.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL: fec_bist: missing source $file"
    exit 1
  fi
  echo "$file" >> "$list"
done

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  echo "-GP=$p" >> "$list"
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_fec_bist|g" -e "s|{seed}|$seed|g")
  echo "unit fec_bist: running $command"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command
fi

# Compile and run
echo "unit fec_bist: building in $build, P = $p"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -GP=$p \
  --top-module tb_fec_bist -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: fec_bist does not build"
  exit 1
}
echo "unit fec_bist: running with seed $seed"
exec "$build/obj/Vtb_fec_bist" +verilator+seed+$seed +verilator+rand+reset+2
