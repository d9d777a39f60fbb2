#!/usr/bin/env bash
# Equivalence job of one level: the RTL as gatesyn's reference against the
# netlist of a stage's database, proved by eqcheck.
# Environment (tools/equiv.mk): EQUIV_DIR, EQUIV_TOP, EQUIV_RTL,
# EQUIV_BLACKBOXES, EQUIV_DB, EQUIV_STAGES, EQUIV_CLOCKS, EQUIV_LIBS,
# EQUIV_BUDGET_S, EQUIV_THREADS, EQUIV_PNR_RUN
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

fail() {
  echo "equiv: $*" >&2
  exit 1
}

for input in $EQUIV_RTL $EQUIV_LIBS "$EQUIV_DB"; do
  [ -f "$input" ] || fail "missing input $input"
done
[ -f "$EQUIV_STAGES/hints.lec" ] || fail "no stages of synthesis in $EQUIV_STAGES"

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference
lib_options=()
for lib in $EQUIV_LIBS; do lib_options+=(--lib "$lib"); done
box_options=()
for box in $EQUIV_BLACKBOXES; do box_options+=(--blackbox "$box"); done
"$gatesyn" ref --top "$EQUIV_TOP" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  -o in/ref.v --findings in/ref.found $EQUIV_RTL >ref.log 2>&1 || fail "gatesyn ref failed, see $work/ref.log"
if grep -q '^stop' in/ref.found; then
  fail "gatesyn ref stopped: $(grep '^stop' in/ref.found | head -n 1)"
fi

# x in the reference: any value may pass there (gatesyn help ref)
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.found; then
  golden_x=dont_care
  echo "equiv: the reference holds x ($(grep -Ec '^(x|undriven|full_case|parallel_case) ' in/ref.found) findings in $work/in/ref.found), golden_x: dont_care"
fi

# netlist without scan outputs, and the stages as hints
EQUIV_NETLIST=in/net.v $EQUIV_PNR_RUN "$tools/equiv_netlist.tcl" >netlist.log 2>&1 ||
  fail "netlist not written, see $work/netlist.log"
cp -r "$EQUIV_STAGES" in/stages

# The stages name the black boxes without defining them, and eqcheck leaves
# out a ladder whose stages it cannot read.
if [ -n "$EQUIV_BLACKBOXES" ]; then
  for stage in in/stages/*.v; do
    cat in/ref.v.boxes >>"$stage"
  done
  if ls in/stages/*.v.gz >/dev/null 2>&1; then
    fail "packed stages in $EQUIV_STAGES, which take no box definitions"
  fi
fi

# job
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done)
control_rule=on
[ "$(wc -w <<<"$EQUIV_CLOCKS")" -gt 1 ] && control_rule=off
sed -e "s|@TOP@|$EQUIV_TOP|" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
  -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONTROL_RULE@|$control_rule|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$EQUIV_THREADS|" \
  "$tools/equiv_job.tmpl" >job.yaml
if grep -q @ job.yaml; then fail "job.yaml keeps a placeholder"; fi

# proof; only exit 0 passes
start=$(date +%s)
set +e
"$eqcheck" --config job.yaml >eqcheck.log 2>&1
status=$?
set -e
seconds=$(($(date +%s) - start))
verdict=$(grep -o 'Verdict: .*' eqcheck.log | tail -n 1 | cut -c1-160)
printf '%s\t%s\t%s\t%s\t%s\n' "$EQUIV_TOP" "$(basename "$EQUIV_DB")" "$status" "$seconds" "${verdict:-no verdict}" >result.tsv
echo "equiv: $EQUIV_TOP $(basename "$EQUIV_DB"): exit $status after $seconds s, ${verdict:-no verdict}"
if [ "$status" -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log; then
  echo "equiv: FAIL, see $work/eqcheck.log" >&2
  exit 1
fi
echo "equiv: PASS"
