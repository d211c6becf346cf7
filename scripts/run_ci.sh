#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cores=${CI_CORES:-8}
status_dir=build/ci
rm -f "$status_dir"/*.status
mkdir -p "$status_dir"

# Three lanes: the top's function and mutants, which set the run's length,
# on every core but two; the slice placement and the checks on it on two
# threads; the short checks on one. The short lane is one thread over the
# count for its first six minutes or so, and its thread then serves the
# slice lane.
place_threads=2
function_jobs=$((cores > place_threads + 1 ? cores - place_threads : 1))

# Run one step and write its verdict, so that lanes can run side by side
step() {
  local name=$1
  shift
  local log=$status_dir/$name.log
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo pass > "$status_dir/$name.status"
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    echo fail > "$status_dir/$name.status"
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
}

# Pass a sign-off run only on an acceptable verdict
signoff_step() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

step lock signoff lock

step function_top signoff_step signoff/jasper_rop.toml --only lock,design,bench,mutants,coverage -j "$function_jobs" \
  --out build/ci/jasper_rop &

# Slice placement and the checks on it. By the time the placement is done the
# short lane has ended, so the early sign-off takes the two threads and the
# floorplan check, the views and early_top take the short lane's one;
# early_top needs the slice abstract from views_slice and the top netlist
(
  step place_slice make place-slice THREADS=$place_threads
  step early_slice signoff_step signoff/rop_slice.toml --early build/rop_slice/3_place.odb -j "$place_threads" \
    --out build/ci/rop_slice_early &
  step floorplan_slice make check-slice THREADS=1
  step views_slice make views-place-slice THREADS=1
  while [ ! -e "$status_dir/synth_top.status" ]; do
    sleep 5
  done
  step early_top signoff_step signoff/jasper_rop.toml --early build/jasper_rop/synth/1_synth.v -j 1 \
    --out build/ci/jasper_rop_early
  wait
) &

# Short checks
(
  step function_slice signoff_step signoff/rop_slice.toml --only lock,design,bench,coverage -j 1 --out build/ci/rop_slice
  step reset_xcheck tests/reset/run.sh
  step synth_top make synth-top THREADS=1
) &
wait

# Count the verdicts of every step
expected=10
passed=$(grep -l '^pass$' "$status_dir"/*.status 2> /dev/null | wc -l)
failures=$(grep -l '^fail$' "$status_dir"/*.status 2> /dev/null | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
failed=$(grep -l '^fail$' "$status_dir"/*.status 2> /dev/null | wc -l)
echo "ci: failed steps: ${failures:-none}"
echo "$passed passed, $failed failed, of $expected steps"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
