#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

usage() {
  echo "usage: scripts/four_state.sh [-o OUT_DIR] NETLIST" >&2
  echo "       scripts/four_state.sh [-o OUT_DIR] --rtl" >&2
  exit 2
}

out=build/four_state
design=
while [ $# -gt 0 ]; do
  case $1 in
    -o)
      [ $# -ge 2 ] || usage
      out=$2
      shift 2
      ;;
    --rtl)
      [ -z "$design" ] || usage
      design=--rtl
      shift
      ;;
    -*)
      usage
      ;;
    *)
      [ -z "$design" ] || usage
      design=$1
      shift
      ;;
  esac
done
[ -n "$design" ] || usage

fail() {
  echo "four state: $*"
  echo "four state: FAIL"
  exit 1
}

started=$SECONDS
step() {
  echo "four state: [$((SECONDS - started)) s] $*"
}

# Check inputs and tools
tb=tests/four_state/four_state_tb.sv
icg_models=tests/models/asap7_icg.v
sram_model=sim/fakeram_256x128.sv
for file in "$tb" "$icg_models" "$sram_model" flow/setup.tcl design.json; do
  [ -f "$file" ] || fail "missing file $file"
done
[ "$design" = "--rtl" ] || [ -f "$design" ] || fail "missing file $design"
for tool in yosys iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 Liberty cannot be found"
mkdir -p "$out" || fail "cannot create $out"

if [ "$design" = "--rtl" ]; then
  # Elaborate the RTL with Yosys, because Icarus cannot parse all of its SystemVerilog.
  # The result keeps every register and mux of the RTL. Initial values are dropped, as in synthesis.
  banks=${BANKS:-10}
  rtl_files=$(${PYTHON:-python3} -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  for file in $rtl_files; do
    [ -f "$file" ] || fail "missing file $file"
  done
  step "elaborating the RTL of design.json with BANKS=$banks, output in $out"
  cat > "$out/elaborate.tcl" <<EOF
yosys -import
source flow/setup.tcl
foreach lib [concat \$slow_libs \$sram_lib] {
  read_liberty -lib -overwrite \$lib
}
read_slang --top window_buffer -G BANKS=$banks --ignore-assertions -D SYNTHESIS $rtl_files
hierarchy -check -top window_buffer
setattr -unset init
yosys proc
flatten
opt_clean
write_verilog -noattr $out/rtl_elaborated.v
EOF
  yosys -q -l "$out/elaborate.log" -c "$out/elaborate.tcl" > /dev/null \
    || fail "yosys could not elaborate the RTL (see $out/elaborate.log)"
  sources=("$out/rtl_elaborated.v")
else
  step "netlist $design, output in $out"

  # Write cell models from the Liberty that the flow maps to
  step "writing cell models from the ASAP7 Liberty"
  cat > "$out/cells.tcl" <<EOF
yosys -import
source flow/setup.tcl
foreach lib \$slow_libs {
  read_liberty -overwrite -ignore_miss_func \$lib
}
write_verilog -noattr $out/cells.v
EOF
  yosys -q -l "$out/cells.log" -c "$out/cells.tcl" > /dev/null || fail "yosys could not write the cell models (see $out/cells.log)"
  grep -q '^module DFFHQNx1_ASAP7_75t_L(' "$out/cells.v" || fail "no flop models in $out/cells.v"

  # Give physical-only cells (taps, fillers, decaps) an empty model, since they have no connections in the netlist
  awk '/^ [A-Za-z_][A-Za-z0-9_]* .*\(\);$/ { print $1 }' "$design" | sort -u > "$out/physical_cells.txt"
  : > "$out/physical_cells.v"
  while read -r master; do
    grep -q "^module $master(" "$out/cells.v" && continue
    echo "module $master; endmodule" >> "$out/physical_cells.v"
  done < "$out/physical_cells.txt"
  sources=("$out/cells.v" "$out/physical_cells.v" "$design")
fi

# Compile
step "compiling with Icarus"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "$tb" "$icg_models" "$sram_model" "${sources[@]}" \
  > "$out/compile.log" 2>&1
status=$?
head -20 "$out/compile.log"
[ $status -eq 0 ] || fail "iverilog failed (see $out/compile.log)"
[ ! -s "$out/compile.log" ] || fail "iverilog printed warnings (see $out/compile.log)"

# Simulate
step "simulating reset and idle cycles"
timeout 900 stdbuf -oL vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after 900 s"
[ $status -eq 0 ] || fail "vvp ended with status $status"
if grep -q -E '^(ERROR|FATAL|WARNING|Error|error|warning)' "$out/simulation.log"; then
  fail "the simulator reported an error or a warning"
fi
grep -q '^four state: PASS$' "$out/simulation.log" || fail "the testbench did not report a pass"
step "done"
echo "four state: PASS"
