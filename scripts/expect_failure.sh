#!/usr/bin/env bash
set -u
log=$1
shift
patterns=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns+=("$1")
  shift
done
shift
mkdir -p "$(dirname "$log")"

if "$@" > "$log" 2>&1; then
  echo "FAIL $log: the bad input passed"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $log: failed, but with no line matching '$pattern'"
    tail -n 5 "$log" | sed 's/^/    /'
    exit 1
  fi
done
echo "PASS $(basename "$log" .log): the bad input fails"
