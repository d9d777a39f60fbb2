#!/usr/bin/env bash
# Runs a flow stage unless the content of its inputs is unchanged.
# Usage: stage.sh DIR 'SETTINGS' COMMAND INPUTS...
# DIR/stamp holds the SHA-256 of the inputs, their names and SETTINGS. A
# later stage lists the stamp of the one before among its inputs, so a change
# anywhere upstream reaches every stage after it.
set -euo pipefail

dir=$1
settings=$2
command=$3
shift 3

for input in "$@"; do
  [ -f "$input" ] || { echo "stage: missing input $input" >&2; exit 1; }
done

stamp=$( {
  printf '%s\n' "$settings"
  for input in "$@"; do
    printf '%s  %s\n' "$(sha256sum <"$input" | cut -d' ' -f1)" "$input"
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$dir/stamp" ] && [ "$(cat "$dir/stamp")" = "$stamp" ]; then
  echo "stage: $dir is up to date"
  exit 0
fi

rm -rf "$dir"
mkdir -p "$dir"
printf '%s\n' "$@" >"$dir/inputs.txt"
echo "stage: running $dir"
if ! bash -c "$command"; then
  echo "stage: $dir failed, see its logs" >&2
  exit 1
fi
echo "$stamp" >"$dir/stamp"
