#!/bin/sh
# Hand-off view header

# Usage: scripts/view_header.sh TEXT VIEW..
# The first line of each view becomes TEXT as a comment of its format. A
# banner line written by the router is replaced, any other first line is kept
# below the header, and a header already in place is left alone.

set -eu

text=$1
shift

for view in "$@"; do
  case $view in
    *.lib) header="/* $text */" ;;
    *) header="# $text" ;;
  esac

  awk -v header="$header" '
    NR == 1 {
      print header
      if ($0 ~ /^(#|\/\*) *generated-by:/ || $0 == header) next
    }
    { print }
  ' "$view" > "$view.tmp"
  mv "$view.tmp" "$view"
  echo "handoff: header of $view"
done
