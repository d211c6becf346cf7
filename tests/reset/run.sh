#!/usr/bin/env bash
# Four-state reset simulation of jasper_rop in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/reset_xcheck
mkdir -p "$out"
rtl=${RTL_DIR:-rtl}

# Elaborate the SystemVerilog to plain Verilog, since Icarus lacks parts of it
echo "reset_xcheck: elaborating $rtl with Yosys"
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -lib tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
  read_slang --top jasper_rop --ignore-assertions $(ls "$rtl"/*.sv | tr '\n' ' ')
  hierarchy -top jasper_rop
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/jasper_rop_elaborated.v" || { echo "RESET XCHECK FAIL: elaboration"; exit 1; }

echo "reset_xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb tests/reset/reset_xcheck_tb.sv \
  tb/models/*.v "$out/jasper_rop_elaborated.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "RESET XCHECK FAIL: compile"; exit 1; }

echo "reset_xcheck: running"
vvp -n "$out/sim" | tee "$out/run.log"
grep -q "^RESET XCHECK PASS" "$out/run.log"
