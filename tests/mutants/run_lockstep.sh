#!/bin/sh
# Register file and core receiver beside a mutant of theirs
#
# Usage: tests/mutants/run_lockstep.sh NAME [PLUSARGS]
# MUTANT_BUILD moves the build folder (build/mutants).

set -e

name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MUTANT_BUILD:-$root/build/mutants}/lockstep_$name
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
unit="rtl/rtmr_pkg.sv rtl/rtmr_sync.sv rtl/rtmr_reset_sync.sv rtl/rtmr_clock_gate.sv
      rtl/rtmr_regs.sv rtl/rtmr_cfg_sink.sv"

# Make the changed copy, every module renamed
python3 "$root/tests/mutants/mutants.py" copy "$name" --folder "$build/copy" \
  --suffix _changed --unit "$root/tests/mutants/regs_core_cfg.sv"

# List the RTL, the copy and the bench
list=$build/files.f
echo "+define+FUNCTIONAL" > "$list"
echo "$cells/sg13g2_udp.v" >> "$list"
echo "$cells/sg13g2_stdcell.v" >> "$list"
for file in $unit; do
  echo "$root/$file" >> "$list"
  echo "$build/copy/$file" >> "$list"
done
echo "$root/tests/mutants/regs_core_cfg.sv" >> "$list"
echo "$build/copy/rtl/regs_core_cfg.sv" >> "$list"
echo "$root/tests/mutants/tb_regs_lockstep.sv" >> "$list"

# Compile and run
echo "lockstep $name: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_regs_lockstep -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: lockstep $name does not build"
  exit 1
}
echo "lockstep $name: running $*"
exec "$build/obj/Vtb_regs_lockstep" "$@"
