#!/usr/bin/env bash
# Full build to GDS and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-8}
passed=0
failed=0
failures=()
mkdir -p build/signoff_all

# Run one step and count its verdict
step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  echo "signoff: $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log"
  fi
}

# Run one level's sign-off and print its verdict
signoff_level() {
  local config=$1
  shift
  signoff run "$config" -j "$cores" --record "$@"
  local status=$?
  echo "signoff: $config: exit $status"
  return $status
}

# Flat timing of one mode and corner
flat() {
  local mode=$1 corner=$2
  eval "$(make -s -f flow/slice.mk env)"
  local libs_name=LIBS_${corner^^}
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="${!libs_name} $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib" \
  FLAT_TOP_NETLIST=build/jasper_rop/6_final.v FLAT_TOP_SPEF=build/jasper_rop/6_final.spef \
  FLAT_SLICE_NETLIST=build/rop_slice/6_final.v FLAT_SLICE_SPEF=build/rop_slice/6_final.spef \
  FLAT_REPORT=build/signoff_all/flat_${mode}_${corner}.txt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
}

# Build every level to GDS
step build_slice make final-slice views-slice THREADS=$cores
step build_top make synth-top final-top TOP_THREADS=$cores

# Sign-off of each level, recorded
step signoff_slice signoff_level signoff/rop_slice.toml
step signoff_top signoff_level signoff/jasper_rop.toml

# The project's own checks
step reset_xcheck tests/reset/run.sh
step scan_slice tests/scan/run.sh build/rop_slice/6_final.odb
step scan_top tests/scan/run.sh build/jasper_rop/6_final.odb
for mode in func shift; do
  for corner in ss ff; do
    step flat_${mode}_${corner} flat $mode $corner
  done
done
step targets openroad -python -exit scripts/targets.py

for entry in rop_slice:slice jasper_rop:top; do
  echo "signoff: ${entry%:*}: $(grep '^SIGNOFF' build/signoff_all/signoff_${entry#*:}.log 2>/dev/null | tail -1)"
done
echo "signoff: $passed passed, $failed failed${failures:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
