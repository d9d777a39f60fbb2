#!/usr/bin/env bash
# Fails on negative setup slack of a placed level unless signoff/pending lists it.
# Usage: check_placed_timing.sh LEVEL TIMING_SUMMARY [PENDING]
set -uo pipefail

level=$1
summary=$2
pending=${3:-signoff/pending}
key="${level}_placed_wns"

[ -f "$summary" ] || { echo "FAIL $key: no timing summary $summary"; exit 2; }
wns=$(awk '$1 == "worst" && $2 == "slack" && $3 == "max" { print $4 }' "$summary")
[ -n "$wns" ] || { echo "FAIL $key: no 'worst slack max' line in $summary"; exit 2; }

if awk -v value="$wns" 'BEGIN { exit !(value + 0 >= 0) }'; then
  echo "PASS $key: worst setup slack $wns ps"
  exit 0
fi
if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
  echo "OPEN $key: worst setup slack $wns ps, listed in $pending"
  exit 0
fi
echo "FAIL $key: worst setup slack $wns ps, not listed in $pending"
exit 1
