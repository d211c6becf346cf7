#!/usr/bin/env bash
# Full build to GDS and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-14}
status_dir=build/signoff_all
rm -rf "$status_dir"
mkdir -p "$status_dir"

# Note the commit that the levels are built from
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD || commit="$commit with uncommitted changes"
echo "$commit" > "$status_dir/commit"

# Split the cores while the top builds beside the slice's checks
side_cores=4
main_cores=$((cores > side_cores + 2 ? cores - side_cores : 2))

# Run one step and write its verdict, so that steps can run side by side
step() {
  local name=$1
  shift
  local log=$status_dir/$name.log
  echo "signoff: $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo pass > "$status_dir/$name.status"
    echo "signoff: $name: PASS ($((SECONDS - start)) s)"
  else
    echo fail > "$status_dir/$name.status"
    echo "signoff: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log"
  fi
}

# Run one level's sign-off and print its verdict
signoff_level() {
  local config=$1
  shift
  signoff run "$config" --record "$@"
  local status=$?
  echo "signoff: $config: exit $status"
  return $status
}

# Flat timing of one mode and corner, of A0 or of B0 (a suffix _b0), in a
# subshell so that the stage environment stays out of the later steps
flat() (
  local mode=$1 corner=$2 revision=${3:-}
  eval "$(make -s -f flow/slice.mk env)"
  local libs_name=LIBS_${corner^^}
  local period=1250
  [ -n "$revision" ] && period=1200
  local hold_name=HOLD_LIBS_${corner^^}
  local fast_libs=""
  if [ -n "$revision" ]; then
    local slvt_name=SLVT_LIBS_${corner^^}
    fast_libs=${!slvt_name}
  fi
  CORE_PERIOD=$period FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_LIBS="${!libs_name} ${!hold_name} $fast_libs $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib" \
  FLAT_TOP_NETLIST=build/jasper_rop$revision/6_final.v FLAT_TOP_SPEF=build/jasper_rop$revision/6_final.spef \
  FLAT_SLICE_NETLIST=build/rop_slice$revision/6_final.v FLAT_SLICE_SPEF=build/rop_slice$revision/6_final.spef \
  FLAT_STITCHED_SPEF=build/signoff_all/stitched$revision.spef \
  FLAT_REPORT=build/signoff_all/flat_${mode}_${corner}$revision.txt \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
)

# Skew and insertion delay of one level at one corner
clock_report() (
  local level=$1 corner=$2
  eval "$(make -s -f flow/slice.mk env)"
  local libs_name=LIBS_${corner^^} hold_name=HOLD_LIBS_${corner^^}
  local libs="${!libs_name} ${!hold_name}"
  if [ "$level" = jasper_rop ]; then
    libs="$libs $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib build/rop_slice/views/rop_slice_$corner.lib"
  fi
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_LIBS="$libs" \
  CLOCK_NETLIST=build/$level/6_final.v CLOCK_SPEF=build/$level/6_final.spef \
  CLOCK_SDC=constraints/$level.func.sdc CLOCK_SLICE_LATENCY=build/rop_slice/views/rop_slice_$corner.latency \
  CLOCK_REPORT=build/signoff_all/clock_${level}_$corner.txt \
    sta -no_init -no_splash -exit scripts/clock_report.tcl
)

# The top's drop at the slices' supply, each slice's workload power, from its
# own sign-off, drawn along its supply straps (the top's 2.0% of the drop)
slice_supply_drop() (
  local revision=${1:-}
  local power
  power=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
    build/signoff/rop_slice$revision/report.json) || exit 1
  DROP_ODB=build/jasper_rop$revision/6_final.odb DROP_SLICE_MW=$power DROP_LIMIT_PCT=2.0 \
  DROP_REPORT=build/signoff_all/slice_supply_drop$revision.txt \
    openroad -exit -no_init scripts/slice_supply_drop.tcl
)

# Four-state reset simulation beside the slice build
step reset_xcheck tests/reset/run.sh &
step build_slice make final-slice views-slice THREADS=$((cores - 1))
wait

# Top build beside the slice's sign-off and scan
step build_top make synth-top final-top TOP_THREADS=$main_cores &
step signoff_slice signoff_level signoff/rop_slice.toml -j $side_cores
step scan_slice tests/scan/run.sh build/rop_slice/6_final.odb
for corner in ss ff; do
  step clock_slice_$corner clock_report rop_slice $corner
done
wait

# Top sign-off beside the B0 round and the project's own checks of the whole hierarchy
step signoff_top signoff_level signoff/jasper_rop.toml -j $main_cores &
step build_b0 make b0 THREADS=$side_cores &
step scan_top tests/scan/run.sh build/jasper_rop/6_final.odb
step stitch python3 scripts/stitch_spef.py --top build/jasper_rop/6_final.spef \
  --slice build/rop_slice/6_final.spef --out build/signoff_all/stitched.spef
for mode in func shift; do
  for corner in ss ff; do
    step flat_${mode}_${corner} flat $mode $corner
  done
done
for corner in ss ff; do
  step clock_top_$corner clock_report jasper_rop $corner
done
step slice_supply_drop slice_supply_drop
wait

# The A0 targets read both levels' sign-off reports
step targets openroad -python -exit scripts/targets.py

# Revision B0: the slice's sign-off and then the top's, whose power takes the
# slice's from its report, beside flat timing
( step signoff_slice_b0 signoff_level signoff/rop_slice_b0.toml -j $main_cores
  step signoff_top_b0 signoff_level signoff/jasper_rop_b0.toml -j $main_cores ) &
step stitch_b0 python3 scripts/stitch_spef.py --top build/jasper_rop_b0/6_final.spef \
  --slice build/rop_slice_b0/6_final.spef --out build/signoff_all/stitched_b0.spef
for corner in ss ff; do
  step flat_func_${corner}_b0 flat func $corner _b0
done
wait

# Hand-off views, with the parasitics that each sign-off extracted
step handoff make handoff THREADS=$main_cores RUN=${RUN:-unnamed}
step slice_supply_drop_b0 slice_supply_drop _b0
step targets_b0 openroad -python -exit scripts/targets.py --slice build/rop_slice_b0/6_final.odb \
  --top build/jasper_rop_b0/6_final.odb --slice-report build/signoff/rop_slice_b0/report.json \
  --top-report build/signoff/jasper_rop_b0/report.json \
  --a0-slice build/rop_slice/6_final.odb --a0-top build/jasper_rop/6_final.odb

# Summary of every step and level
for entry in rop_slice:slice jasper_rop:top rop_slice_b0:slice_b0 jasper_rop_b0:top_b0; do
  echo "signoff: ${entry%:*}: $(grep '^SIGNOFF' $status_dir/signoff_${entry#*:}.log 2>/dev/null | tail -1)"
done
passed=$(grep -l '^pass$' $status_dir/*.status | wc -l)
failures=$(grep -l '^fail$' $status_dir/*.status | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
failed=$(grep -l '^fail$' $status_dir/*.status | wc -l)
echo "signoff: $passed passed, $failed failed${failures:+: $failures}"
[ "$failed" -eq 0 ] && [ "$passed" -eq 27 ]
