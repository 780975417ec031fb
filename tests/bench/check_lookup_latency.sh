#!/bin/bash
# Uncontended lookup latency from a table bench log, against the 8-cycle limit

log=$1
limit=8

if [ -z "$log" ] || [ ! -s "$log" ]; then
  echo "FAIL lookup_latency no table bench log at '$log'"
  exit 1
fi

status=0

# figure
lines=$(grep -c '^FIGURE lookup_latency_cycles' "$log")
value=$(awk '/^FIGURE lookup_latency_cycles/ {print $3}' "$log")
if [ "$lines" != 1 ]; then
  echo "FAIL lookup_latency $lines figure lines in $log, expected one"
  status=1
elif ! [[ "$value" =~ ^[0-9]+$ ]]; then
  echo "FAIL lookup_latency cannot read the figure '$value' in $log"
  status=1
elif (( value > limit )); then
  echo "FAIL lookup_latency $value cycles, limit $limit"
  status=1
else
  echo "PASS lookup_latency $value cycles, limit $limit"
fi

# The figure counts only if the bench that measured it passed too.
if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
  echo "PASS table_bench $(grep -m1 '^verdicts' "$log")"
else
  echo "FAIL table_bench $(grep -m1 -E '^BENCH FAIL|^ERROR' "$log" || echo 'no BENCH PASS line')"
  status=1
fi

exit $status
