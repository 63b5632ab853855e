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

# the metal-only fix's RTL, a patched copy that the bench and the fix's synthesis read
step metal-rtl make --no-print-directory metal-rtl

# function checks on the RTL, beside the layout
( for level in $levels; do
    step "bench-$level" make --no-print-directory "bench-$level"
  done
  step mutants-ldq_top signoff run signoff/ldq_top.toml -j 4 --out build/ci/mutants --only mutants
  step bench-ldq_pred_metal signoff run signoff/ldq_pred_metal.toml -j 4 --out build/ci/bench_metal --only lock,design,bench
  step checks-handshake make --no-print-directory checks-handshake
  step checks-negative-handshake make --no-print-directory checks-negative-handshake
  echo "$passed $failed" > build/ci/bench.count ) > build/ci/bench.out 2>&1 &
bench_job=$!

# synthesis and layout at full size, the partitions side by side, then the top on their views
for level in $levels; do
  step "synth-$level" make --no-print-directory "synth-$level"
done
( step route-ldq_bank make --no-print-directory pnr-ldq_bank PNR_THREADS=4
  step views-ldq_bank make --no-print-directory views-ldq_bank PNR_THREADS=4
  echo "$passed $failed" > build/ci/bank.count ) > build/ci/bank.out 2>&1 &
bank_job=$!
step route-ldq_pred make --no-print-directory pnr-ldq_pred PNR_THREADS=4
step views-ldq_pred make --no-print-directory views-ldq_pred PNR_THREADS=4
# the metal-only fix on the routed predictor: edits, routing with the other nets held, splice and check
step metal-ldq_pred make --no-print-directory metal-ldq_pred PNR_THREADS=4
wait "$bank_job"
cat build/ci/bank.out
read -r bank_passed bank_failed < build/ci/bank.count
passed=$((passed + bank_passed))
failed=$((failed + bank_failed))
# the top on the partitions' views, through detailed routing and the GDS merge
step route-ldq_top make --no-print-directory pnr-ldq_top

# routed results and the floorplan, each check also seen to fail on a bad input
step routed python3 scripts/check_routed.py build/ldq_bank build/ldq_pred build/ldq_top
step routed-negative expect_failure python3 scripts/check_routed.py --pending /dev/null tests/cases/routed_bad/ldq_bank
step routed-unconstrained-negative expect_failure python3 scripts/check_routed.py --pending /dev/null tests/cases/routed_unconstrained/ldq_top
step floorplan make --no-print-directory checks-floorplan
step checks-negative make --no-print-directory checks-negative
step metal-negative make --no-print-directory metal-negative

# constraints on the placed databases, then equivalence of the routed netlists
for level in $levels; do
  step "early-$level" make --no-print-directory "early-$level"
done
for level in $levels; do
  step "equiv-$level" make --no-print-directory "equiv-$level"
done
step equiv-metal make --no-print-directory equiv-metal

wait "$bench_job"
cat build/ci/bench.out
read -r bench_passed bench_failed < build/ci/bench.count
passed=$((passed + bench_passed))
failed=$((failed + bench_failed))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
