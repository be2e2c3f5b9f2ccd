#!/bin/sh
# Run the FEC domain testbench
#
# Usage: tests/unit/run_fec.sh verilator|other [P] [SEED]
#
# other runs the simulator command in UNIT_SIMULATOR, in which {files}, {top}
# and {seed} stand for the file list, the bench and the seed. UNIT_BUILD moves
# the build folder.

set -e

simulator=${1:-verilator}
p=${2:-2}
seed=${3:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${UNIT_BUILD:-$root/build/fec/unit}/$simulator-p$p
mkdir -p "$build"

# Vectors from the reference script
echo "fec: vectors, seed $seed"
python3 "$root/tests/unit/fec_vectors.py" "$build/vectors" --seed "$seed" > "$build/vectors.log"
tail -1 "$build/vectors.log"

# Packages first, then the modules, found by name in rtl/
list=$build/files.f
cat > "$list" <<LIST
+define+FUNCTIONAL
+libext+.sv
-y $root/rtl
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
$root/rtl/rtmr_pkg.sv
$root/rtl/rtmr_gf_pkg.sv
$root/tests/unit/tb_fec.sv
LIST

case $simulator in
  verilator)
    echo "fec: building with Verilator, P = $p"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -GP=$p \
      --top-module tb_fec -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
      tail -40 "$build/build.log"
      echo "FAIL: tb_fec does not build"
      exit 1
    }
    echo "fec: running"
    "$build/obj/Vtb_fec" +vectors="$build/vectors" +verilator+seed+$seed +verilator+rand+reset+2 ;;
  other)
    if [ -z "$UNIT_SIMULATOR" ]; then
      echo "FAIL: fec: no simulator command in UNIT_SIMULATOR"
      exit 2
    fi
    echo "-GP=$p" >> "$list"
    command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_fec|g" -e "s|{seed}|$seed|g")
    echo "fec: running $command, P = $p"
    cd "$build"
    # shellcheck disable=SC2086
    $command +vectors="$build/vectors" ;;
  *)
    echo "unknown simulator: $simulator (verilator or other)" >&2
    exit 2 ;;
esac
