#!/bin/bash
# ============================================================================
# route_unreached.sh: pins that the router found without an access point
# ============================================================================

# Usage: flow/route_unreached.sh LOG
# Prints each pin that a DRT-1231 line of the router's LOG names, once, as
# the router writes it (instance/pin). Exits non-zero when LOG is missing,
# has no such line, or has one that does not read as expected.
set -uo pipefail

if [ $# -ne 1 ] || [ ! -r "$1" ]; then
  echo "route_unreached: log '${1:-}' not readable" >&2
  exit 2
fi
lines=$(grep -F 'DRT-1231' "$1")
if [ -z "$lines" ]; then
  exit 1
fi
pattern='^\[ERROR DRT-1231\] Pin ([^ ]+/[^ /]+) does not have access point$'
pins=()
while IFS= read -r line; do
  case "$line" in
    'Error: '*' DRT-1231') continue ;;  # the script's own stop, after the router's line
  esac
  if [[ $line =~ $pattern ]]; then
    pins+=("${BASH_REMATCH[1]}")
  else
    echo "route_unreached: unread line: $line" >&2
    exit 3
  fi
done <<< "$lines"
if [ ${#pins[@]} -eq 0 ]; then
  exit 1
fi
printf '%s\n' "${pins[@]}" | sort -u
