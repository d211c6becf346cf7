#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cores=${CI_CORES:-8}
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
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

mkdir -p build/ci

step lock signoff lock
step function_top signoff_step signoff/jasper_rop.toml --only lock,design,bench,mutants,coverage -j "$cores" --out build/ci/jasper_rop
step function_slice signoff_step signoff/rop_slice.toml --only lock,design,bench,coverage -j "$cores" --out build/ci/rop_slice
step reset_xcheck tests/reset/run.sh
step place_slice make place-slice
step floorplan_slice make check-slice
step early_slice signoff_step signoff/rop_slice.toml --early build/rop_slice/3_place.odb -j "$cores" --out build/ci/rop_slice_early
step views_slice make views-place-slice
step synth_top make synth-top
step early_top signoff_step signoff/jasper_rop.toml --early build/jasper_rop/synth/1_synth.v -j "$cores" --out build/ci/jasper_rop_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
