#!/usr/bin/env bash
# Slack, router violations, overflow and metal gaps of a level's stage, judged against signoff/pending
# Usage: check_stage.sh LEVEL ITEM FILE [PENDING]
#   placed          setup of the placed stage (LEVEL_placed_wns)
#   tree, tree-ff   setup and hold behind the clock tree at SS or FF (LEVEL_tree_wns, LEVEL_tree_hold, ..._ff)
#   routed, routed-ff
#                   setup and hold of the routed stage at SS or FF (LEVEL_routed_wns, LEVEL_routed_hold, ..._ff)
#   drc             router violations (LEVEL_route_drc), FILE the route stage's metrics JSON
#   overflow        global-route overflow (LEVEL_route_overflow)
#   space           gaps under 18 nm on M2 and M3 in the GDS (LEVEL_metal_space), FILE the
#                   summary of scripts/check_metal_space.py
# A miss passes only while its key is listed with a figure as first word,
# and only while it is no worse than that figure.
set -uo pipefail

level=${1:-}
item=${2:-}
input=${3:-}
pending=${4:-signoff/pending}

fail() {
  echo "FAIL ${level}_$item: $*"
  exit 2
}

# judge KEY VALUE UNIT BETTER: BETTER is "high" for slack and "low" for counts
judge() {
  local key=$1 value=$2 unit=$3 better=$4
  local met listed row
  if [ "$better" = high ]; then
    met=$(awk -v value="$value" 'BEGIN { print (value + 0 >= 0) ? 1 : 0 }')
  else
    met=$(awk -v value="$value" 'BEGIN { print (value + 0 == 0) ? 1 : 0 }')
  fi
  if [ "$met" = 1 ]; then
    echo "PASS $key: $value $unit"
    return 0
  fi
  row=$([ -f "$pending" ] && grep "^$key[[:space:]]" "$pending" | head -n 1)
  if [ -z "$row" ]; then
    echo "FAIL $key: $value $unit, not listed in $pending"
    return 1
  fi
  listed=$(echo "$row" | awk '{ print $2 }' | tr -d ',+')
  if ! [[ "$listed" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL $key: $value $unit, listed in $pending without a figure"
    return 1
  fi
  if awk -v value="$value" -v listed="$listed" -v better="$better" \
    'BEGIN { exit !((better == "high") ? (value + 0 >= listed + 0) : (value + 0 <= listed + 0)) }'; then
    echo "OPEN $key: $value $unit, listed in $pending at $listed"
    return 0
  fi
  echo "FAIL $key: $value $unit, worse than the $listed listed in $pending"
  return 1
}

# worst slack of one path type from a timing summary
slack_of() {
  awk -v type="$1" '$1 == "worst" && $2 == "slack" && $3 == type { print $4 }' "$input"
}

[ -n "$level" ] && [ -n "$input" ] || fail "usage: check_stage.sh LEVEL ITEM FILE [PENDING]"
[ -f "$input" ] || fail "no file $input"

case $item in
  placed)
    setup=$(slack_of max)
    [[ "$setup" =~ ^-?[0-9] ]] || fail "no 'worst slack max' line in $input"
    judge "${level}_placed_wns" "$setup" "ps of setup slack" high
    ;;
  tree | tree-ff | routed | routed-ff)
    stage=${item%-ff}
    suffix=$([ "$item" != "$stage" ] && echo _ff)
    setup=$(slack_of max)
    hold=$(slack_of min)
    [[ "$setup" =~ ^-?[0-9] ]] && [[ "$hold" =~ ^-?[0-9] ]] ||
      fail "no 'worst slack max' or 'worst slack min' line in $input"
    status=0
    judge "${level}_${stage}_wns$suffix" "$setup" "ps of setup slack" high || status=1
    judge "${level}_${stage}_hold$suffix" "$hold" "ps of hold slack" high || status=1
    exit $status
    ;;
  drc)
    count=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['detailedroute__route__drc_errors'])" "$input" 2>/dev/null)
    [[ "$count" =~ ^[0-9]+$ ]] || fail "no violation count in $input"
    judge "${level}_route_drc" "$count" "router violations" low
    ;;
  overflow)
    total=$(awk '$1 == "total_overflow" { print $2 }' "$input")
    [[ "$total" =~ ^[0-9]+$ ]] || fail "no total_overflow line in $input"
    judge "${level}_route_overflow" "$total" "tracks of global-route overflow" low
    ;;
  space)
    total=$(awk '$1 == "metal_space_total" { print $2 }' "$input")
    [[ "$total" =~ ^[0-9]+$ ]] || fail "no metal_space_total line in $input"
    judge "${level}_metal_space" "$total" "gaps under 18 nm on M2 and M3" low
    ;;
  *)
    fail "unknown item '$item'"
    ;;
esac
