#!/usr/bin/env bash
# Hand-off views of both revisions
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/handoff
threads=${THREADS:-4}

run=${RUN:-unnamed}
build_commit=${BUILD_COMMIT:-$(cat build/signoff_all/commit 2>/dev/null || true)}
if [ -z "$build_commit" ]; then
  echo "handoff: no build/signoff_all/commit, give the commit that built the levels as BUILD_COMMIT"
  exit 1
fi

# Check that both revisions are built and signed off
for level in rop_slice jasper_rop rop_slice_b0 jasper_rop_b0; do
  for suffix in odb gds v spef; do
    if [ ! -s build/$level/6_final.$suffix ]; then
      echo "handoff: build/$level/6_final.$suffix is missing, run make signoff or make b0"
      exit 1
    fi
  done
  for corner in SS TT FF; do
    if [ ! -s build/signoff/$level/parasitics/$corner.spef ]; then
      echo "handoff: build/signoff/$level/parasitics/$corner.spef is missing, run the level's sign-off"
      exit 1
    fi
  done
done
rm -rf "$out"
mkdir -p "$out"

# Write the top's abstract and timing views, one corner a session
top_views() {
  local revision=$1 folder=$2 slice_views=$3 period=$4
  local views=$folder/views
  mkdir -p "$views" "$folder/logs"
  eval "$(make -s --no-print-directory -f flow/top.mk env-top SLICE_VIEWS=$slice_views)"
  for corner in ss tt ff; do
    echo "handoff: timing view of jasper_rop $revision at $corner"
    CORE_PERIOD=$period BUILD_DIR=$folder VIEW_CORNER=$corner VIEW_SOURCE=6_final \
      VIEW_OUT=$views/jasper_rop_$corner.lib openroad -exit -no_init -threads "$threads" flow/timing_view.tcl \
      > "$folder/logs/timing_view_$corner.log" 2>&1
    cp "$views/jasper_rop_$corner.lib" "$out/jasper_rop_${revision}_$corner.lib"
  done
}

echo "handoff: abstract of jasper_rop"
eval "$(make -s --no-print-directory -f flow/top.mk env-top)"
BUILD_DIR=build/jasper_rop VIEW_DIR=build/jasper_rop/views openroad -exit -no_init -threads "$threads" \
  flow/abstract.tcl > build/jasper_rop/logs/abstract.log 2>&1
cp build/jasper_rop/views/jasper_rop.lef "$out/jasper_rop.lef"
top_views a0 build/jasper_rop build/rop_slice/views 1250
top_views b0 build/jasper_rop_b0 build/rop_slice_b0/views 1200

# Copy the databases, GDS, netlists and parasitics of both levels and revisions
for revision in a0 b0; do
  suffix=""
  [ "$revision" = b0 ] && suffix=_b0
  for level in rop_slice jasper_rop; do
    for kind in odb gds v; do
      cp "build/$level$suffix/6_final.$kind" "$out/${level}_$revision.$kind"
    done
    for corner in ss tt ff; do
      cp "build/signoff/$level$suffix/parasitics/${corner^^}.spef" "$out/${level}_${revision}_$corner.spef"
    done
  done
  for corner in ss tt ff; do
    cp "build/rop_slice$suffix/views/rop_slice_$corner.lib" "$out/rop_slice_${revision}_$corner.lib"
  done
done
cp build/rop_slice/views/rop_slice.lef "$out/rop_slice.lef"

# Constraints, pin order and the ECO scripts
cp constraints/*.sdc flow/pin_order.txt "$out/"
mkdir -p "$out/eco"
cp eco/* "$out/eco/"
# Trace every file to the commits, the run and each level's verdict
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD || commit="$commit with uncommitted changes"
{
  echo "levels built and signed off at commit $build_commit, run $run"
  echo "hand-off views written at commit $commit"
  for level in rop_slice jasper_rop rop_slice_b0 jasper_rop_b0; do
    python3 -c "import json, sys; report = json.load(open(sys.argv[1])); print(sys.argv[2], report['verdict'], 'signoff', report['version'])" \
      "build/signoff/$level/report.json" "$level"
  done
  (cd "$out" && find . -type f ! -name MANIFEST | sort | xargs sha256sum)
} > "$out/MANIFEST"
echo "handoff: $(find "$out" -type f | wc -l) files in $out, traced in $out/MANIFEST"
