#!/usr/bin/env bash
# Stage run on a change of its inputs' content

# Usage: flow/stamp.sh STAMP INPUT.. -- COMMAND..
# STAMP keeps a hash of the inputs and the command, and a later stage lists it among its inputs.

set -euo pipefail

stamp=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stage=$(basename "$stamp")
hash=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
echo "$stage: running"
"$@"
echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
