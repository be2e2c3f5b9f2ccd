#!/bin/sh
# Equivalence of a unit with and without a mutant made by hand
#
# Usage: tools/mutant_equiv.sh NAME FOLDER
# The make include sets STDCELL_LIB, TECH_LEF and EQUIV_THREADS. The unit,
# its clocks and resets and the verdict expected come from
# tests/mutants/mutants.py.

set -e

name=$1
root=$(cd "$(dirname "$0")/.." && pwd -P)
tools=$root/tools

# Work behind the build link, because eqcheck refuses a path through a
# symbolic link and inputs in its own folder
mkdir -p "$2"
folder=$(cd "$2" && pwd -P)
rm -rf "$folder/inputs" "$folder/copy"
mkdir -p "$folder/inputs"

# Make the changed copy and read its unit
unit=$(python3 "$root/tests/mutants/mutants.py" proof "$name" --folder "$folder/copy")
eval "$unit"
echo "mutant_equiv $name: unit $unit_top, clocks $unit_clocks, verdict expected: $unit_expect"

# Reference of the RTL
# shellcheck disable=SC2086
gatesyn ref --top "$unit_top" --lib "$STDCELL_LIB" --findings "$folder/findings.txt" \
  -o "$folder/inputs/reference.v" $unit_files > "$folder/reference.log" 2>&1 || {
  tail -20 "$folder/reference.log"
  echo "FAIL: mutant_equiv $name: no reference"
  exit 1
}

# Netlists of the RTL and of the mutant
for candidate in rtl mutant; do
  if [ $candidate = rtl ]; then files=$unit_files; else files=$unit_changed_files; fi
  # shellcheck disable=SC2086
  gatesyn --top "$unit_top" --lib "$STDCELL_LIB" --lef "$TECH_LEF" --threads "$EQUIV_THREADS" \
    --same-polarity -o "$folder/inputs/$candidate.v" $files > "$folder/synth_$candidate.log" 2>&1 || {
    tail -20 "$folder/synth_$candidate.log"
    echo "FAIL: mutant_equiv $name: no netlist of the $candidate"
    exit 1
  }
done

# Fill in the jobs
clocks=$(echo "$unit_clocks" | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')
resets=$(echo "$unit_resets" | sed -e 's/\([^ ][^ ]*\)/\1: 0/g' -e 's/ \([a-z]\)/, \1/g')
constants=$(echo "$unit_constants" | sed -e 's/\([^ ][^ ]*\)/\1: 0/g' -e 's/ \([a-z]\)/, \1/g')
for candidate in rtl mutant; do
  sed -e "s|@CANDIDATE@|$candidate|g" \
      -e "s|@TOP@|$unit_top|g" \
      -e "s|@STDCELL_LIB@|$STDCELL_LIB|" \
      -e "s|@CLOCKS@|$clocks|" \
      -e "s|@RESETS@|$resets|" \
      -e "s|@CONSTANTS@|$constants|" \
      -e "s|@THREADS@|$EQUIV_THREADS|" \
    "$tools/mutant_equiv.yaml" > "$folder/job_$candidate.yaml"
done

# Prove the RTL's own netlist first, which must pass, then the mutant's
cd "$folder"
for candidate in rtl mutant; do
  status=0
  eqcheck --config "job_$candidate.yaml" > "$candidate.out" 2>&1 || status=$?
  grep -e 'Found difference for' -e 'diagnosis:' -e 'Verdict:' "$candidate.out" \
    | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' -e "s/^/mutant_equiv $name: $candidate: /" || true
  case $status in
    0) verdict=equivalent ;;
    1) verdict=different ;;
    *) echo "FAIL: mutant_equiv $name: $candidate: no answer (exit $status), see $folder/$candidate.log"
       exit 1 ;;
  esac
  if [ $candidate = rtl ] && [ $verdict != equivalent ]; then
    echo "FAIL: mutant_equiv $name: the RTL's own netlist differs from its reference"
    exit 1
  fi
done
if [ "$verdict" != "$unit_expect" ]; then
  echo "FAIL: mutant_equiv $name: the mutant is $verdict, expected $unit_expect"
  exit 1
fi
if [ "$verdict" = equivalent ]; then
  echo "PASS: mutant_equiv $name: $unit_top with the mutant equals the RTL from reset on"
else
  echo "PASS: mutant_equiv $name: $unit_top with the mutant differs from the RTL, as expected"
fi
