#!/usr/bin/env bash
# Builds the run-time ASAP7 platform under build/kit/asap7
set -euo pipefail

script=$(readlink -f "$0")
root=$(cd "$(dirname "$script")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
source_dir=$flow_home/platforms/asap7
kit_dir=$root/build/kit/asap7
withdrawn=fakeram_256x128

fail() {
  echo "setup_kit: $*" >&2
  exit 1
}

# sources the flow reads
required=(
  config.mk
  setRC.tcl
  rcx_patterns.rules
  lef/asap7_tech_1x_201209.lef
  lef/asap7sc7p5t_28_R_1x_220121a.lef
  lef/asap7sc7p5t_28_L_1x_220121a.lef
  lef/asap7sc7p5t_28_SL_1x_220121a.lef
  lef/fakeram_256x64.lef
  lib/NLDM/fakeram_256x64.lib
  verilog/fakeram_256x64.v
  verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  openRoad/make_tracks.tcl
  KLayout/asap7.lyt
  KLayout/asap7.lyp
)
[ -d "$source_dir" ] || fail "no platform at $source_dir"
for file in "${required[@]}"; do
  [ -f "$source_dir/$file" ] || fail "missing $source_dir/$file"
done
for vt in R L SL; do
  for corner in SS FF TT; do
    ls "$source_dir"/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib* >/dev/null 2>&1 ||
      fail "no ${vt}VT $corner Liberty in $source_dir/lib/NLDM"
  done
done

# stamp from the sources and this script
stamp=$( (cd "$source_dir" && find . -type f -print0 | sort -z | xargs -0 sha256sum; sha256sum "$script") | sha256sum | cut -d' ' -f1)
if [ -f "$kit_dir/.stamp" ] && [ "$(cat "$kit_dir/.stamp")" = "$stamp" ]; then
  echo "setup_kit: $kit_dir is up to date"
  exit 0
fi

# fresh copy
rm -rf "$kit_dir"
mkdir -p "$(dirname "$kit_dir")"
cp -r "$source_dir" "$kit_dir.tmp"
chmod -R u+w "$kit_dir.tmp"

# The banks use fakeram_256x64 only, because the 256x128 macro was withdrawn.
# Every view of it goes, so that nothing can pick it up by a wildcard.
find "$kit_dir.tmp" -name "*${withdrawn}*" -print -delete
if grep -rl --exclude-dir=gds "$withdrawn" "$kit_dir.tmp" >/dev/null; then
  for file in $(grep -rl --exclude-dir=gds "$withdrawn" "$kit_dir.tmp"); do
    sed -i "/$withdrawn/d" "$file"
    echo "setup_kit: dropped $withdrawn from ${file#$kit_dir.tmp/}"
  done
fi
if find "$kit_dir.tmp" -name "*${withdrawn}*" | grep -q .; then
  fail "views of $withdrawn are still present"
fi

# M8 and M9 for the top's grid
# The platform gives these layers no resistance, which stops the drop
# analysis. They get the extraction rules' resistance and M7's capacitance.
cat >>"$kit_dir.tmp/setRC.tcl" <<'EOF'

# upper metals
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
EOF

mv "$kit_dir.tmp" "$kit_dir"
echo "$stamp" >"$kit_dir/.stamp"
echo "setup_kit: built $kit_dir"
