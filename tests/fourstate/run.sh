#!/bin/bash
# Four-state simulation of gmm_top in Icarus Verilog: fails when a control output is X or Z
# from a few cycles after the reset release to the end.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/fourstate}
files=${RTL_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
mkdir -p "$out"

# KIT MEMORIES
# Icarus and Yosys cannot parse the specify blocks of the fakeram models, and the models OR a
# write into the old word, so a copy without both goes to the build folder.
for macro in fakeram_256x128 fakeram7_2048x39; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$out/$macro.v"
  grep -q "<= wd_in;" "$out/$macro.v" || { echo "FOURSTATE FAIL: $macro model not as expected"; exit 1; }
done

# PLAIN VERILOG
# Icarus cannot elaborate every SystemVerilog expression of the RTL, so Yosys writes the design
# out first, with the cells and memories left as instances.
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib tests/fourstate/ICGx1_ASAP7_75t_L.v tests/fourstate/DFFASRHQNx1_ASAP7_75t_L.v
  read_verilog -lib $out/fakeram_256x128.v $out/fakeram7_2048x39.v
  read_slang $files --top gmm_top
  hierarchy -top gmm_top
  proc
  opt_clean
  write_verilog -noattr $out/gmm_top.v"

# SIMULATION
iverilog -g2012 -gno-assertions -o "$out/fourstate.vvp" -s gmm_fourstate_tb \
  tests/fourstate/gmm_fourstate_tb.sv tests/fourstate/ICGx1_ASAP7_75t_L.v tests/fourstate/DFFASRHQNx1_ASAP7_75t_L.v \
  "$out/fakeram_256x128.v" "$out/fakeram7_2048x39.v" "$out/gmm_top.v"
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
if ! grep -q "^FOURSTATE PASS" "$out/fourstate.log"; then
  echo "four-state check failed, see $out/fourstate.log"
  exit 1
fi
