#!/usr/bin/env bash
# Scan shift simulation of a level's netlist in Verilator
# Usage: scan_shift.sh LEVEL NETLIST RECORD [BLOCK_NETLIST BLOCK_RECORD]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
key="scan_shift_$level"
out=${SCAN_SHIFT_DIR:-$root/build/checks/scan_shift/$level}
threads=${SCAN_SHIFT_THREADS:-4}

fail() {
  echo "FAIL $key: $*"
  exit 2
}

[ $# -eq 3 ] || [ $# -eq 5 ] || fail "usage: scan_shift.sh LEVEL NETLIST RECORD [BLOCK_NETLIST BLOCK_RECORD]"
netlist=$(realpath -e "$2") || fail "no netlist $2"
record=$3
[ "$record" = none ] || record=$(realpath -e "$record") || fail "no chain record $3"
blocks=()
if [ $# -eq 5 ]; then
  block_netlist=$(realpath -e "$4") || fail "no block netlist $4"
  block_record=$(realpath -e "$5") || fail "no block chain record $5"
  blocks=("$block_netlist" "$block_record")
fi
command -v verilator >/dev/null || fail "verilator is not installed"

mkdir -p "$out"
rm -rf "$out/obj" "$out/scan_setup.svh"

# ports and chains
tclsh "$root/scripts/scan_shift_setup.tcl" "$level" "$netlist" "$record" "$out/scan_setup.svh" "${blocks[@]}" \
  >"$out/setup.log" 2>&1 || fail "$(tail -n 1 "$out/setup.log")"
cat "$out/setup.log"

# build
netlists=("$netlist")
[ ${#blocks[@]} -eq 2 ] && netlists+=("${blocks[0]}")
timeout "${SCAN_SHIFT_BUILD_S:-5400}" verilator --binary --timing -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_shift_tb +define+SCAN_LEVEL="$level" -I"$out" --Mdir "$out/obj" -o scan_shift \
  "$root/tb/kit_cell_models.sv" "$root/tb/kit_ram_model.sv" "${netlists[@]}" \
  "$root/scripts/scan_shift_tb.sv" >"$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the build timed out, see $out/build.log"
if [ $status -ne 0 ]; then
  missing=$(grep -oE "Cannot find file containing module: '[^']+'" "$out/build.log" | sort -u | head -n 5 | tr '\n' ' ')
  fail "the build failed (exit $status)${missing:+, no model for $missing}, see $out/build.log"
fi

# shift
timeout "${SCAN_SHIFT_RUN_S:-1800}" "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 >"$out/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)  ' "$out/run.log" | grep -v '^PASS' | head -n 40
[ $status -eq 124 ] && fail "the shift timed out, see $out/run.log"
[ $status -eq 0 ] || fail "the simulation ended with exit $status, see $out/run.log"
closing=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
[ -n "$closing" ] || fail "no closing line in $out/run.log"
read -r passed failed < <(sed -E 's/^scan_shift: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/' <<<"$closing")
chains=$(grep -oE '^localparam int CHAINS = [0-9]+' "$out/scan_setup.svh" | grep -oE '[0-9]+$')
longest=$(grep -E '^PASS  ' "$out/run.log" | grep -oE '[0-9]+ flops' | sort -n | tail -n 1)
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$chains" ]; then
  echo "FAIL $key: $failed of $chains chains failed, see $out/run.log"
  exit 1
fi
echo "PASS $key: $passed chains shift as recorded, longest ${longest:-none}"
