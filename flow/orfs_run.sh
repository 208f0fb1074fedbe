#!/usr/bin/env bash
# Run a script in the flow's setting and fail unless its log shows the pass line

set -uo pipefail
log=$1
pass=$2
shift 2
tag=${pass%%:*}

rm -f "$log"
"$@" > /dev/null 2>&1
grep "^$tag:" "$log" 2> /dev/null
if ! grep -q "^$pass" "$log" 2> /dev/null; then
  echo "$tag: failed, see $log"
  exit 1
fi
