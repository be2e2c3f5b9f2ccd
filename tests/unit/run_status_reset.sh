#!/bin/sh
# Build and run the STATUS core reset testbench
#
# Usage: tests/unit/run_status_reset.sh [SEED]
#        NETLIST=path/rtmr.v tests/unit/run_status_reset.sh [SEED]
#        tests/unit/run_status_reset.sh --files   (print the file list for another simulator)
#
# On RTL the files of design.json are taken from RTL_ROOT (this tree if it
# is not set), with tests/unit/sync_late_model.sv in place of
# rtl/rtmr_sync.sv, so that every synchronizer of the register file draws
# late cycles. ROUNDS sets the number of rounds (300), CORE_PERIOD the
# period of core_clk and tx_clk in ns (7.2727), PLUSARGS adds
# plusargs, UNIT_BUILD moves the build folder and UNIT_SIMULATOR runs another
# simulator in place of Verilator ({files}, {top} and {seed} in it stand for
# the file list, the bench and the seed).
#
# With NETLIST set, the bench runs on that flat netlist with the kit's cell
# and SRAM models in the four-state simulator whose command NETLIST_SIMULATOR
# gives (without timing checks), for 40 rounds unless ROUNDS says otherwise. The
# power state and FEC path are probed at the outputs of their registers,
# found by name in the netlist. No synchronizer draws late cycles there, so
# a netlist run sees only the timing of real two-flop synchronizers.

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
build=${UNIT_BUILD:-$root/build/status_reset/unit}/status_reset_$mode
mkdir -p "$build"

# Collect the sources: the RTL of design.json without the synchronizer, or
# the netlist with the probe names found in it
if [ $mode = rtl ]; then
  design=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print("\n".join(name for name in files if name != "rtl/rtmr_sync.sv"))
' "$rtl_root/design.json")
  sources="$design $root/tests/unit/sync_late_model.sv"
  rounds=${ROUNDS:-300}
else
  if [ ! -f "$NETLIST" ]; then
    echo "FAIL: status_reset: no netlist $NETLIST"
    exit 1
  fi
  netlist=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")
  echo "unit status_reset: finding probes in $netlist"
  python3 - "$netlist" "$build/status_reset_probes.svh" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()

# Net on the Q pin of the register cell named after the RTL register
def register_output(name):
    pattern = r"\\" + re.escape(name) + r"(\$\S*)?\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        return None
    pin = re.search(r"\.Q\(\s*(\\\S+ |[\w$]+)\s*\)", match.group(2))
    if not pin:
        return None
    net = pin.group(1)
    return "dut." + net + (" " if net.startswith("\\") and not net.endswith(" ") else "")

state = [register_output("u_power_ctrl/state[%d]" % bit) for bit in range(3)]
path = register_output("u_power_ctrl/path_fec")
toggle = register_output("u_regs/status_toggle")
seen = register_output("u_regs/status_seen")
if None in state or path is None:
    print("FAIL: status_reset: no power state or FEC path register in the netlist")
    sys.exit(1)
with open(sys.argv[2], "w") as probes:
    probes.write("`define POWER_STATE {%s, %s, %s}\n" % (state[2], state[1], state[0]))
    probes.write("`define FEC_PATH %s\n" % path)
    if toggle and seen:
        probes.write("`define STATUS_TOGGLE %s\n" % toggle)
        probes.write("`define STATUS_SEEN %s\n" % seen)
for name, net in [("power_state", ", ".join(state)), ("fec_path", path), ("status_toggle", toggle), ("status_seen", seen)]:
    print("unit status_reset: %s at %s" % (name, net))
EOF
  sources=$netlist
  rounds=${ROUNDS:-40}
fi

list=$build/files.f
: > "$list"
echo "+define+FUNCTIONAL" >> "$list"
period=${CORE_PERIOD:-7.2727}
echo "+define+CORE_PERIOD_NS=$period" >> "$list"
if [ $mode = netlist ]; then
  echo "+define+NETLIST" >> "$list"
  echo "+incdir+$build" >> "$list"
fi
for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
            $sources $root/tests/unit/tb_status_reset.sv; do
  case $file in
    /*) path=$file ;;
    *) path=$rtl_root/$file ;;
  esac
  if [ ! -f "$path" ]; then
    echo "FAIL: status_reset: missing source $path"
    exit 1
  fi
  echo "$path" >> "$list"
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

plusargs="+cases=$root/tests/cases +rounds=$rounds $PLUSARGS"

# Run the netlist in the four-state simulator
if [ $mode = netlist ]; then
  if [ -z "$NETLIST_SIMULATOR" ]; then
    echo "FAIL: status_reset: NETLIST_SIMULATOR names no simulator"
    exit 1
  fi
  simulator=$NETLIST_SIMULATOR
  echo "unit status_reset: running $netlist at $period ns with seed $seed, $rounds rounds"
  cd "$build"
  # shellcheck disable=SC2086
  exec $simulator -f "$list" --top tb_status_reset --seed "$seed" $plusargs
fi

plusargs="$plusargs +late_sync=u_regs"
echo "unit status_reset: RTL from $rtl_root"

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_status_reset|g" -e "s|{seed}|$seed|g")
  echo "unit status_reset: running $command"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command $plusargs
fi

# Compile with assertions on, and run
echo "unit status_reset: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_status_reset -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: status_reset does not build"
  exit 1
}
echo "unit status_reset: running at $period ns with seed $seed, $rounds rounds"
# shellcheck disable=SC2086
exec "$build/obj/Vtb_status_reset" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs
