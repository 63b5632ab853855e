#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

expect_failure() {
  ! "$@"
}

levels="ldq_bank ldq_pred ldq_top"

# function checks on the RTL, beside the layout
( for level in $levels; do
    step "bench-$level" make --no-print-directory "bench-$level"
  done
  step mutants-ldq_top signoff run signoff/ldq_top.toml -j 4 --out build/ci/mutants --only mutants
  echo "$passed $failed" > build/ci/bench.count ) > build/ci/bench.out 2>&1 &
bench_job=$!

# synthesis and layout at full size
for level in $levels; do
  step "synth-$level" make --no-print-directory "synth-$level"
done
for level in ldq_bank ldq_pred; do
  step "place-$level" make --no-print-directory "pnr-$level"
  step "views-$level" make --no-print-directory "views-$level"
done
step place-ldq_top make --no-print-directory pnr-ldq_top
step route-ldq_top make --no-print-directory route-ldq_top
step placed-slack python3 scripts/check_placed.py build/ldq_bank/reports/place.summary build/ldq_pred/reports/place.summary build/ldq_top/reports/place.summary
step placed-slack-negative expect_failure python3 scripts/check_placed.py --pending /dev/null tests/cases/place_negative.summary

# constraints on the placed databases, then equivalence of the last netlists
for level in $levels; do
  step "early-$level" make --no-print-directory "early-$level"
done
for level in $levels; do
  step "equiv-$level" make --no-print-directory "equiv-$level"
done

wait "$bench_job"
cat build/ci/bench.out
read -r bench_passed bench_failed < build/ci/bench.count
passed=$((passed + bench_passed))
failed=$((failed + bench_failed))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
