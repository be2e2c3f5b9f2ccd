#!/bin/sh
# Equivalence of a netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST FOLDER
# The make include sets RTL_FILES, DECODE_PARALLELISM, STDCELL_LIB, SRAM_LIB,
# SYNTH_STAGES and EQUIV_THREADS.

set -e

netlist=$1
tools=$(cd "$(dirname "$0")" && pwd -P)
if [ ! -f "$netlist" ]; then
  echo "FAIL: equiv: no netlist $netlist"
  exit 1
fi
if [ ! -d "$SYNTH_STAGES" ]; then
  echo "FAIL: equiv: no synthesis stages in $SYNTH_STAGES"
  exit 1
fi

# Work behind the build link, because eqcheck refuses a path through a
# symbolic link and inputs in its own folder
mkdir -p "$2/inputs"
folder=$(cd "$2" && pwd -P)
stages=$(cd "$SYNTH_STAGES" && pwd -P)
rm -f "$folder"/inputs/* "$folder/eqcheck.log" "$folder/report.json"

# Write the reference without the scan outputs, which the RTL ties low.
# The scan inputs stay on both sides and reach nothing while scan_en is 0
echo "equiv: reference from the RTL, P = $DECODE_PARALLELISM"
# shellcheck disable=SC2086
gatesyn ref --top rtmr -G P="$DECODE_PARALLELISM" \
  --lib "$STDCELL_LIB" --lib "$SRAM_LIB" --remove-port scan_out \
  --findings "$folder/findings.txt" --threads "$EQUIV_THREADS" \
  -o "$folder/inputs/rtmr_ref.v" $RTL_FILES > "$folder/ref.log" 2>&1 || {
  tail -20 "$folder/ref.log"
  echo "FAIL: equiv: no reference"
  exit 1
}

# Copy the netlist without the scan outputs
echo "equiv: netlist $netlist"
sed -e '/^ *scan_out,$/d' \
    -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
  "$netlist" > "$folder/inputs/rtmr_netlist.v"
if grep -q -e '^ *scan_out[,)]' -e '^ *output.* scan_out;' "$folder/inputs/rtmr_netlist.v"; then
  echo "FAIL: equiv: scan_out is still a port of the netlist copy"
  exit 1
fi

# Refuse registers that nothing reads while scan_en is 0, other than the
# spare flops of placement (u_regs/spare_g11_flop_0, for example). The copy
# is checked here because eqcheck lets unread registers through when
# registers are free, and its unread key only excuses them from a reset
echo "equiv: unread registers of the copy"
python3 "$tools/unread_registers.py" --held-low scan_en \
  --let-through '.*/spare_g[0-9]+_flop_[0-9]+' \
  --lib "$STDCELL_LIB" --lib "$SRAM_LIB" "$folder/inputs/rtmr_netlist.v" || {
  echo "FAIL: equiv: the netlist holds unread registers that are not spares"
  exit 1
}

# Fill in the job
sed -e "s|@STDCELL_LIB@|$STDCELL_LIB|" \
    -e "s|@SRAM_LIB@|$SRAM_LIB|" \
    -e "s|@HINTS@|$stages|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
  "$tools/equiv.yaml" > "$folder/job.yaml"

# Prove, and pass only on exit 0
echo "equiv: proving in $folder"
cd "$folder"
began=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - began ))
grep -e 'Found difference for' -e 'diagnosis:' -e 'Verdict:' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
if [ "$status" -ne 0 ]; then
  echo "FAIL: equiv: exit $status after $seconds s, see $folder/eqcheck.log"
  exit 1
fi
echo "PASS: equiv: netlist equal to the RTL in $seconds s"
