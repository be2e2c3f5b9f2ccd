#!/bin/sh
# Build and run the fill-gap testbench
#
# Usage: tests/unit/run_fill_gap.sh [SEED]
#        NETLIST=path/rtmr.v tests/unit/run_fill_gap.sh [SEED]
#        tests/unit/run_fill_gap.sh --files   (print the file list for another simulator)
#
# On RTL the files of design.json are taken from RTL_ROOT (this tree if it is
# not set). PERIOD sets the core_clk and tx_clk period in ns (6.4), PLUSARGS
# adds plusargs, UNIT_BUILD moves the build folder and UNIT_SIMULATOR runs
# another simulator in place of Verilator ({files}, {top} and {seed} in it
# stand for the file list, the bench and the seed).
#
# With NETLIST set, the bench runs on that flat netlist with the kit's cell
# and SRAM models in the four-state simulator whose command NETLIST_SIMULATOR
# gives (without timing checks). The FEC clock is probed at the output of the
# root gate, the FEC input flags, the FEC reset and the clamp enable at their
# registers, found by name.

set -e

if [ "$1" = "--files" ]; then
  list_only=1
  shift
fi

seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$(cd "${RTL_ROOT:-$root}" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
if [ -n "$NETLIST" ]; then
  mode=netlist
else
  mode=rtl
fi
build=${UNIT_BUILD:-$root/build/fill_gap/unit}/fill_gap_$mode
mkdir -p "$build"

# Collect the sources: the RTL of design.json, or the netlist with the probe
# names found in it
if [ $mode = rtl ]; then
  sources=$(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))
' "$rtl_root/design.json")
else
  if [ ! -f "$NETLIST" ]; then
    echo "FAIL: fill_gap: no netlist $NETLIST"
    exit 1
  fi
  netlist=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")
  echo "unit fill_gap: finding probes in $netlist"
  python3 - "$netlist" "$build/fill_gap_probes.svh" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()

# Net on a pin of the cell named after the RTL register or instance
def pin_net(name, pin):
    pattern = r"\\" + re.escape(name) + r"(\$\S*)?\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        return None
    found = re.search(r"\." + pin + r"\(\s*(\\\S+ |[\w$]+)\s*\)", match.group(2))
    if not found:
        return None
    net = found.group(1)
    return "dut." + net + (" " if net.startswith("\\") and not net.endswith(" ") else "")

probes = [
    ("FEC_CLOCK", "u_fec_root_gate/u_cell", "GCLK"),
    ("FEC_VALID", "u_rx/fec_valid", "Q"),
    ("FEC_FIRST", "u_rx/fec_first", "Q"),
    ("FEC_RELEASE", "u_power_ctrl/fec_reset_release", "Q"),
    ("FEC_PASS", "u_power_ctrl/fec_pass", "Q"),
]
missing = []
with open(sys.argv[2], "w") as handle:
    for macro, name, pin in probes:
        net = pin_net(name, pin)
        if net is None:
            missing.append(name)
            continue
        handle.write("`define %s %s\n" % (macro, net))
        print("unit fill_gap: %s %s at %s" % (name, pin, net.strip()))
if missing:
    print("FAIL: fill_gap: no cell for %s in the netlist" % ", ".join(missing))
    sys.exit(1)
EOF
  sources=$netlist
fi

list=$build/files.f
: > "$list"
echo "+define+FUNCTIONAL" >> "$list"
if [ $mode = netlist ]; then
  echo "+define+NETLIST" >> "$list"
  echo "+incdir+$build" >> "$list"
fi
for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
            $sources $root/tests/unit/tb_fill_gap.sv; do
  case $file in
    /*) path=$file ;;
    *) path=$rtl_root/$file ;;
  esac
  if [ ! -f "$path" ]; then
    echo "FAIL: fill_gap: missing source $path"
    exit 1
  fi
  echo "$path" >> "$list"
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

plusargs="+cases=$root/tests/cases +period_ns=${PERIOD:-6.4} $PLUSARGS"

# Run the netlist in the four-state simulator
if [ $mode = netlist ]; then
  if [ -z "$NETLIST_SIMULATOR" ]; then
    echo "FAIL: fill_gap: NETLIST_SIMULATOR names no simulator"
    exit 1
  fi
  echo "unit fill_gap: running $netlist with seed $seed"
  cd "$build"
  # shellcheck disable=SC2086
  exec $NETLIST_SIMULATOR -f "$list" --top tb_fill_gap --seed "$seed" $plusargs
fi

echo "unit fill_gap: RTL from $rtl_root"

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_fill_gap|g" -e "s|{seed}|$seed|g")
  echo "unit fill_gap: running $command"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command $plusargs
fi

# Compile with assertions on, and run
echo "unit fill_gap: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_fill_gap -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: fill_gap does not build"
  exit 1
}
echo "unit fill_gap: running with seed $seed"
# shellcheck disable=SC2086
exec "$build/obj/Vtb_fill_gap" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs
