#!/usr/bin/env bash
# Scan shift simulation of a placed or routed netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

usage() {
  echo "usage: tests/scan/run.sh [DATABASE.odb] [--netlist NETLIST.v] [--chains 'IN:OUT[:CLOCK] ...'] [--margin BITS]"
  echo "The database defaults to \$SCAN_DATABASE or build/rop_slice/3_place.odb."
}

database=${SCAN_DATABASE:-build/rop_slice/3_place.odb}
netlist=
chains=()
margin=64
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
    --chains) [ $# -ge 2 ] || fail "--chains needs a list"; read -r -a chains <<< "$2"; shift 2 ;;
    --margin) [ $# -ge 2 ] || fail "--margin needs a number"; margin=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; fail "unknown option $1" ;;
    *) database=$1; shift ;;
  esac
done

# Check the tools and inputs
for tool in python3 iverilog vvp timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -n "${FLOW_HOME:-}${PLATFORM_DIR:-}" ] || fail "neither FLOW_HOME nor PLATFORM_DIR is set"
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
[ -d "$kit" ] || fail "no kit cell models in $kit"
models=(tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model $model"
done
start=$SECONDS

# Write the netlist of the database, or take the one given
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  out=build/scan/$(basename "$netlist" .v)
  mkdir -p "$out"
else
  [ -f "$database" ] || fail "no database $database"
  command -v openroad > /dev/null || fail "no openroad on PATH"
  out=build/scan/$(basename "$(dirname "$database")")
  mkdir -p "$out"
  netlist=$out/$(basename "$database" .odb).v
  rm -f "$netlist"
  echo "scan: writing the netlist of $database"
  SCAN_DATABASE=$database SCAN_NETLIST=$netlist openroad -exit -no_init -no_splash -threads 3 \
    tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 || { tail -5 "$out/netlist.log"; fail "write_verilog on $database"; }
  [ -s "$netlist" ] || fail "openroad wrote no netlist for $database"
fi
rm -f "$out/cells.v" "$out/design.v" "$out/scan_design.vh" "$out/chains.txt" "$out/sim" "$out/run.log"
echo "scan: netlist $netlist, results in $out"

# Trace the chains and collect the cell models
prepare=(python3 tests/scan/prepare.py "$netlist" --out "$out" --kit "$kit" --models "${models[@]}" --margin "$margin")
[ ${#chains[@]} -eq 0 ] || prepare+=(--chains "${chains[@]}")
"${prepare[@]}" 2>&1 | tee "$out/prepare.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
echo "scan: traced in $((SECONDS - start)) s"

# Compile the bench with the gate netlist
echo "scan: compiling with Icarus"
iverilog -g2012 -o "$out/sim" -I "$out" -s scan_shift_tb tests/scan/scan_shift_tb.v "$out/cells.v" \
  "${models[@]}" "$out/design.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "Icarus compile of $netlist"; }
echo "scan: compiled in $((SECONDS - start)) s"

# Shift every chain at once
echo "scan: shifting"
timeout "${SCAN_TIMEOUT:-5400}" stdbuf -oL vvp -n "$out/sim" 2>&1 | tee "$out/run.log" | grep --line-buffered -v "^SCAN SHIFT "
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation timed out after ${SCAN_TIMEOUT:-5400} s"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
verdict=$(grep "^SCAN SHIFT " "$out/run.log" | tail -1)
echo "scan: finished in $((SECONDS - start)) s"
[ -n "$verdict" ] || fail "the simulation gave no verdict"
echo "$verdict"
[ "$verdict" = "SCAN SHIFT PASS" ]
