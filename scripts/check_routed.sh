#!/usr/bin/env bash
# Router violations, routed slack and global-route overflow of a level, unless signoff/pending lists them
# Usage: check_routed.sh LEVEL drc ROUTE_METRICS_JSON [PENDING]
#        check_routed.sh LEVEL slack TIMING_SUMMARY [PENDING]
#        check_routed.sh LEVEL overflow GRT_OVERFLOW [PENDING]
set -uo pipefail

level=${1:-}
item=${2:-}
input=${3:-}
pending=${4:-signoff/pending}

fail() {
  echo "FAIL ${level}_$item: $*"
  exit 2
}

# a miss passes only while its key is listed
judge() {
  local key=$1 figure=$2 ok=$3
  if [ "$ok" = 1 ]; then
    echo "PASS $key: $figure"
    return 0
  fi
  if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    echo "OPEN $key: $figure, listed in $pending"
    return 0
  fi
  echo "FAIL $key: $figure, not listed in $pending"
  return 1
}

[ -n "$level" ] && [ -n "$input" ] || fail "usage: check_routed.sh LEVEL drc|slack|overflow FILE [PENDING]"
[ -f "$input" ] || fail "no file $input"

case $item in
  drc)
    count=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['detailedroute__route__drc_errors'])" "$input" 2>/dev/null)
    [[ "$count" =~ ^[0-9]+$ ]] || fail "no violation count in $input"
    judge "${level}_route_drc" "$count router violations" "$([ "$count" -eq 0 ] && echo 1 || echo 0)"
    ;;
  slack)
    setup=$(awk '$1 == "worst" && $2 == "slack" && $3 == "max" { print $4 }' "$input")
    hold=$(awk '$1 == "worst" && $2 == "slack" && $3 == "min" { print $4 }' "$input")
    [ -n "$setup" ] && [ -n "$hold" ] || fail "no 'worst slack max' or 'worst slack min' line in $input"
    status=0
    judge "${level}_routed_wns" "worst setup slack $setup ps" \
      "$(awk -v value="$setup" 'BEGIN { print (value + 0 >= 0) ? 1 : 0 }')" || status=1
    judge "${level}_routed_hold" "worst hold slack $hold ps" \
      "$(awk -v value="$hold" 'BEGIN { print (value + 0 >= 0) ? 1 : 0 }')" || status=1
    exit $status
    ;;
  overflow)
    total=$(awk '$1 == "total_overflow" { print $2 }' "$input")
    [[ "$total" =~ ^[0-9]+$ ]] || fail "no total_overflow line in $input"
    judge "${level}_route_overflow" "$total tracks of global-route overflow" "$([ "$total" -eq 0 ] && echo 1 || echo 0)"
    ;;
  *)
    fail "unknown item '$item'"
    ;;
esac
