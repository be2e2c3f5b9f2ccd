#!/bin/sh
# Judge a run of the stopped-clock bc reset test on release 2.0
#
# Usage: eco/expect_failure.sh STATUS LOG WHAT HANDSHAKE:CLOCK...
# The run must have failed (STATUS other than 0) and its log must hold the
# test's closing FAIL line of each handshake on each clock.

status=$1
log=$2
what=$3
shift 3

grep '^FAIL' "$log" | tail -12 | sed 's/^/   /'
missing=""
for item in "$@"; do
  handshake=${item%%:*}
  clock=${item##*:}
  grep -q -i "^FAIL: $clock $handshake, [0-9]* errors" "$log" || missing="$missing $item"
done

if [ "$status" -ne 0 ] && [ -n "$*" ] && [ -z "$missing" ]; then
  echo "$what fails the stopped-clock bc reset test in every handshake of both clocks, as it must"
  exit 0
fi
echo "FAIL: $what does not fail the stopped-clock bc reset test as it must (exit $status, not failed:${missing:- none})"
exit 1
