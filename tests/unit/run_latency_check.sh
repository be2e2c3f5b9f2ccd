#!/bin/sh
# Show the latency check stopping elaboration with FEC_DELAY one larger
#
# Usage: tests/unit/run_latency_check.sh [SEED]
#
# A copy of rtl/ is linted with Verilator as it stands, which must pass, and
# again with FEC_DELAY raised by one, which must stop on the check's own
# message. The seed is taken for a uniform command line and not used.
# UNIT_BUILD moves the build folder.

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=${UNIT_BUILD:-$root/build/latency_check/unit}/latency_check
message="worst forward latency 240 core cycles and a crossing delay, above 240"

# Lint one copy of the RTL with warnings as the unit builds take them
lint() {
  copy=$1
  list=$copy/files.f
  : > "$list"
  echo "+define+FUNCTIONAL" >> "$list"
  for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v; do
    echo "$file" >> "$list"
  done
  python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name)
' "$root/design.json" "$copy" >> "$list"
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --top-module rtmr -f "$list" > "$copy/lint.log" 2>&1
}

# Copy the RTL twice
rm -rf "$build"
mkdir -p "$build/as_is" "$build/longer"
cp -r "$root/rtl" "$build/as_is/rtl"
cp -r "$root/rtl" "$build/longer/rtl"

# Raise FEC_DELAY by one in the second copy
sed -i -e 's/^\(  localparam int FEC_DELAY = .*\);$/\1 + 1;/' "$build/longer/rtl/rtmr_pkg.sv"
if ! grep -q "^  localparam int FEC_DELAY = .* + 1;$" "$build/longer/rtl/rtmr_pkg.sv"; then
  echo "FAIL: latency_check: FEC_DELAY not found in rtl/rtmr_pkg.sv"
  exit 1
fi
grep "^  localparam int FEC_DELAY" "$build/longer/rtl/rtmr_pkg.sv"

echo "latency_check: linting rtl/ as it stands"
if ! lint "$build/as_is"; then
  tail -20 "$build/as_is/lint.log"
  echo "FAIL: latency_check: rtl/ as it stands does not elaborate"
  exit 1
fi
if grep -q "$message" "$build/as_is/lint.log"; then
  echo "FAIL: latency_check: the check fires on rtl/ as it stands"
  exit 1
fi

echo "latency_check: linting rtl/ with FEC_DELAY one larger"
if lint "$build/longer"; then
  echo "FAIL: latency_check: elaboration passed with FEC_DELAY one larger"
  exit 1
fi
if ! grep -q "$message" "$build/longer/lint.log"; then
  tail -20 "$build/longer/lint.log"
  echo "FAIL: latency_check: elaboration stopped for another reason"
  exit 1
fi
grep -m1 "$message" "$build/longer/lint.log"
grep -m1 "rtmr_latency_above_240" "$build/longer/lint.log" || true
echo "PASS: latency_check"
