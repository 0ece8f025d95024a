#!/bin/bash
set -euo pipefail

output=$1
log=$2
settings=$3
shift 3
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

hash=$( { echo "$settings"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1 )
if [ -e "$output" ] && [ -e "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
    echo "$output: inputs unchanged, skipped"
    exit 0
fi

rm -f "$output" "$output.hash"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
if [ ! -e "$output" ]; then
    echo "$output was not written" >&2
    exit 1
fi
echo "$(basename "$output"): $(( $(date +%s) - start )) s" | tee -a "$log"
echo "$hash" > "$output.hash"
