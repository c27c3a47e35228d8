#!/usr/bin/env bash
# The last layout stage that a level's routing reached: groute where detailed routing was left out, else route
set -euo pipefail
result="$1/route.result.txt"
[ -f "$result" ] || { echo "last_stage: no $result" >&2; exit 1; }
if grep -q '^detailed route not run$' "$result"; then echo groute; else echo route; fi
