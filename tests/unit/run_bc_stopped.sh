#!/bin/sh
# Stopped-clock bc reset testbench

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
build=${UNIT_BUILD:-$root/build/bc_stopped/unit}/bc_stopped_$mode
mkdir -p "$build"

# Take the RTL of design.json from RTL_ROOT, with the late synchronizer model
# in place of rtl/rtmr_sync.sv
if [ $mode = rtl ]; then
  design=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print("\n".join(name for name in files if name != "rtl/rtmr_sync.sv"))
' "$rtl_root/design.json")
  sources="$design $root/tests/unit/sync_late_model.sv"
else
  if [ ! -f "$NETLIST" ]; then
    echo "FAIL: bc_stopped: no netlist $NETLIST"
    exit 1
  fi
  netlist=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")
  echo "unit bc_stopped: finding probes in $netlist"
  python3 - "$netlist" "$build/bc_stopped_probes.svh" <<'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()

# Net on the Q pin of the register cell named after the RTL register. A
# register that resets to 1 is a reset flop that holds the complement, named
# with PP1 by synthesis, so its probe is inverted.
def register_output(name):
    pattern = r"\\" + re.escape(name) + r"(\$\S*)?\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        return None
    pin = re.search(r"\.Q\(\s*(\\\S+ |[\w$]+)\s*\)", match.group(2))
    if not pin:
        return None
    net = pin.group(1)
    probe = "dut." + net + (" " if net.startswith("\\") and not net.endswith(" ") else "")
    if match.group(1) and "PP1" in match.group(1):
        return "(~" + probe + ")"
    return probe

# Probe name, register and width (0 for a single bit)
probes = [
    ("POWER_STATE", "u_power_ctrl/state", 3),
    ("FEC_PATH", "u_power_ctrl/path_fec", 0),
    ("STATUS_TOGGLE", "u_regs/status_toggle", 0),
    ("STATUS_SEEN", "u_regs/status_seen", 0),
    ("CORE_TOGGLE", "u_regs/cfg_core_toggle", 0),
    ("CORE_ACK", "u_core_cfg/ack_toggle", 0),
    ("CORE_IN_FLIGHT", "u_regs/core_in_flight", 0),
    ("CORE_DATA", "u_core_cfg/data", 10),
    ("TX_TOGGLE", "u_regs/cfg_tx_toggle", 0),
    ("TX_ACK", "u_tx_cfg/ack_toggle", 0),
    ("TX_IN_FLIGHT", "u_regs/tx_in_flight", 0),
    ("TX_DATA", "u_tx_cfg/data", 6),
    ("SNAP_CORE_TOGGLE", "u_regs/snap_core_toggle", 0),
    ("SNAP_CORE_ACK", "u_core_stat/ack_toggle", 0),
    ("SNAP_TX_TOGGLE", "u_regs/snap_tx_toggle", 0),
    ("SNAP_TX_ACK", "u_tx_stat/ack_toggle", 0),
    ("CORE_COUNT", "u_core_stat/count", 32),
    ("CORE_SHOT", "u_core_stat/snapshot", 32),
    ("TX_COUNT", "u_tx_stat/count", 32),
    ("TX_SHOT", "u_tx_stat/snapshot", 32),
]
missing = []
with open(sys.argv[2], "w") as handle:
    for macro, register, width in probes:
        if width == 0:
            nets = [register_output(register)]
        else:
            nets = [register_output("%s[%d]" % (register, bit)) for bit in reversed(range(width))]
        if None in nets:
            missing.append(register)
            continue
        handle.write("`define %s %s\n" % (macro, nets[0] if width == 0 else "{" + ", ".join(nets) + "}"))
        print("unit bc_stopped: %s at %s%s" % (register, nets[-1].strip(), " and %d more" % (width - 1) if width > 1 else ""))
if missing:
    print("FAIL: bc_stopped: no register for %s in the netlist" % ", ".join(missing))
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
            $sources $root/tests/unit/tb_bc_stopped.sv; do
  case $file in
    /*) path=$file ;;
    *) path=$rtl_root/$file ;;
  esac
  if [ ! -f "$path" ]; then
    echo "FAIL: bc_stopped: missing source $path"
    exit 1
  fi
  echo "$path" >> "$list"
done

if [ -n "$list_only" ]; then
  echo "$list"
  exit 0
fi

# Run the whole sweep unless ROUNDS asks for fewer rounds
rounds=${ROUNDS:-0}
plusargs="+cases=$root/tests/cases +rounds=$rounds $PLUSARGS"

# Run the netlist in the four-state simulator, without late synchronizer
# cycles
if [ $mode = netlist ]; then
  if [ -z "$NETLIST_SIMULATOR" ]; then
    echo "FAIL: bc_stopped: NETLIST_SIMULATOR names no simulator"
    exit 1
  fi
  echo "unit bc_stopped: running $netlist with seed $seed"
  cd "$build"
  # shellcheck disable=SC2086
  exec $NETLIST_SIMULATOR -f "$list" --top tb_bc_stopped --seed "$seed" $plusargs
fi

# Draw late cycles in the synchronizers of the register file, or in those
# that LATE_SYNC names
plusargs="$plusargs +late_sync=${LATE_SYNC:-u_regs}"
echo "unit bc_stopped: RTL from $rtl_root"

# Run in another simulator
if [ -n "$UNIT_SIMULATOR" ]; then
  command=$(echo "$UNIT_SIMULATOR" | sed -e "s|{files}|$list|g" -e "s|{top}|tb_bc_stopped|g" -e "s|{seed}|$seed|g")
  echo "unit bc_stopped: running $command"
  cd "$build"
  # shellcheck disable=SC2086
  exec $command $plusargs
fi

# Compile with assertions on, and run
echo "unit bc_stopped: building in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_bc_stopped -f "$list" --Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL: bc_stopped does not build"
  exit 1
}
echo "unit bc_stopped: running with seed $seed"
# shellcheck disable=SC2086
exec "$build/obj/Vtb_bc_stopped" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs
