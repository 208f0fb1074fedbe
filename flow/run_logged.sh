#!/usr/bin/env bash
# Run a command with its output in a log

set -o pipefail
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
tail -n 5 "$log"
exit $status
