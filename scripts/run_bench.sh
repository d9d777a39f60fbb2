#!/usr/bin/env bash
# Runs every bench run of a design description with a built bench binary.
# Usage: run_bench.sh DESIGN_JSON BINARY LOG_DIR
set -uo pipefail

design=$1
binary=$2
logs=$3
[ -x "$binary" ] || { echo "run_bench: no bench binary $binary" >&2; exit 1; }
mkdir -p "$logs"

mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
[ "${#runs[@]}" -gt 0 ] || { echo "run_bench: no runs in $design" >&2; exit 1; }

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  timeout 120 "$binary" $run +period_ns=0.7407 >"$logs/$name.log" 2>&1
  last=$(grep -v "^- " "$logs/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$logs/$name.log"; then
    echo "PASS $run"
    passed=$((passed + 1))
  else
    echo "FAIL $run: $last"
    failed=$((failed + 1))
  fi
done
grep -h "^FIGURE" "$logs"/*.log | sort -u
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
